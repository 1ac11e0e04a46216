# Functional mode
set ::timing_mode func

# The clock muxes pass clk and clk_ctrl, and tck reaches only the TAP
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take their functional data input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# The MBIST select is left free, as in mbist, so that the sequencer's paths
# through the wrapper muxes into the memories are timed in both modes.
