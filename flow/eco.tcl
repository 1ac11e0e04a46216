# ECO: the last stage of the chain. It reads only the finished layout and the
# flow's extraction of it. Where the flow's timer reads less setup or hold
# slack than the ECO's margins at either corner, it repairs timing, places the
# new cells and routes the touched nets again; with nothing to repair it says
# so and keeps the routing as it was. Either way it writes the views that sign-off, the own checks and
# the hand-off read: 6_final.odb, final.def, final.v, final.sdc, final.spef
# and the abstract.
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $layout_dir/5_finish.odb
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $layout_dir/5_finish.spef
}

# Outline's own ECO margins, on top of the flow's constraints
foreach sdc [dict get {block {} compact {flow/eco_ports.sdc} 2k {flow/eco_ports.sdc}} $flow_outline] {
    read_sdc $sdc
}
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

    # Filler goes, but the decaps stay where the route stage put them, since
    # remove_fillers would take them too and only filler comes back.
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }

    # Cells that were placed before the edit are locked, so that only new
    # and resized cells move when the placement is made legal again.
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend before [$inst getName]
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco(setup_margin)
    repair_timing -hold -hold_margin $eco(hold_margin) {*}$hold_options
    detailed_placement
    foreach name $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -output_drc $layout_dir/reports/6_eco_drc.rpt -verbose 1
    filler_placement $finish(fill_cells)
    global_connect
    check_placement -verbose
}

# Final views
save_stage 6_final
file copy -force $layout_dir/6_final.def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_sdc $layout_dir/final.sdc
if {$repaired} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout_dir/final.spef
    foreach corner [dict keys $corner_process] {
        read_spef -corner $corner $layout_dir/final.spef
    }
} else {
    file copy -force $layout_dir/5_finish.spef $layout_dir/final.spef
}
report_stage 6_final

# Abstract for the top
source [file join [file dirname [info script]] abstract.tcl]
write_block_abstract $layout_dir
