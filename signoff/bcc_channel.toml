include = ["signoff/bcc_channel.limits.toml", "signoff/bcc_channel.power.toml"]
design = "designs/bcc_channel.json"

[files]
synth = "build/bcc_channel/synth.v"
odb = "build/bcc_channel/final.odb"
gds = "build/bcc_channel/final.gds"

# Warp row bench, where the partition stands in the top as in the main bench
[[extra_bench]]
top = "bcc_warp_row_tb"
files = ["rtl/top/*.sv", "rtl/bcc_top.sv", "tb/bcc_ref_pkg.sv", "tests/bcc_warp_row_tb.sv"]
plusargs = ["+test=short_lines", "+test=hint_miss", "+test=map_race", "+test=ctrl_race", "+test=map_latency"]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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

# Own floorplan check, seen to fail on a line-buffer macro turned back to R0
[[fault]]
name = "macro_turned_west"
build = "openroad -python -no_splash -exit tests/faults/turn_macro.py build/bcc_channel/3_place.odb build/bcc_channel/3_place.odb"
command = "openroad -python -no_splash -exit scripts/checks/check_floorplan.py --start build/bcc_channel/2_3_scan.odb build/bcc_channel/3_place.odb"
says = "FAIL macro_orientation"
needs = ["build/bcc_channel/2_3_scan.odb", "build/bcc_channel/3_place.odb"]
