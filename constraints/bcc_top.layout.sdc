# bcc_top, functional mode for the back-end stages, AXI registers on clk
set axi_clock_generated 0

source [file join [file dirname [info script]] bcc_top.func.sdc]
