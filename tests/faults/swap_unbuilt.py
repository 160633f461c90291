"""Deliberate test fault: a copy of the design whose line token swaps in the back row bank on its y alone.

Usage: python3 swap_unbuilt.py ROOT OUT
"""

import os
import shutil
import sys

root, out = sys.argv[1], sys.argv[2]
target = "rtl/channel/bcc_warp_row.sv"
match = "assign token_match = back_built && y_q == token_y && !clear_now;"

if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(out)
shutil.copy(os.path.join(root, "design.json"), out)
shutil.copytree(os.path.join(root, "rtl"), os.path.join(out, "rtl"))

path = os.path.join(out, target)
with open(path) as handle:
    text = handle.read()
if text.count(match) != 1:
    sys.exit(f"swap_unbuilt: found {text.count(match)} copies of the swap condition in {target}, expected one")

# Neither the built flag nor a write's clear is asked
with open(path, "w") as handle:
    handle.write(text.replace(match, "assign token_match = y_q == token_y;"))
