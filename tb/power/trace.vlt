`verilator_config
// Only the nets of the gate-level partition are dumped
tracing_off -scope "bcc_tb.*"
tracing_on -scope "bcc_tb.dut.u_ch0.*"
