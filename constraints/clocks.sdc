# Clocks, in ps

# Core and control clocks
# clk_ctrl is divided from clk outside the block with rising edges aligned at
# our pins, so both are created on their ports and timed as one domain. The
# periods come from the grade file.
if {$::timing_mode ne "shift"} {
    create_clock -name clk -period $::clk_period [get_ports clk]
    set_clock_uncertainty -setup 25 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]

    create_clock -name clk_ctrl -period $::clk_ctrl_period [get_ports clk_ctrl]
    set_clock_uncertainty -setup 50 [get_clocks clk_ctrl]
    set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

    # The top may skew the two clock pins by up to 10 ps, so paths between
    # the clocks take 10 ps more than the capturing clock's own uncertainty,
    # for setup and hold, at every corner. An uncertainty between two clocks
    # replaces the capturing clock's own on those paths.
    set pin_skew 10
    set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_ctrl] -setup [expr {50 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_ctrl] -hold [expr {8 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk] -setup [expr {25 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk] -hold [expr {8 + $pin_skew}]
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

# The SRAM macros have a typical view only, so they take 10%. Their cells
# are those of the instances whose Liberty describes a memory, so that every
# macro of either top is derated, whatever its master.
set memories {}
foreach instance [get_cells -quiet -hierarchical -filter "is_memory"] {
    lappend memories [get_property $instance liberty_cell]
}
if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
}
