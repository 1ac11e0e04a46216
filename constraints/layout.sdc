# Layout flow: functional clocks with the scan enable free
set ::timing_mode layout

# The clock muxes pass clk and clk_ctrl, and tck reaches only the TAP
set_case_analysis 0 [get_ports scan_mode]

# scan_en has no case analysis here, so that the chains' shift paths get hold
# repair and the enable gets a buffer tree. Its timing is set in ports.sdc.
