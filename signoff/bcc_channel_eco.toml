# Release 1.3 ECO of the partition, on the sources that make eco-src patches into build/eco/src
include = ["signoff/bcc_channel_eco.limits.toml", "signoff/bcc_channel.power.toml",
           "signoff/bcc_channel_eco.layout.toml"]
design = "build/eco/designs/bcc_channel.json"

# Warp row bench, where the partition stands in the top as in the main bench
[[extra_bench]]
top = "bcc_warp_row_tb"
files = ["build/eco/src/rtl/top/*.sv", "build/eco/src/rtl/bcc_top.sv", "build/eco/src/tb/bcc_ref_pkg.sv",
         "build/eco/src/tests/bcc_warp_row_tb.sv"]
plusargs = ["+test=short_lines", "+test=hint_miss", "+test=map_race", "+test=ctrl_race", "+test=map_latency"]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

# Port budgets, set by the team: the top's side of each registered bus port
# takes 65% of the cycle and the partition's side 35%
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bcc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcc_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"

# Power from the top's sustained workload, over its window of active lines
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"


# Own check of the ECO's abstract, seen to fail on a pin shape moved
[[fault]]
name = "eco_pin_moved"
build = "sed -i '0,/^ *RECT /s/RECT \\([0-9.]*\\)/RECT 1\\1/' build/bcc_channel_eco/views/bcc_channel.lef"
command = "python3 flow/eco/compare_lef.py --released build/bcc_channel/views/bcc_channel.lef --eco build/bcc_channel_eco/views/bcc_channel.lef --macro bcc_channel"
says = "FAIL lef: pin"
needs = ["build/bcc_channel/views/bcc_channel.lef", "build/bcc_channel_eco/views/bcc_channel.lef"]
