# bcc_channel in functional mode with a clock slew limit of 10 ps, which every clock tree breaks
set constraint_mode func
source constraints/bcc_channel.sdc

set_max_transition -clock_path 10 [all_clocks]
