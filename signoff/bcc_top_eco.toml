# Top of release 1.4, a new run of the top's flow on the sources that make eco-src patches into
# build/eco/src, around the ECO's partition
include = ["signoff/bcc_top_eco.limits.toml", "signoff/bcc_top.power.toml"]
design = "build/eco/design.json"
related_clocks = [["clk", "clk_axi"]]

[vars]
channel_views = "build/bcc_channel_eco/views"

[files]
synth = "build/bcc_top_eco/synth.v"
odb = "build/bcc_top_eco/final.odb"
gds = "build/bcc_top_eco/final.gds"

# Memories inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

# Hardened partition after the ECO, four copies, with the ECO's sign-off run
[[macro]]
name = "bcc_channel"
lef = "$channel_views/bcc_channel.lef"
gds = "build/bcc_channel_eco/final.gds"
report = "build/signoff/bcc_channel_eco/report.json"
lib = { slow = "$channel_views/bcc_channel_slow.lib", typical = "$channel_views/bcc_channel_typical.lib", fast = "$channel_views/bcc_channel_fast.lib" }

# Own bench of the warp row: short lines, rows asked for another y, partition writes against line tokens,
# map reads timed against line tokens
[[extra_bench]]
top = "bcc_warp_row_tb"
files = ["build/eco/src/tb/bcc_ref_pkg.sv", "build/eco/src/tests/bcc_warp_row_tb.sv"]
plusargs = ["+test=short_lines", "+test=hint_miss", "+test=map_race", "+test=ctrl_race", "+test=map_latency"]

# Port budgets of the team's own choice: the AXI clock phase, the scan ports,
# and in shift the specification's functional budgets again
[[timing.port]]
name = "axi_clken"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]

[[timing.port]]
name = "feed_ready*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "drv_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 and 9 are stitched after global placement, and test_mode only bypasses the AXI clock divider"

# AXI4-Lite ports that the specification fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is 32 bits wide and byte addresses are taken word-aligned, so address bits 1..0 are ignored"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mirror_hsync", "mirror_vsync"]
reason = "line and frame sync from the scan mirror driver, each through a two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through two-flop synchronisers, on clk and on clk_axi"

# Power of the sustained workload, over its window of active lines
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
