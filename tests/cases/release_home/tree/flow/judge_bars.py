#==============================================================================
# judge_bars.py  Stand-in bars that record their call for release tests
#==============================================================================
# STAND_IN_BARS_STATUS is its exit status, 0 unless given

import os
import sys

with open(os.environ["STAND_IN_CALLS"], "a") as calls:
    calls.write(" ".join(["judge_bars.py", *sys.argv[1:]]) + "\n")
print("judge_bars: stand-in, no bar judged")
sys.exit(int(os.environ.get("STAND_IN_BARS_STATUS", "0")))
