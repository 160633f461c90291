# bcc_channel, functional mode
set constraint_mode func
source [file join [file dirname [info script]] bcc_channel.sdc]

# Clock tree transition, a tenth of the functional period
set_max_transition -clock_path 100 [all_clocks]
