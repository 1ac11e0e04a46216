# Clock trees for clk, clk_ctrl and tck, then timing repair at both corners
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/2_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# Memory clock pins
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of their registers. Their clock pins come off before the tree and
# go onto the register tree after it.
# An SRAM behind its own clock gate keeps the gate, and the gate's clock pin
# comes off instead.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set pin [[$iterm getInst] findITerm CLK]
        }
    }
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
}

# Trees
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
clock_tree_synthesis {*}$cts(options) -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)

# Memories onto the register tree
# Each SRAM gets a copy of the register leaf buffer, in the same phase and on
# the ungated tree of its own clock, that stands nearest to its clock pin. The
# copy hangs on that buffer's input net and stands beside the pin, so the SRAM
# sees the registers' latency without a long leaf wire. An SRAM's clock gate
# takes the place of the copy.
proc tree_nets {root} {
    set found {}
    set queue [list $root 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted]
        lappend found $net $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
                    lappend queue [$output getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
                }
            }
        }
    }
    return $found
}

proc feeds_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
    return ""
}

set memory_index 0
set memory_gates {}
foreach {pin root} $memory_clocks {
    set macro [$pin getInst]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf ""
    set best_distance 0
    foreach {net inverted} [tree_nets $root] {
        if {$inverted || ![feeds_registers $net]} {
            continue
        }
        set driver [net_driver $net]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $best_distance} {
            set leaf $driver
            set best_distance $distance
        }
    }
    if {$leaf eq ""} {
        error "no register tree found for [$macro getName]"
    }

    # A gate starts on the leaf's input net and is moved up the tree below,
    # once the clocks are propagated
    if {[string match ICG* [[$macro getMaster] getName]]} {
        $macro swapMaster [[ord::get_db] findMaster $cts(memory_gate)]
        $pin connect [[signal_pin $leaf INPUT] getNet]
        lappend memory_gates $macro $leaf
        continue
    }

    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_memory_$memory_index"]
    set leaf_net [odb::dbNet_create $block "clknet_memory_$memory_index"]
    $leaf_net setSigType CLOCK
    [signal_pin $buffer INPUT] connect [[signal_pin $leaf INPUT] getNet]
    [signal_pin $buffer OUTPUT] connect $leaf_net
    $pin connect $leaf_net
    set macro_box [$macro getBBox]
    set offset [expr {2 * [[$leaf getMaster] getWidth]}]
    if {$pin_x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $offset}]
    } else {
        set x [expr {[$macro_box xMax] + $offset / 2}]
    }
    $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - 1000)}]
    $buffer setPlacementStatus PLACED
    incr memory_index
}
global_connect

source [file join [file dirname [info script]] scan_restitch.tcl]

# Constraints behind the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Memory clock gates
# A gate is slower than the leaf buffer it stands in for, so an SRAM behind
# one would be clocked well after its registers, and every input pin would
# need hold cells. Each gate moves up the tree, one buffer at a time, while
# that brings its SRAM's clock nearer to the leaf's registers at the slow
# corner.
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

foreach {gate leaf} $memory_gates {
    set memory ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set memory [$iterm getInst]
        }
    }
    set memory_pin "[$memory getName]/clk"
    set target [arrival "[$leaf getName]/[[[signal_pin $leaf OUTPUT] getMTerm] getName]"]
    set clock_pin [$gate findITerm CLK]
    set miss [expr {abs([arrival $memory_pin] - $target)}]
    set levels 0
    while {1} {
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
            break
        }
        set here [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect [[signal_pin $driver INPUT] getNet]
        estimate_parasitics -placement
        set trial [expr {abs([arrival $memory_pin] - $target)}]
        if {$trial >= $miss} {
            $clock_pin disconnect
            $clock_pin connect $here
            estimate_parasitics -placement
            break
        }
        set miss $trial
        incr levels
    }
    puts "memory gate [$gate getName]: $levels levels up, [format %.1f [expr {[arrival $memory_pin] - $target}]] ps from its leaf"
}

# Related trees
# clk_ctrl has its rising edges aligned to clk's at the pins, but its tree is
# far smaller and ends earlier, so every crossing would need hold cells. Its
# functional input to the clock mux is delayed one buffer at a time until its
# registers see the core's mean latency at the slow corner. The delay stands
# ahead of the mux, so the test clock's way through the mux, which the tree
# has balanced already, keeps its own latency.
proc delay_input {mux pin_name index} {
    global block cts
    set pin [$mux findITerm $pin_name]
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(delay_cell)] "clkdelay_$index"]
    set net [odb::dbNet_create $block "clkdelay_net_$index"]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [signal_pin $buffer INPUT] connect $source
    [signal_pin $buffer OUTPUT] connect $net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
}

foreach {clock mux_name pin_name reference} $cts(balance) {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "no clock mux $mux_name in front of $clock"
    }
    set target [expr {[mean_clock_arrival $reference slow] - $cts(balance_tolerance)}]
    set added 0
    while {[mean_clock_arrival $clock slow] < $target && $added < $cts(max_delay_cells)} {
        delay_input $mux $pin_name $added
        global_connect
        estimate_parasitics -placement
        incr added
    }
    puts "balance: $clock behind $added delay cells, [format %.1f [mean_clock_arrival $clock slow]] ps against [format %.1f [expr {$target + $cts(balance_tolerance)}]] ps for $reference"
}

# Timing repair at both corners
repair_clock_nets
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage 3_cts
require_slack "tree stage" $cts(least_setup_slack) $cts(least_hold_slack)
report_clock_skew > $layout_dir/reports/3_cts_skew.rpt

save_stage 3_cts
