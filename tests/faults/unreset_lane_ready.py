"""Deliberate test fault: a copy of the design whose lane 3 feed station has no reset of its ready flop.

Usage: python3 unreset_lane_ready.py ROOT OUT

Only feed_ready[3] is then unknown until the first clock after reset, so the
four-state check must look at every bit of feed_ready to see it.
"""

import os
import re
import shutil
import sys

root, out = sys.argv[1], sys.argv[2]

if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(os.path.join(out, "tb"))
shutil.copy(os.path.join(root, "design.json"), out)
shutil.copytree(os.path.join(root, "rtl"), os.path.join(out, "rtl"))
shutil.copytree(os.path.join(root, "tb/models"), os.path.join(out, "tb/models"))

# Station without the ready flop's reset, under a module name of its own
with open(os.path.join(root, "rtl/top/bcc_feed_station.sv")) as handle:
    station = handle.read()
station, renamed = re.subn(r"^module bcc_feed_station\b", "module bcc_feed_station_unreset", station, flags=re.M)
station, dropped = re.subn(r"^\s*ready_q <= 1'b0;\n", "", station, flags=re.M)
if renamed != 1 or dropped != 1:
    sys.exit(f"unreset_lane_ready: found {renamed} module headers and {dropped} ready resets, expected one each")
with open(os.path.join(out, "rtl/top/bcc_feed_station_unreset.sv"), "w") as handle:
    handle.write(station)

# Lane 3's edge station takes it, the other lanes keep theirs
path = os.path.join(out, "rtl/bcc_top.sv")
with open(path) as handle:
    top = handle.read()
loop = re.search(r"(begin : g_feed_edge\n)(    bcc_feed_station u_station \(\n.*?\n    \);\n)", top, re.S)
if loop is None:
    sys.exit("unreset_lane_ready: no edge station in the g_feed_edge loop of rtl/bcc_top.sv")
instance = loop.group(2)
indented = "".join("  " + line if line.strip() else line for line in instance.splitlines(True))
replacement = ("    if (lane == 3) begin : g_unreset\n"
               + indented.replace("bcc_feed_station u_station", "bcc_feed_station_unreset u_station", 1)
               + "    end else begin : g_reset\n" + indented + "    end\n")
top = top[:loop.start(2)] + replacement + top[loop.end(2):]
with open(path, "w") as handle:
    handle.write(top)
print(f"unreset_lane_ready: {out} has lane 3's edge station without the reset of ready_q")
