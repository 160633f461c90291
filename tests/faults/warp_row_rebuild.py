"""Deliberate test fault: a copy of the design whose partitions build a warp row in the lead-in when they need not.

Usage: python3 warp_row_rebuild.py ROOT OUT FAULT, FAULT being every_token or read_clears
"""

import os
import shutil
import sys

FAULTS = {
    "every_token": ("assign lead_wanted = (token && !token_match) || lead_pending;",
                    "assign lead_wanted = token || lead_pending;"),
    "read_clears": ("assign map_written = map_done && map_write;",
                    "assign map_written = map_done;"),
}

root, out, fault = sys.argv[1], sys.argv[2], sys.argv[3]
if fault not in FAULTS:
    sys.exit(f"warp_row_rebuild: unknown fault {fault}, expected one of {' '.join(FAULTS)}")
match, replacement = FAULTS[fault]
target = "rtl/channel/bcc_warp_row.sv"

if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(out)
shutil.copy(os.path.join(root, "design.json"), out)
shutil.copytree(os.path.join(root, "rtl"), os.path.join(out, "rtl"))

path = os.path.join(out, target)
with open(path) as handle:
    text = handle.read()
if text.count(match) != 1:
    sys.exit(f"warp_row_rebuild: found {text.count(match)} copies of the line to change in {target}, expected one")

# every_token: a token with a matching built bank still builds in the lead-in.
# read_clears: a map read clears the built flag as a write does.
with open(path, "w") as handle:
    handle.write(text.replace(match, replacement))
