#==============================================================================
# relief_tried.py  Stand-in relief check that records its call
#==============================================================================
# STAND_IN_TRIED_STATUS is its exit status, 0 unless given

import os
import sys

with open(os.environ["STAND_IN_CALLS"], "a") as calls:
    calls.write(" ".join(["relief_tried.py", *sys.argv[1:]]) + "\n")
print("relief_tried: stand-in")
sys.exit(int(os.environ.get("STAND_IN_TRIED_STATUS", "0")))
