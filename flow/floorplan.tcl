# Floorplan: outline, macros, pins, M7 keep-outs, scan flops, taps and power grid
source [file join [file dirname [info script]] settings.tcl]

use_threads $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design
read_constraints
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline
# Cell area counts standard cells only; the macros are added on their own.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set synthesized_cell_area $cell_area
if {$floorplan(cell_area) ne ""} {
    set cell_area $floorplan(cell_area)
}

# Solve (aspect * H - 2m)(H - 2m) = core area for the die height H, then round
# H up to a step that keeps both sides on the site and row grid.
set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set step $floorplan(outline_step)
set die_height [expr {ceil($die_height / $step - 1e-9) * $step}]
set die_width [expr {$aspect * $die_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

file mkdir $layout_dir
set outline [open $layout_dir/outline.txt w]
puts $outline "synthesized_cell_area_um2 [format %.1f $synthesized_cell_area]"
puts $outline "sizing_cell_area_um2 [format %.1f $cell_area]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "core_um [format %.3f $core_x0] [format %.3f $core_y0] [format %.3f $core_x1] [format %.3f $core_y1]"
puts $outline "starting_utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $outline
puts "outline [format %.3f $die_width] x [format %.3f $die_height] um for [format %.0f $cell_area] um2 of cells"

# Macros
# Macros are the instances of LEF class BLOCK, and each one's place in the
# plan follows from its wrapper: syndrome and position tables, line buffer.
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set syndrome_tables [macros_of {^u_tables\.u_syn[0-9]}]
set position_tables [macros_of {^u_tables\.u_pos[0-9]}]
set line_buffers [macros_of {^u_line_buffer\.u_mem[0-9]}]
set all_macros [macros_of {}]
if {[llength $syndrome_tables] != 4 || [llength $position_tables] != 4 || [llength $line_buffers] != 3 ||
    [llength $all_macros] != 11} {
    error "expected 4, 4 and 3 memories of 11, found [llength $syndrome_tables], [llength $position_tables] and\
        [llength $line_buffers] of [llength $all_macros]"
}

# Each group has one master, whose size the plan takes
proc master_size {names} {
    set masters [lsort -unique [lmap name $names {[[[ord::get_db_block] findInst $name] getMaster] getName}]]
    if {[llength $masters] != 1} {
        error "macros [join $names {, }] have the masters $masters"
    }
    set master [[ord::get_db] findMaster $masters]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $syndrome_tables] syndrome_width syndrome_height
lassign [master_size $position_tables] position_width position_height
lassign [master_size $line_buffers] buffer_width buffer_height

if {$floorplan(macro_plan) eq "pairs"} {
    # Widths across the die, west to east: line buffer pair with its channel,
    # the central channel, then the two trial-bank slices with a gap of rows
    # between them. Every channel beside a macro holds at least the minimum row
    # width plus the halos; the lane channels take what is left, and space beyond
    # their target goes half to the lanes and half to the central channel.
    # The 2K derivative's slices stand back to back, with no rows between.
    set site_width 0.054
    set row_channel [expr {$floorplan(min_row_width) + 2.0 * $floorplan(halo)}]
    set row_channels [expr {$floorplan(slice_gap) eq "rows" ? 3.0 : 2.0}]
    set fixed_width [expr {2.0 * $buffer_width + 4.0 * $syndrome_width + $row_channels * $row_channel}]
    set spare [expr {$core_width - $fixed_width - 2.0 * $floorplan(lane_channel)}]
    if {$spare >= 0} {
        set lane_channel [snap [expr {$floorplan(lane_channel) + $spare / 4.0}] $site_width]
    } else {
        set lane_channel [snap [expr {$floorplan(lane_channel) + $spare / 2.0}] $site_width]
    }
    if {$lane_channel < $floorplan(min_lane_channel)} {
        error "core width [format %.2f $core_width] um leaves lane channels of [format %.2f $lane_channel] um"
    }
    set buffer_channel [expr {ceil($row_channel / $site_width) * $site_width}]
    set slice_gap [expr {$floorplan(slice_gap) eq "rows" ? $buffer_channel : 0.0}]
} else {
    # The derivative's column plan. Widths across the die, west to east: the
    # line buffer's column, the west channel, then the trial bank: slice 0's
    # west table, its lane channel, the inner tables of both slices back to
    # back, slice 1's lane channel and its east table at the core's east
    # edge. The west channel holds the minimum row width plus the halos, and
    # the lane channels take the rest.
    set site_width 0.054
    set row_channel [expr {$floorplan(min_row_width) + 2.0 * $floorplan(halo)}]
    set buffer_channel [expr {ceil($row_channel / $site_width) * $site_width}]
    set fixed_width [expr {$buffer_width + 4.0 * $syndrome_width + $buffer_channel}]
    set lane_channel [snap [expr {($core_width - $fixed_width) / 2.0}] $site_width]
    if {$lane_channel < $floorplan(min_lane_channel)} {
        error "core width [format %.2f $core_width] um leaves lane channels of [format %.2f $lane_channel] um"
    }
    set slice_gap 0.0
}

# Heights: the bank stands on the south band and reaches the north edge.
# Macro origins are rounded down to the M4 pitch, so that the macros' M4
# pins lie on tracks.
set track_step [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
set syndrome_y [snap [expr {$core_y1 - $syndrome_height}] $track_step]
set bank_y [expr {$syndrome_y - $position_height}]
set south_band [expr {$bank_y - $core_y0}]
if {$south_band < $floorplan(min_south_band)} {
    error "core height [format %.2f $core_height] um leaves a south band of [format %.2f $south_band] um"
}

# Trial bank, from the east edge: slice 1 then slice 0. Each slice is a
# mirrored pair of syndrome tables whose pins face the lane channel, and each
# position table stands under its syndrome table with its back edge aligned,
# so the bank's outer edges stay straight and no short rows are left. In the
# column plan the slices have no gap, so their inner tables stand back to
# back from top to bottom.
set x [expr {$core_x1 - $syndrome_width}]
set bank_places {}
foreach {east west} {3 2 1 0} {
    lappend bank_places $east R0 $x
    set x [expr {$x - $lane_channel - $syndrome_width}]
    lappend bank_places $west MY $x
    set bank_west $x
    set x [expr {$x - $slice_gap - $syndrome_width}]
}
set macro_plan {}
foreach {index orientation syndrome_x} $bank_places {
    lappend macro_plan [lindex $syndrome_tables $index] $syndrome_x $syndrome_y $orientation
    if {$orientation eq "R0"} {
        set position_x [expr {$syndrome_x + $syndrome_width - $position_width}]
    } else {
        set position_x $syndrome_x
    }
    lappend macro_plan [lindex $position_tables $index] $position_x $bank_y $orientation
}

# Line buffer
if {$floorplan(macro_plan) eq "pairs"} {
    set central_channel [expr {$bank_west - $core_x0 - 2.0 * $buffer_width - $buffer_channel}]

    # Line buffer: two over one at the west edge. The upper pair faces its own
    # channel, which runs up to the egress, and the lower one faces east toward
    # the decoder. The stacked pair is kept 0.48 um apart, too little for a row,
    # because the upper macro's lowest pins sit right at its bottom edge and a
    # wire to them would touch the lower macro's obstruction.
    lassign $line_buffers buffer_upper_west buffer_upper_east buffer_lower
    set upper_y [expr {$bank_y + $buffer_height + $floorplan(stack_gap)}]
    lappend macro_plan $buffer_lower $core_x0 $bank_y MY
    lappend macro_plan $buffer_upper_west $core_x0 $upper_y MY
    lappend macro_plan $buffer_upper_east [expr {$core_x0 + $buffer_width + $buffer_channel}] $upper_y R0
} else {
    set central_channel [expr {$bank_west - $core_x0 - $buffer_width}]
    if {$central_channel < $row_channel} {
        error "the west channel is [format %.2f $central_channel] um"
    }

    # Line buffer: a column of three at the west edge, flush with the north
    # core edge, each facing east into the west channel, kept 0.48 um apart
    # as the block's stacked pair is
    set column_step [expr {$buffer_height + $floorplan(stack_gap)}]
    set y [snap [expr {$core_y1 - $buffer_height}] $track_step]
    foreach buffer $line_buffers {
        lappend macro_plan $buffer $core_x0 $y MY
        set column_y $y
        set y [expr {$y - $column_step}]
    }
    if {$column_y - $core_y0 < $floorplan(min_south_band)} {
        error "the line buffer's column leaves [format %.2f [expr {$column_y - $core_y0}]] um below it"
    }
}

foreach {name x y orientation} $macro_plan {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

set plan [open $layout_dir/macro_plan.txt w]
puts $plan "lane_channel_um [format %.3f $lane_channel]"
puts $plan "slice_gap_um [format %.3f $slice_gap]"
puts $plan "buffer_channel_um [format %.3f $buffer_channel]"
puts $plan "central_channel_um [format %.3f $central_channel]"
puts $plan "south_band_um [format %.3f $south_band]"
foreach {name x y orientation} $macro_plan {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $plan [format "%-32s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" $name [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $plan

# Regions of the column plan and of the 2K derivative, each as rectangles of
# the core, for the region table: the south band below the bank, and each
# lane channel with the notches beside its position tables. In the column
# plan the south band also runs below the line buffer's column, and the west
# channel between the column and the bank is too narrow for a row and
# carries wires only. In the 2K derivative's plan the line buffer, its
# channel and the central channel form the west region.
if {$floorplan(macro_plan) eq "column" || $floorplan(lane_bounds)} {
    set inner_x [expr {$bank_west + $syndrome_width + $lane_channel}]
    set east_x [expr {$core_x1 - $syndrome_width}]
    set notch [expr {$syndrome_width - $position_width}]
    if {$floorplan(macro_plan) eq "column"} {
        set column_x1 [expr {$core_x0 + $buffer_width}]
        set region_boxes [list \
            south_band [list $core_x0 $core_y0 $column_x1 $column_y] \
            south_band [list $column_x1 $core_y0 $core_x1 $bank_y]]
    } else {
        set region_boxes [list \
            south_band [list $core_x0 $core_y0 $core_x1 $bank_y] \
            west [list $core_x0 $bank_y $bank_west $core_y1]]
    }
    lappend region_boxes \
        lane_channel_0 [list [expr {$bank_west + $syndrome_width}] $syndrome_y $inner_x $core_y1] \
        lane_channel_0 [list [expr {$bank_west + $position_width}] $bank_y [expr {$inner_x + $notch}] $syndrome_y] \
        lane_channel_1 [list [expr {$inner_x + 2.0 * $syndrome_width}] $syndrome_y $east_x $core_y1] \
        lane_channel_1 [list [expr {$inner_x + 2.0 * $syndrome_width - $notch}] $bank_y [expr {$east_x + $notch}] $syndrome_y]
    set regions [open $layout_dir/regions.txt w]
    puts $regions "# region x0_um y0_um x1_um y1_um, one rectangle a line, written by flow/floorplan.tcl"
    foreach {name box} $region_boxes {
        puts $regions [format "%s %.3f %.3f %.3f %.3f" $name {*}$box]
    }
    close $regions
}

# Pins
# Each group keeps its bits in order, spread evenly over its own stretch of
# an edge. South: read return. North, west to east: interrupt and AXI4-Lite,
# then read data out and credit. West: clocks, resets, TAP and scan, below and
# above the line-buffer macros that stand flush with that edge.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Pins on M5 keep clear of the M5 supply straps, whose pairs repeat from the
# core's corner, so that every pin can run straight into the core.
proc clear_of_straps {x} {
    global power core_x0
    set first [expr {$core_x0 + $power(m5_offset) - $power(m5_width) / 2.0 - 0.1}]
    set span [expr {2.0 * $power(m5_width) + $power(m5_spacing) + 0.2}]
    set into [expr {fmod($x - $first + 100.0 * $power(m5_pitch), $power(m5_pitch))}]
    return [expr {$into > $span}]
}

proc place_edge_pins {edge begin end patterns} {
    global pins block dbu die_width die_height pin_table
    set names [ports_matching $patterns]
    if {$edge in {bottom top}} {
        set layer_name [lindex $pins(vertical_layers) 0]
    } else {
        set layer_name [lindex $pins(horizontal_layers) 0]
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$edge in {bottom top}} {
        set tracks [lmap t [$grid getGridX] {expr {$t / double($dbu)}}]
    } else {
        set tracks [lmap t [$grid getGridY] {expr {$t / double($dbu)}}]
    }
    set step [expr {($end - $begin) / double([llength $names])}]
    set index 0
    set last -1.0
    foreach name $names {
        set target [expr {$begin + ($index + 0.5) * $step}]
        foreach track $tracks {
            if {$track >= $target && $track > $last + 0.1 && ($edge ni {bottom top} || [clear_of_straps $track])} {
                break
            }
        }
        set last $track
        switch $edge {
            bottom { set location [list $track 0] }
            top { set location [list $track $die_height] }
            left { set location [list 0 $track] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        lappend pin_table [list $name $edge $layer_name {*}$location]
        incr index
    }
}

set pin_table {}
set keepout $pins(corner_keepout)
place_edge_pins bottom $keepout [expr {$die_width - $keepout}] {rd_valid rd_half rd_tag[*] rd_data[*]}

set north_pins {irq s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set egress_pins {rdo_ready rdo_credit rdo_valid rdo_last rdo_status[*] rdo_tag[*] rdo_data[*]}
set west_low_pins {scan_in[*] scan_en scan_mode rst_n clk}
set west_high_pins {clk_ctrl ctrl_rst_n trst_n tck tms tdi tdo scan_out[*]}
set axi_end [expr {$core_x0 + $buffer_width}]
place_edge_pins top $keepout $axi_end $north_pins
if {$floorplan(macro_plan) eq "pairs"} {
    place_edge_pins top [expr {$axi_end + 1.0}] [expr {$bank_west + $syndrome_width}] $egress_pins
    place_edge_pins left $keepout [expr {$bank_y - 1.0}] $west_low_pins
    place_edge_pins left [expr {$upper_y + $buffer_height + 1.0}] [expr {$die_height - $keepout}] $west_high_pins
} else {
    # The egress spreads over the west channel, slice 0's west table and its
    # lane channel. The column reaches the north edge, so both west groups
    # stand below it, in the block's order.
    place_edge_pins top [expr {$axi_end + 1.0}] [expr {$bank_west + $syndrome_width + $lane_channel}] $egress_pins
    set west_end [expr {$column_y - 1.0}]
    set west_split [expr {($keepout + $west_end) / 2.0}]
    place_edge_pins left $keepout $west_split $west_low_pins
    place_edge_pins left [expr {$west_split + 1.0}] $west_end $west_high_pins
}

set missing [expr {[llength [get_ports *]] - [llength $pin_table]}]
if {$missing != 0} {
    error "$missing ports have no place on the plan"
}
set listing [open $layout_dir/pin_order.txt w]
puts $listing "# port edge layer x_um y_um, written by flow/floorplan.tcl"
foreach row $pin_table {
    puts $listing [join $row " "]
}
close $listing

# Reserved M7 tracks
# One routing blockage a band covers its reserved tracks and both guards.
set m7_layer [[ord::get_db_tech] findLayer M7]
set half_wire [expr {[$m7_layer getWidth] / 2.0 / $dbu}]
foreach band [m7_bands $die_width $half_wire] {
    lassign $band x0 x1
    odb::dbObstruction_create $block $m7_layer \
        [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $floorplan(tap_distance) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) -row_min_width $floorplan(min_row_width)

# Lane bounds
# Each slice's lanes and the logic at its tables' pins are bound to its own
# lane channel, because on the compact derivative the placer gathered both
# slices' lanes into one channel and slice 0's table reads crossed the bank.
# Global placement keeps every other cell out of a region, so a slice's
# group holds its registers, the logic in front of them back to the
# registers, macros and ports that feed them, and the logic in front of its
# tables' inputs. Cells that both slices need stay out of either.
proc fan_in_cone {pins} {
    set cone [dict create]
    set queue $pins
    while {[llength $queue] > 0} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]] || [dict exists $cone $inst]} {
                continue
            }
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
    return [dict keys $cone]
}

if {$floorplan(lane_bounds)} {
    foreach slice {0 1} {
        set registers {}
        foreach inst [$block getInsts] {
            set name [string map [list \\ {}] [$inst getName]]
            if {[string first "u_trial_bank.g_slice\[$slice\]." $name] == 0} {
                lappend registers $inst
            }
        }
        if {[llength $registers] == 0} {
            error "no registers of slice $slice to bind"
        }
        set lane_pins [lmap inst $registers {expr {[set pin [$inst findITerm D]] eq "NULL" ? [continue] : $pin}}]
        set lane_logic [fan_in_cone $lane_pins]

        # The tables that feed the slice's lanes must be the ones that face
        # its channel
        set fed {}
        foreach inst $lane_logic {
            foreach input [$inst getITerms] {
                set net [$input getNet]
                if {![$input isInputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                        lappend fed [[$driver getInst] getName]
                    }
                }
            }
        }
        set own_tables [lsort [concat [lrange $syndrome_tables [expr {2 * $slice}] [expr {2 * $slice + 1}]] \
            [lrange $position_tables [expr {2 * $slice}] [expr {2 * $slice + 1}]]]]
        set fed_syndromes [lsort -unique [lsearch -all -inline $fed u_tables.u_syn*]]
        set own_syndromes [lsearch -all -inline $own_tables u_tables.u_syn*]
        if {$fed_syndromes ne $own_syndromes} {
            error "slice $slice's lanes read [join $fed_syndromes {, }], the plan puts [join $own_syndromes {, }] at its channel"
        }
        set table_pins {}
        foreach name $own_tables {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend table_pins $iterm
                }
            }
        }
        set members($slice) [lsort -unique [concat $registers $lane_logic [fan_in_cone $table_pins]]]
    }
    set shared [dict create]
    foreach inst $members(0) {
        dict set shared $inst 0
    }
    foreach inst $members(1) {
        if {[dict exists $shared $inst]} {
            dict set shared $inst 1
        }
    }
    foreach slice {0 1} {
        set region [odb::dbRegion_create $block lanes_$slice]
        $region setRegionType INCLUSIVE
        foreach {name box} $region_boxes {
            if {$name eq "lane_channel_$slice"} {
                lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
                odb::dbBox_create $region $x0 $y0 $x1 $y1
            }
        }
        set count 0
        set area 0.0
        foreach inst $members($slice) {
            if {[dict exists $shared $inst] && [dict get $shared $inst] == 1} {
                continue
            }
            $region addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
        puts "lane bound $slice: $count cells, [format %.1f $area] um2"
    }
    puts "lane bounds: [llength [lsearch -all [dict values $shared] 1]] cells shared by both slices left free"
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
