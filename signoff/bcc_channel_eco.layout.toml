# Layout of the release 1.3 ECO on the partition of release 1.2.1, for
# signoff/bcc_channel_eco.toml to include

[files]
synth = "build/bcc_channel_eco/synth.v"
odb = "build/bcc_channel_eco/final.odb"
gds = "build/bcc_channel_eco/final.gds"

# The freeze leaves out filler cells, which the ECO takes out only where a
# new cell goes and puts back after routing
[frozen]
start = "build/bcc_channel/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.blank$_SDFFE_PN0P_", "token_blank$_SDFFE_PN0P_", "blank_low$_SDFFE_PN0P_",
          "blank_high$_SDFFE_PN0P_"]
reason = "the four registers of CH_CTRL.BLANK are new sinks of the partition's clock tree, each on a leaf of the branch that clocks the registers beside it"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
