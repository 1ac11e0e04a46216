# Clocks, in ps

# Core and control clocks
# clk_ctrl is divided from clk outside the block with rising edges aligned at
# our pins, so both are created on their ports and timed as one domain.
if {$::timing_mode ne "shift"} {
    create_clock -name clk -period 889 [get_ports clk]
    set_clock_uncertainty -setup 25 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]

    create_clock -name clk_ctrl -period 1778 [get_ports clk_ctrl]
    set_clock_uncertainty -setup 50 [get_clocks clk_ctrl]
    set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]
}

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 50 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10%
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}
