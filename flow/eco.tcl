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

# Swaps below may not take the worst setup or hold slack below the ECO's
# margins, or below what it was before the swaps where it was already less
# (at a thin setup margin, swaps toward the gap aim took one layout from
# +0.6 ps to -3.8 ps and hold from +7.5 ps to -0.29 ps, and repair did not
# win it back). Slack is read only for a swap that narrows the gap.
set least_setup [expr {min($eco(setup_margin), [worst_slack max])}]
set least_hold [expr {min($eco(hold_margin), [worst_slack min])}]
proc slack_kept {} {
    global least_setup least_hold
    return [expr {[worst_slack max] >= $least_setup && [worst_slack min] >= $least_hold}]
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
        if {$gap < $best_gap - 0.05 && [slack_kept]} {
            set best_gap $gap
            set best_choice [list $vt $count]
        }
    }
}
lassign $best_choice vt count
set_delay_cells $vt $count
puts "ECO: clk_ctrl delay cells [llength $delay_cells], $count of them in $vt, clk to clk_ctrl gap [format %.1f [clock_gap]] ps"

# The ends of the gap
# Where the gap is still over the aim (ECO_CLOCK_GAP_AIM, none if unset),
# one clock cell at a time takes another threshold voltage: a faster one on
# the way from the root to the register that ends the gap late, or a slower
# one on the way to the register that ends it early, whichever cell narrows
# the gap most while keeping the slack (slack_kept). This goes on while the
# gap narrows, and it keeps footprints and pins, so no wire changes.
set gap_aim [setting ECO_CLOCK_GAP_AIM ""]
if {$gap_aim ne ""} {
    set vt_order {R L SL}
    foreach clock {clk clk_ctrl} {
        set register_pins($clock) {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
                lappend register_pins($clock) $pin
            }
        }
    }

    # Earliest and latest register pin of a clock, with their arrivals
    proc clock_ends {clock} {
        global register_pins
        set pins $register_pins($clock)
        set low [set high [get_property [lindex $pins 0] arrival_max_rise]]
        set low_pin [set high_pin [lindex $pins 0]]
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival < $low} {
                set low $arrival
                set low_pin $pin
            }
            if {$arrival > $high} {
                set high $arrival
                set high_pin $pin
            }
        }
        return [list $low $low_pin $high $high_pin]
    }

    # The gap, and the late and early register pins that set it
    proc gap_ends {} {
        lassign [clock_ends clk] clk_low clk_low_pin clk_high clk_high_pin
        lassign [clock_ends clk_ctrl] ctrl_low ctrl_low_pin ctrl_high ctrl_high_pin
        if {$clk_high - $ctrl_low >= $ctrl_high - $clk_low} {
            return [list [expr {$clk_high - $ctrl_low}] $clk_high_pin $ctrl_low_pin]
        }
        return [list [expr {$ctrl_high - $clk_low}] $ctrl_high_pin $clk_low_pin]
    }

    # Buffers, inverters and delay cells from a register's clock pin up to
    # the first cell of another kind (a clock mux) or a port; clock gates are
    # passed through but keep their voltage, since their enables are timed.
    proc clock_way {pin} {
        set cells {}
        set net [get_nets -of_objects $pin]
        while {1} {
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[regexp {^ICG} $master]} {
                set input CLK
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set input A
                lappend cells [get_full_name $cell]
            } else {
                break
            }
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/$input]]
        }
        return $cells
    }

    # The master of an instance in the threshold voltage one step faster
    # (step 1) or slower (step -1), if the kit has it
    proc other_vt {inst step} {
        global vt_order
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([A-Z]+)$} $master -> base vt]} {
            return ""
        }
        set index [lsearch -exact $vt_order $vt]
        if {$index < 0} {
            return ""
        }
        incr index $step
        if {$index < 0 || $index >= [llength $vt_order]} {
            return ""
        }
        set other [[ord::get_db] findMaster ${base}_[lindex $vt_order $index]]
        return [expr {$other eq "NULL" ? "" : $other}]
    }

    set swaps 0
    lassign [gap_ends] gap late_pin early_pin
    while {$gap > $gap_aim} {
        # Every swap that narrows the gap, narrowest first; the first that
        # keeps the slack is taken
        set trials {}
        foreach {pin step} [list $late_pin 1 $early_pin -1] {
            foreach name [clock_way $pin] {
                set inst [$block findInst $name]
                set master [$inst getMaster]
                set other [other_vt $inst $step]
                if {$other eq ""} {
                    continue
                }
                $inst swapMaster $other
                set trial [lindex [gap_ends] 0]
                $inst swapMaster $master
                if {$trial < $gap - 0.05} {
                    lappend trials [list $trial $inst $other]
                }
            }
        }
        set best ""
        foreach trial [lsort -real -index 0 $trials] {
            lassign $trial best_gap inst other
            set master [$inst getMaster]
            $inst swapMaster $other
            set kept [slack_kept]
            $inst swapMaster $master
            if {$kept} {
                set best [list $inst $other]
                break
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst other
        puts [format "ECO: clock cell %s to %s, gap %.1f ps" [$inst getName] [$other getName] $best_gap]
        $inst swapMaster $other
        incr swaps
        lassign [gap_ends] gap late_pin early_pin
    }
    puts [format "ECO: %d clock cells in another threshold voltage, clk to clk_ctrl gap %.1f ps (aim %s ps)" \
              $swaps $gap $gap_aim]
}

# Repair where the flow's timer reads less than the margins, in rounds on
# the extracted wires (eco_repair_rounds). The stage stops where it still
# does (require_slack).
eco_repair_rounds ECO 1 6_eco $layout_dir/5_finish.spef
require_slack ECO $eco(setup_margin) $eco(hold_margin)
