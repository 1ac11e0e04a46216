# ECO, functional part: the first session of the last stage. It reads the
# finished layout and the flow's extraction of it, sets the clk_ctrl delay
# cells against the extracted clk tree, and where the flow's timer reads less
# setup or hold slack than the ECO's margins at either corner, it repairs
# timing, places the new cells and routes the touched nets again; with
# nothing to repair it keeps the routing as it was. It writes 6_eco.odb and
# 6_eco.spef, which the shift session (eco_shift.tcl) reads.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

set ::clock_tree_built 1
open_stage $layout_dir/5_finish.odb $layout_dir/5_finish.spef
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

report_stage 6_eco_before

# clk_ctrl against clk on the extracted wires
# The tree step balances clk_ctrl by delay cells on placement estimates, and
# routing has moved the two trees by up to 20 ps against each other. Where
# the gap between a clk register and a clk_ctrl register is more than it
# need be, the delay cells are swapped to a faster threshold voltage, the
# first k of them, whichever k gives the smallest gap. The cells keep their
# footprint and pins, so no wire changes.
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [lsort -real $arrivals]
}

proc clock_gap {} {
    set clk [clock_arrivals clk]
    set ctrl [clock_arrivals clk_ctrl]
    return [expr {max([lindex $clk end] - [lindex $ctrl 0], [lindex $ctrl end] - [lindex $clk 0])}]
}

set delay_cells {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {[string match clkdelay_* $name]} {
        lappend delay_cells [$block findInst $name]
    }
}
set original_masters [lmap inst $delay_cells {[$inst getMaster] getName}]

# The first count delay cells in threshold voltage vt, the rest as built
proc set_delay_cells {vt count} {
    global delay_cells original_masters
    set index 0
    foreach inst $delay_cells master $original_masters {
        if {$index < $count} {
            regsub {_[A-Z]+$} $master _$vt master
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr index
    }
}

set best_gap [clock_gap]
set best_choice {R 0}
foreach vt $eco(clock_vts) {
    for {set count 1} {$count <= [llength $delay_cells]} {incr count} {
        set_delay_cells $vt $count
        set gap [clock_gap]
        if {$gap < $best_gap - 0.05} {
            set best_gap $gap
            set best_choice [list $vt $count]
        }
    }
}
lassign $best_choice vt count
set_delay_cells $vt $count
puts "ECO: clk_ctrl delay cells [llength $delay_cells], $count of them in $vt, clk to clk_ctrl gap [format %.1f [clock_gap]] ps"

set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set repaired [expr {$setup_slack < $eco(setup_margin) || $hold_slack < $eco(hold_margin)}]
if {!$repaired} {
    puts "ECO: nothing to repair (worst setup $setup_slack ps, worst hold $hold_slack ps); the routing is kept as it was"
} else {
    puts "ECO: repairing (worst setup $setup_slack ps, worst hold $hold_slack ps)"

    eco_repair_and_route 1
}

# Views for the shift session
save_stage 6_eco
write_eco_parasitics $repaired $layout_dir/5_finish.spef $layout_dir/6_eco.spef
