# Memory BIST mode
set ::timing_mode mbist

# The sequencer runs on clk, so the clock muxes pass clk and clk_ctrl
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take their functional data input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# The MBIST select is left free, so that the sequencer's paths through the
# wrapper muxes into the memories are timed at clk.
