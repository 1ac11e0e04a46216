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
check "outline: 3:2" {abs($die_width / $die_height - $target(aspect)) < 0.001} "[format %.3f $die_width] x [format %.3f $die_height]"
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
proc macros_of {master_name} {
    return [lmap inst $::macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
}
set syndrome_tables [macros_of fakeram_256x128]
set position_tables [macros_of fakeram7_256x32]
set line_buffers [macros_of fakeram7_64x256]
check "macros: 4, 4 and 3" {[llength $syndrome_tables] == 4 && [llength $position_tables] == 4 && [llength $line_buffers] == 3} \
    "[llength $syndrome_tables] [llength $position_tables] [llength $line_buffers]"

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

# Each slice: a mirrored pair of syndrome tables with pins facing across the
# lane channel, each with its position table underneath in the same orientation
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $syndrome_tables]
foreach {west east} $by_x {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check "slice [$west getName] [$east getName]: pins face each other" \
        {[pin_side $west] eq "east" && [pin_side $east] eq "west" && $gap >= 30.0} "[$west getOrient] [$east getOrient], [format %.2f $gap] um"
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
set orientations [lsort -unique [lmap inst $line_buffers {$inst getOrient}]]
check "line buffers: R0 and MY" {$orientations eq {MY R0}} $orientations

# Keep-outs
# Beside a macro there is either no row at all (a gap under 1 um, which the
# halos leave empty) or a full tap-holding row width, toward the core edge
# and toward the next macro.
proc spans_overlap {a0 a1 b0 b1} {
    return [expr {$a0 < $b1 && $b0 < $a1}]
}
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
