#!/bin/sh
#==============================================================================
# run.sh  Runs the unit tests inside OpenROAD
#==============================================================================

# UNIT_TESTS may name a glob of test files, for example UNIT_TESTS=replay.test,
# UNIT_BUILD the folder for logs and scratch files (build/unit by default),
# and UNIT_JOBS how many files run at a time (2 by default).
cd "$(dirname "$0")/../.." || exit 1
command -v openroad > /dev/null || { echo "openroad not found"; echo "0 passed, 1 failed"; exit 1; }
[ -n "$FLOW_HOME" ] || { echo "FLOW_HOME is not set"; echo "0 passed, 1 failed"; exit 1; }
exec openroad -exit -no_init tests/unit/run.tcl
