# Floorplan and scan targets, checked on a placed database and the flow's settings

# Every failed item prints a FAIL line, and any failure, or anything that
# stops the check, ends it with an error. CHECK_ODB names the database.
source flow/settings.tcl
set database [setting CHECK_ODB $layout_dir/2_place.odb]
if {![file exists $database]} {
    error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc check {name condition {detail ""}} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc spans_overlap {a0 a1 b0 b1} {
    return [expr {$a0 < $b1 && $b0 < $a1}]
}

# Targets of the specification
set target(utilization) 0.50
set target(aspect) 1.5
set target(chains) 16
set target(top_signal_layer) M7
set target(m7_offset) 0.016
set target(m7_pitch) 0.064
set target(m7_period) 192
set target(m7_reserved) 64
set target(m7_guard) 1
set target(bump_pitch) 50.0
set target(bump_offset) 25.0
set target(bump_square) 16.0
set target(min_row_width) 14.0
set target(south) {rd_*}
set target(north) {rdo_* s_axi_* irq}
set target(west) {clk clk_ctrl rst_n ctrl_rst_n tck tms tdi tdo trst_n scan_mode scan_en scan_in* scan_out*}
set target(min_lane_channel) 30.0
set target(min_south_band) 30.0
set target(halo) 0.27
set target(straps_per_bump) 3
set target(pin_order) [setting PIN_ORDER_REFERENCE build/layout/pin_order.txt]

# The derivatives' own outlines, bands, bumps and line-buffer plans
if {$flow_outline eq "compact"} {
    set target(utilization) 0.65
    set target(aspect) 1.0
    set target(aspect_name) 1:1
    set target(die) {184.14 184.14}
    set target(die_area) {33905.0 33910.0}
    set target(m7_bands) 15
    set target(bumps) 16
} elseif {$flow_outline eq "2k"} {
    set target(aspect_name) 3:2
    set target(die) {294.84 196.56}
    set target(die_area) {57951.0 57956.0}
    set target(m7_bands) 24
    set target(bumps) 24
} else {
    set target(aspect_name) 3:2
    set target(die) {256.77 171.18}
    set target(die_area) {43950.0 43954.0}
    set target(m7_bands) 21
    set target(bumps) 15
}

# Settings against the targets
check "settings: utilization" {$floorplan(utilization) == $target(utilization)} $floorplan(utilization)
check "settings: aspect" {$floorplan(aspect) == $target(aspect)} $floorplan(aspect)
check "settings: chains" {$scan(chains) == $target(chains)} $scan(chains)
check "settings: top routing layer" {$route(top_layer) eq $target(top_signal_layer)} $route(top_layer)
foreach kind {signal_layers clock_layers} {
    set top [lindex [split $route($kind) -] end]
    set top_level [[$tech findLayer $top] getRoutingLevel]
    check "settings: $kind end at or below M7" {$top_level <= [[$tech findLayer M7] getRoutingLevel]} $route($kind)
}
foreach key {offset pitch period reserved guard} {
    check "settings: M7 $key" {$m7($key) == $target(m7_$key)} $m7($key)
}
foreach key {bump_pitch bump_offset bump_square} {
    check "settings: $key" {$power($key) == $target($key)} $power($key)
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check "outline: $target(aspect_name)" {abs($die_width / $die_height - $target(aspect)) < 0.001} "[format %.3f $die_width] x [format %.3f $die_height]"
lassign $target(die) width height
check "outline: die [format %.2f $width] x [format %.2f $height] um" {abs($die_width - $width) < 0.005 && abs($die_height - $height) < 0.005} \
    "[format %.3f $die_width] x [format %.3f $die_height]"
set die_area [expr {$die_width * $die_height}]
lassign $target(die_area) least most
check "outline: die area $least to $most um2" {$die_area >= $least && $die_area <= $most} [format %.1f $die_area]
set outline_file [file join [file dirname $database] outline.txt]
set start ""
if {[file exists $outline_file]} {
    regexp {starting_utilization ([0-9.]+)} [read [open $outline_file]] -> start
}
check "outline: starting utilization" {$start ne "" && abs($start - $target(utilization)) <= 0.01} "'$start' in $outline_file"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
check "placed utilization at most 0.70" {$utilization <= 0.70} [format %.3f $utilization]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Each macro's part in the plan follows from its wrapper, and each part has
# one master
proc macros_of {pattern} {
    return [lmap inst $::macros {expr {[regexp $pattern [string map [list \\ {}] [$inst getName]]] ? $inst : [continue]}}]
}
set syndrome_tables [macros_of {^u_tables\.u_syn[0-9]}]
set position_tables [macros_of {^u_tables\.u_pos[0-9]}]
set line_buffers [macros_of {^u_line_buffer\.u_mem[0-9]}]
check "macros: 4, 4 and 3 of 11" {[llength $syndrome_tables] == 4 && [llength $position_tables] == 4 && [llength $line_buffers] == 3 &&
    [llength $macros] == 11} "[llength $syndrome_tables] [llength $position_tables] [llength $line_buffers] of [llength $macros]"
foreach group {syndrome_tables position_tables line_buffers} {
    set masters [lsort -unique [lmap inst [set $group] {[$inst getMaster] getName}]]
    check "macros: one master for the $group" {[llength $masters] == 1} $masters
}

# A macro's pins are on its west edge in R0 and its east edge in MY
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 { return west }
        MY { return east }
        default { return other }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    check "macro [$inst getName]: orientation R0 or MY" {[pin_side $inst] ne "other"} [$inst getOrient]
    check "macro [$inst getName]: inside the core" \
        {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}
    set side [pin_side $inst]
    if {$side eq "west"} {
        set room [expr {[$box xMin] - [$core xMin]}]
    } else {
        set room [expr {[$core xMax] - [$box xMax]}]
    }
    check "macro [$inst getName]: pins face the core" {[um $room] >= $target(min_row_width)} "[format %.2f [um $room]] um in front of the pins"
}

set overlaps {}
foreach inst $macros {
    foreach other $macros {
        if {[$inst getName] < [$other getName] &&
            [spans_overlap [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$other getBBox] xMin] [[$other getBBox] xMax]] &&
            [spans_overlap [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$other getBBox] yMin] [[$other getBBox] yMax]]} {
            lappend overlaps "[$inst getName] [$other getName]"
        }
    }
}
check "macros: none overlapping" {[llength $overlaps] == 0} [join $overlaps ", "]

set lowest [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set south_band [um [expr {$lowest - [$core yMin]}]]
check "south band: at least $target(min_south_band) um" {$south_band >= $target(min_south_band)} "[format %.2f $south_band] um"

# Each slice: a mirrored pair of syndrome tables with pins facing across the
# lane channel, each with its position table underneath in the same orientation
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $syndrome_tables]
foreach {west east} $by_x {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check "slice [$west getName] [$east getName]: pins face each other" \
        {[pin_side $west] eq "east" && [pin_side $east] eq "west" && $gap >= $target(min_lane_channel)} "[$west getOrient] [$east getOrient], [format %.2f $gap] um"
}
foreach syndrome $syndrome_tables {
    set found 0
    foreach position $position_tables {
        set above [$syndrome getBBox]
        set below [$position getBBox]
        if {[$below yMax] == [$above yMin] && [$below xMin] >= [$above xMin] && [$below xMax] <= [$above xMax] &&
            [$position getOrient] eq [$syndrome getOrient]} {
            set found 1
        }
    }
    check "position table under [$syndrome getName]" {$found}
}
# A table's back edge is the one away from its pins
foreach syndrome $syndrome_tables {
    set aligned 0
    foreach position $position_tables {
        set above [$syndrome getBBox]
        set below [$position getBBox]
        if {[$below yMax] == [$above yMin] && (([pin_side $syndrome] eq "west" && [$below xMax] == [$above xMax]) ||
                                               ([pin_side $syndrome] eq "east" && [$below xMin] == [$above xMin]))} {
            set aligned 1
        }
    }
    check "position table under [$syndrome getName]: back edges aligned" {$aligned}
}

set orientations [lsort -unique [lmap inst $line_buffers {$inst getOrient}]]
if {$flow_outline in {block 2k}} {
    check "line buffers: R0 and MY" {$orientations eq {MY R0}} $orientations
} else {
    # Column at the west core edge, top flush with the north core edge to
    # within the M4 pitch that macro origins snap to, no row between the
    # macros, every one facing east
    set track_step [[$tech findLayer M4] getPitchY]
    set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $line_buffers]
    set faults {}
    if {$orientations ne "MY"} {
        lappend faults "orientations $orientations"
    }
    foreach inst $column {
        if {[[$inst getBBox] xMin] != [$core xMin]} {
            lappend faults "[$inst getName] at x [format %.3f [um [[$inst getBBox] xMin]]]"
        }
    }
    set top_gap [expr {[$core yMax] - [[[lindex $column 0] getBBox] yMax]}]
    if {$top_gap < 0 || $top_gap >= $track_step} {
        lappend faults "[format %.3f [um $top_gap]] um below the north core edge"
    }
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {$gap < 0 || $gap >= 1.0} {
            lappend faults "[format %.2f $gap] um between [$upper getName] and [$lower getName]"
        }
    }
    check "line buffers: a column at the west core edge, flush with the north edge, facing east" {[llength $faults] == 0} \
        [join $faults ", "]

    # West channel between the column and the bank
    # It is too narrow for a row once the halos are cut, as the block's
    # channel between its upper line-buffer pair is, so it carries only the
    # column's wires. A row there would crowd the pins that it serves.
    set column_east [tcl::mathfunc::max {*}[lmap inst $line_buffers {[$inst getBBox] xMax}]]
    set bank_west [tcl::mathfunc::min {*}[lmap inst [concat $syndrome_tables $position_tables] {[$inst getBBox] xMin}]]
    set west_channel [um [expr {$bank_west - $column_east}]]
    set least [expr {$target(min_row_width) + 2.0 * $target(halo)}]
    check "west channel: at least [format %.2f $least] um" {$west_channel >= $least} "[format %.3f $west_channel] um"
    set bank_bottom [tcl::mathfunc::min {*}[lmap inst $position_tables {[$inst getBBox] yMin}]]
    set channel_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $column_east && [$box xMax] <= $bank_west && [$box yMin] >= $bank_bottom} {
            incr channel_rows
        }
    }
    check "west channel: free of rows" {$channel_rows == 0} "$channel_rows rows"
}

# The inner tables of both slices stand back to back in both derivatives,
# and so do their position tables
if {$flow_outline in {compact 2k}} {
    lassign [lrange $by_x 1 2] inner_west inner_east
    set touching [expr {[[$inner_east getBBox] xMin] == [[$inner_west getBBox] xMax]}]
    set inner_positions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $position_tables]
    lassign [lrange $inner_positions 1 2] position_west position_east
    set touching [expr {$touching && [[$position_east getBBox] xMin] == [[$position_west getBBox] xMax]}]
    check "slices 0 and 1: inner tables back to back" \
        {$touching && [pin_side $inner_west] eq "west" && [pin_side $inner_east] eq "east"} \
        "[$inner_west getName] [$inner_west getOrient], [$inner_east getName] [$inner_east getOrient]"
}

# Lane bounds
# Each slice's registers stand in its own lane channel, the rectangles that
# the floorplan wrote for the region table and bound them to
if {$floorplan(lane_bounds)} {
    set regions_file [file join [file dirname $database] regions.txt]
    set channels [dict create]
    if {[file exists $regions_file]} {
        set listing [open $regions_file]
        foreach line [split [read $listing] \n] {
            if {[regexp {^(lane_channel_[01]) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> name x0 y0 x1 y1]} {
                dict lappend channels $name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            }
        }
        close $listing
    }
    foreach slice {0 1} {
        set boxes [expr {[dict exists $channels lane_channel_$slice] ? [dict get $channels lane_channel_$slice] : {}}]
        set registers 0
        set outside {}
        foreach inst [$block getInsts] {
            if {[string first "u_trial_bank.g_slice\[$slice\]." [string map [list \\ {}] [$inst getName]]] != 0} {
                continue
            }
            incr registers
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach bound $boxes {
                lassign $bound x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend outside [$inst getName]
            }
        }
        check "lanes: slice $slice's registers in lane channel $slice" \
            {[llength $boxes] > 0 && $registers > 0 && [llength $outside] == 0} \
            "[llength $boxes] rectangles in $regions_file, $registers registers, [llength $outside] outside, such as [lindex $outside 0]"
    }
}

# Keep-outs
# Beside a macro there is either no row at all (a gap under 1 um, which the
# halos leave empty) or a full tap-holding row width, toward the core edge
# and toward the next macro.
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[spans_overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
            if {[$other_box xMin] >= [$box xMax]} {
                lappend gaps [expr {[$other_box xMin] - [$box xMax]}]
            }
            if {[$other_box xMax] <= [$box xMin]} {
                lappend gaps [expr {[$box xMin] - [$other_box xMax]}]
            }
        }
        if {[spans_overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]} {
            if {[$other_box yMin] >= [$box yMax]} {
                lappend gaps [expr {[$other_box yMin] - [$box yMax]}]
            }
            if {[$other_box yMax] <= [$box yMin]} {
                lappend gaps [expr {[$box yMin] - [$other_box yMax]}]
            }
        }
    }
    set short [lmap gap $gaps {expr {[um $gap] >= 1.0 && [um $gap] < $target(min_row_width) ? [format %.2f [um $gap]] : [continue]}}]
    check "macro [$inst getName]: flush or 14 um of rows on each side" {[llength $short] == 0} "gaps $short um"
}

set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $target(min_row_width)} {
        incr short_rows
    }
}
check "rows: none under 14 um" {$short_rows == 0} "$short_rows rows"

set halo_hits 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        set margin [expr {round($floorplan(halo) * $dbu) - 1}]
        if {[spans_overlap [$box xMin] [$box xMax] [expr {[$keepout xMin] - $margin}] [expr {[$keepout xMax] + $margin}]] &&
            [spans_overlap [$box yMin] [$box yMax] [expr {[$keepout yMin] - $margin}] [expr {[$keepout yMax] + $margin}]]} {
            incr halo_hits
        }
    }
}
check "keep-outs: no cell within a macro's halo" {$halo_hits == 0} "$halo_hits cells"

# Reserved M7 tracks
# Each band with its guards must be under a routing blockage on M7, and no
# wire, via or pin of any net may touch it.
set m7_layer [$tech findLayer M7]
set bands {}
for {set n 0} {[expr {$target(m7_offset) + ($n * $target(m7_period) - 1) * $target(m7_pitch)}] < $die_width} {incr n} {
    set first [expr {$n * $target(m7_period) - $target(m7_guard)}]
    set last [expr {$n * $target(m7_period) + $target(m7_reserved) - 1 + $target(m7_guard)}]
    set x0 [expr {max(0.0, $target(m7_offset) + $first * $target(m7_pitch) - 0.016)}]
    set x1 [expr {min($die_width, $target(m7_offset) + $last * $target(m7_pitch) + 0.016)}]
    lappend bands [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
}
set uncovered 0
foreach band $bands {
    lassign $band x0 x1
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7_layer && [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
            [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        incr uncovered
    }
}
check "M7: $target(m7_bands) bands" {[llength $bands] == $target(m7_bands)} "[llength $bands] bands"
check "M7: a routing blockage over each of [llength $bands] bands" {$uncovered == 0} "$uncovered bands open"

proc in_band {x0 x1} {
    foreach band $::bands {
        if {[spans_overlap $x0 $x1 [lindex $band 0] [lindex $band 1]]} {
            return 1
        }
    }
    return 0
}
set band_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7_layer && [in_band [$box xMin] [$box xMax]]} {
                incr band_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7_layer && [in_band [$box xMin] [$box xMax]]} {
                incr band_shapes
            }
        }
    }
}
check "M7: no supply strap or pin in a band" {$band_shapes == 0} "$band_shapes shapes"

# Supply straps at the bumps
# Every bump's 16 um square must hold an M9 strap of the bump's own net.
proc m9_strap_centres {net} {
    set centres {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}
set straps(VDD) [m9_strap_centres VDD]
set straps(VSS) [m9_strap_centres VSS]
set unfed {}
for {set i 0} {$target(bump_offset) + $i * $target(bump_pitch) < $die_width} {incr i} {
    for {set j 0} {$target(bump_offset) + $j * $target(bump_pitch) < $die_height} {incr j} {
        set x [expr {$target(bump_offset) + $i * $target(bump_pitch)}]
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set inside [lmap centre $straps($net) {expr {abs($centre - $x) <= $target(bump_square) / 2.0 ? $centre : [continue]}}]
        if {[llength $inside] == 0} {
            lappend unfed "$net bump ($x, [expr {$target(bump_offset) + $j * $target(bump_pitch)}])"
        }
    }
}
check "M9: a strap of its net under every bump" {[llength $unfed] == 0} [join $unfed ", "]

# Three straps of the bump's net must cross its square on each of M8 and M9,
# each reaching the bump's centre line along its length.
proc straps_at {net layer x y} {
    set half [expr {$::target(bump_square) / 2.0}]
    set count 0
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set x0 [um [$box xMin]]
            set x1 [um [$box xMax]]
            set y0 [um [$box yMin]]
            set y1 [um [$box yMax]]
            if {$layer eq "M9" && abs(($x0 + $x1) / 2.0 - $x) <= $half && $y0 <= $y && $y1 >= $y} {
                incr count
            }
            if {$layer eq "M8" && abs(($y0 + $y1) / 2.0 - $y) <= $half && $x0 <= $x && $x1 >= $x} {
                incr count
            }
        }
    }
    return $count
}
set bumps 0
set short_feeds {}
for {set i 0} {$target(bump_offset) + $i * $target(bump_pitch) < $die_width} {incr i} {
    for {set j 0} {$target(bump_offset) + $j * $target(bump_pitch) < $die_height} {incr j} {
        set x [expr {$target(bump_offset) + $i * $target(bump_pitch)}]
        set y [expr {$target(bump_offset) + $j * $target(bump_pitch)}]
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        incr bumps
        foreach layer {M8 M9} {
            set count [straps_at $net $layer $x $y]
            if {$count < $target(straps_per_bump)} {
                lappend short_feeds "$net bump ($x, $y) $count on $layer"
            }
        }
    }
}
check "bumps: $target(bumps) on the die" {$bumps == $target(bumps)} "$bumps bumps"
check "M8 and M9: $target(straps_per_bump) straps of its net across every bump's square" {[llength $short_feeds] == 0} \
    [join $short_feeds ", "]

# Pins
proc edge_of {bterm} {
    global die
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return "pins:[llength $bpins]"
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc planned_edge {name} {
    foreach edge {south north west} {
        foreach pattern $::target($edge) {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return none
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [edge_of $bterm]
    if {$edge ne [planned_edge $name]} {
        lappend misplaced "$name on $edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] >= [$m7_layer getRoutingLevel]} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
check "pins: each on its edge, below M7" {[llength $misplaced] == 0} [join [lrange $misplaced 0 9] ", "]

# Order along each edge against the block's own pin order
proc edge_order {pins} {
    set order {}
    foreach edge {bottom top left} {
        set along [lmap pin $pins {expr {[lindex $pin 1] eq $edge ? $pin : [continue]}}]
        set index [expr {$edge eq "left" ? 4 : 3}]
        lappend order $edge [lmap pin [lsort -real -index $index $along] {lindex $pin 0}]
    }
    return $order
}
set reference {}
if {[file exists $target(pin_order)]} {
    set listing [open $target(pin_order)]
    foreach line [split [read $listing] \n] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend reference $line
        }
    }
    close $listing
}
set placed_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sides {south bottom north top west left east right}
    set side [edge_of $bterm]
    if {[dict exists $sides $side]} {
        set side [dict get $sides $side]
    }
    lappend placed_pins [list [$bterm getName] $side - [um [$box xMin]] [um [$box yMin]]]
}
set order_faults {}
if {[llength $reference] == 0} {
    lappend order_faults "no pins in $target(pin_order)"
}
dict for {edge names} [edge_order $reference] {
    set placed_names [dict get [edge_order $placed_pins] $edge]
    if {$names ne $placed_names} {
        set first 0
        while {$first < [llength $names] && [lindex $names $first] eq [lindex $placed_names $first]} {
            incr first
        }
        lappend order_faults "$edge edge differs at position $first ([lindex $placed_names $first] against [lindex $names $first])"
    }
}
check "pins: order along each edge as in $target(pin_order)" {[llength $order_faults] == 0} [join $order_faults ", "]

foreach bus {rd_data rdo_data scan_in scan_out} {
    set last ""
    set ordered 1
    for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
        set box [[lindex [[$block findBTerm "$bus\[$bit\]"] getBPins] 0] getBBox]
        set position [expr {$bus in {scan_in scan_out} ? [$box yMin] : [$box xMin]}]
        if {$last ne "" && $position <= $last} {
            set ordered 0
        }
        set last $position
    }
    check "pins: $bus in bit order" {$ordered && $bit > 0}
}

# Scan chains
# Chains are traced from scan_in[i] through SI and QN to scan_out[i]. A chain
# keeps one clock domain unless a lockup latch stands where it changes.
proc clock_source {net} {
    if {[info exists ::sources($net)]} {
        return $::sources($net)
    }
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set source [clock_source [$input getNet]]
                    }
                }
            } else {
                set source [$inst getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    set ::sources($net) $source
    return $source
}

# The next cells of a chain, behind any buffers and inverters that repair put
# on the way: scan inputs of scan flops, lockup latches, or the scan output
proc next_in_chain {net port} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found $port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {([regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI") || [regexp {^DLL} $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Spare flops stay out of the chains
set scan_flops [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_} [$inst getName]]} {
        dict set spare_flops [$inst getName] 0
    } else {
        dict set scan_flops [$inst getName] 0
    }
}
# Nets of scan_en and of its buffer tree, which may hold inverter pairs;
# only nets in the port's own phase count
proc buffered_nets {net} {
    set nets [dict create $net 0]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set phase [expr {[dict get $nets $net] ^ [regexp {^(INV|CKINV)} $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && ![dict exists $nets [$output getNet]]} {
                        dict set nets [$output getNet] $phase
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [dict filter $nets value 0]
}
set scan_enable [buffered_nets [[$block findBTerm scan_en] getNet]]
set chain_faults {}
for {set i 0} {$i < $target(chains)} {incr i} {
    set input [$block findBTerm "scan_in\[$i\]"]
    set output [$block findBTerm "scan_out\[$i\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "chain $i has no ports"
        continue
    }
    set net [$input getNet]
    set domains {}
    set length 0
    set last ""
    while {1} {
        set next [next_in_chain $net "scan_out\[$i\]"]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $i forks or stops after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {$inst eq "scan_out\[$i\]"} {
            break
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            set name [$inst getName]
            if {[dict exists $spare_flops $name]} {
                dict incr spare_flops $name
            } else {
                dict incr scan_flops $name
            }
            incr length
            set domain [clock_source [[$inst findITerm CLK] getNet]]
            if {[llength $domains] > 0 && $domain ne [lindex $domains end] && ![regexp {^DLL} [[$last getMaster] getName]]} {
                lappend chain_faults "chain $i changes domain at $name without a lockup latch"
            }
            lappend domains $domain
            if {![dict exists $scan_enable [[$inst findITerm SE] getNet]]} {
                lappend chain_faults "$name has no scan_en"
            }
            set net [[$inst findITerm QN] getNet]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        set last $inst
        if {$net eq "NULL" || $net eq ""} {
            lappend chain_faults "chain $i ends open"
            break
        }
    }
    if {$last ne "" && [regexp -- {[./]meta[^./]*$} [$last getName]]} {
        lappend chain_faults "chain $i ends on a synchronizer's first stage"
    }
    puts "chain $i: $length flops, [llength [lsort -unique $domains]] domain(s)"
}
set unchained [dict size [dict filter $scan_flops value 0]]
set repeated [dict size [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
check "scan: 16 chains from scan_in to scan_out" {[llength $chain_faults] == 0} [join [lrange $chain_faults 0 5] "; "]
check "scan: every scan flop in exactly one chain" {$unchained == 0 && $repeated == 0} "$unchained unchained, $repeated repeated"
set chained_spares [dict size [dict filter $spare_flops value 0]]
set chained_spares [expr {[dict size $spare_flops] - $chained_spares}]
check "scan: spare flops in no chain" {$chained_spares == 0} "$chained_spares spare flops chained"

set scanned_out 0
foreach name [dict keys $scan_flops] {
    if {[regexp {^u_tap[./]} $name] || [regexp {^u_rst_sync} $name] || [regexp -- {[./]meta[^./]*$} $name]} {
        incr scanned_out
    }
}
check "scan: TAP, reset and crossing synchronizers not scanned" {$scanned_out == 0} "$scanned_out flops"

puts "floorplan check: $failures failed"
if {$failures > 0} {
    error "floorplan check failed $failures items"
}
