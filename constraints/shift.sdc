# Scan shift mode
set ::timing_mode shift

# The clock muxes pass tck to every register
set_case_analysis 1 [get_ports scan_mode]

# Scan flops take their scan input and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
