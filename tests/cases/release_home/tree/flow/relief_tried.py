#==============================================================================
# relief_tried.py  Stand-in relief check that records its call
#==============================================================================

import os
import sys

with open(os.environ["STAND_IN_CALLS"], "a") as calls:
    calls.write(" ".join(["relief_tried.py", *sys.argv[1:]]) + "\n")
print("relief_tried: stand-in, tried")
