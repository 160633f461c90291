# bcc_top, scan shift at 100 MHz
set constraint_mode shift
source [file join [file dirname [info script]] bcc_top.sdc]

# Clock tree transition, a tenth of the functional period
set_max_transition -clock_path 100 [all_clocks]
