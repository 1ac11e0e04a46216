# Placement: global placement, scan stitching, spare cells, port buffers, repair, legalization
source [file join [file dirname [info script]] settings.tcl]

open_stage $layout_dir/1_floorplan.odb
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# First global placement
global_placement {*}$place(options) -density $place(density) -random_seed $place(seed)

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental {*}$place(options) -density $place(density) -random_seed $place(seed)

# Lane bounds released
# Global placement has put each slice's registers in its own lane channel.
# The detailed placer keeps every cell outside a group out of a region, which
# would push the lanes' own logic and the tables' merge out of the channels,
# so the bounds go before legalization.
# Each bound's rectangles and its slice's registers are kept for the check
# after legalization.
set bound_boxes [dict create]
set bound_registers [dict create]
foreach region [$block getRegions] {
    puts "placement: bound [$region getName] released with [llength [$region getRegionInsts]] cells"
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set bound_boxes [$region getName] $boxes
    set registers {}
    foreach inst [$region getRegionInsts] {
        if {[string first "u_trial_bank.g_slice" [string map [list \\ {}] [$inst getName]]] == 0} {
            lappend registers $inst
        }
    }
    dict set bound_registers [$region getName] $registers
    odb::dbRegion_destroy $region
}

# Spare cells, after the chains so that they stay out of them
source [file join [file dirname [info script]] spares.tcl]

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell $place(port_buffer)

# buffer_ports passes over an input that it takes for a constant, so every
# data input left driving logic directly gets its buffer here
set clock_ports {clk clk_ctrl tck}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports
        || $net eq "NULL" || $net eq ""} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^input[0-9]+$} [[$iterm getInst] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $place(port_buffer) \
            -buffer_name input_[$bterm getId] -net_name input_net_[$bterm getId]
        puts "ports: [$bterm getName] buffered"
    }
}

# Port buffers stay where buffer_ports put them. Setup repair otherwise
# rebuffers a port's net and can leave the port driving logic directly.
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $net eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)_?[0-9]+$} [$inst getName]]} {
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            dict set port_buffers [$inst getName] 1
        }
    }
}
puts "ports: [dict size $port_buffers] port buffers held"
repair_design
global_connect

# Legal placement
detailed_placement

# Legalization may leave a lane register of a released bound a row outside
# its channel, and legalizing again puts it back there. Each such register
# moves to the nearest site two rows in from the channel's edge and is held
# there while the placement is legalized again around it.
proc into_bound {inst boxes} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach bound $boxes {
        lassign $bound x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            return 0
        }
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set best {}
    foreach row [$block getRows] {
        set site [$row getSite]
        set row_box [$row getBBox]
        set ry [$row_box yMin]
        set height [$site getHeight]
        set pitch [$site getWidth]
        foreach bound $boxes {
            lassign $bound x0 y0 x1 y1
            if {$ry < $y0 + 2 * $height || $ry + $height > $y1 - 2 * $height} {
                continue
            }
            set lo [expr {max($x0, [$row_box xMin])}]
            set hi [expr {min($x1, [$row_box xMax]) - $width}]
            if {$hi < $lo} {
                continue
            }
            set want [expr {min(max($cx - $width / 2, $lo), $hi)}]
            set ox [$row_box xMin]
            set x [expr {$ox + int(ceil(double($want - $ox) / $pitch)) * $pitch}]
            if {$x > $hi} {
                set x [expr {$ox + int(floor(double($want - $ox) / $pitch)) * $pitch}]
            }
            set distance [expr {abs($x + $width / 2 - $cx) + abs($ry + $height / 2 - $cy)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $ry [$row getOrient]]
            }
        }
    }
    if {$best eq {}} {
        error "placement: no row inside the channel for [$inst getName]"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "placement: [$inst getName] moved [expr {$distance / 1000.0}] um into its channel"
    return 1
}
set moved {}
dict for {name registers} $bound_registers {
    foreach inst $registers {
        if {[into_bound $inst [dict get $bound_boxes $name]]} {
            lappend moved $inst
        }
    }
}
if {[llength $moved] > 0} {
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}
optimize_mirroring
check_placement -verbose

# Timing at placement
estimate_parasitics -placement
report_stage 2_place

# Checks that the flow stops on
# Every endpoint must be constrained, every macro must stand legally in the
# core, and every supply pin must sit on its net.
file mkdir $layout_dir/reports
check_setup -unconstrained_endpoints > $layout_dir/reports/2_place_unconstrained.rpt
set text [read [open $layout_dir/reports/2_place_unconstrained.rpt]]
if {[regexp {([0-9]+) unconstrained endpoint} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints (reports/2_place_unconstrained.rpt)"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is unplaced or outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
                incr open_supplies
            }
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are not on their supply net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_place
write_verilog $layout_dir/2_place.v
