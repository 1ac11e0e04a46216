# ECO route case: 20 short nets stripped of their wiring, and two spare inverters put into nets
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]

set source_def [setting ECO_CASE_DEF $layout_dir/final.def]
set case_dir [setting ECO_CASE_DIR build/eco_route_case]
file mkdir $case_dir

read_technology
read_def $source_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ordinary nets: signal, routed, no rule of their own, two to four cell pins,
# no port and no spare, and at most 30 um of half perimeter
set candidates {}
foreach net [$block getNets] {
    set terms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"
        || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]] > 0
        || [llength $terms] < 2 || [llength $terms] > 4 || [string match spare_* [$net getName]]} {
        continue
    }
    set spare 0
    set xs {}
    set ys {}
    foreach iterm $terms {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            set spare 1
        }
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$spare || $span > 30 * $dbu} {
        continue
    }
    lappend candidates [list [$net getName] [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
        [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# One net nearest the centre of each of 5 x 4 tiles of the die
set changed {}
set columns 5
set rows 4
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set cx [expr {[$die xMin] + ($column + 0.5) * [$die dx] / $columns}]
        set cy [expr {[$die yMin] + ($row + 0.5) * [$die dy] / $rows}]
        set best ""
        set best_distance Inf
        foreach candidate $candidates {
            lassign $candidate name x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance && $name ni $changed} {
                set best $name
                set best_distance $distance
            }
        }
        lappend changed $best
    }
}
foreach name $changed {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}

# Spare inverters
# Each goes between the driver of a nearby net and that net's load nearest
# the spare. The old net, the new net and the spare's tie net change.
set edits {}
foreach {fx fy} {0.3 0.3 0.7 0.7} {
    set tx [expr {[$die xMin] + $fx * [$die dx]}]
    set ty [expr {[$die yMin] + $fy * [$die dy]}]
    set spare ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c[0-9]+_inv_0$} [$inst getName]]} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$distance < $best_distance} {
                set spare $inst
                set best_distance $distance
            }
        }
    }
    lassign [pin_centre [$spare findITerm A]] sx sy

    set best_load ""
    set best_distance Inf
    foreach candidate $candidates {
        set name [lindex $candidate 0]
        if {$name in $changed} {
            continue
        }
        set net [$block findNet $name]
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [pin_centre $iterm] x y
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best_distance} {
                    set best_load $iterm
                    set best_distance $distance
                }
            }
        }
    }
    set old_net [$best_load getNet]
    set tie_net [[$spare findITerm A] getNet]
    set new_net [odb::dbNet_create $block eco_[$spare getName]_y]
    $new_net setSigType SIGNAL
    odb::dbWire_destroy [$old_net getWire]
    odb::dbWire_destroy [$tie_net getWire]
    set load_name "[[$best_load getInst] getName]/[[$best_load getMTerm] getName]"
    $best_load disconnect
    $best_load connect $new_net
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $old_net
    [$spare findITerm Y] connect $new_net
    lappend changed [$old_net getName] [$new_net getName] [$tie_net getName]
    lappend edits "[$spare getName] between [$old_net getName] and $load_name\
        ([format %.1f [expr {$best_distance / double($dbu)}]] um from the spare), tie net [$tie_net getName]"
}

write_def $case_dir/case.def
set list_file [open $case_dir/case_nets.txt w]
puts $list_file "# Generated by tests/cases/eco_route_case.tcl from $source_def"
foreach edit $edits {
    puts $list_file "# $edit"
}
puts $list_file [join $changed \n]
close $list_file
puts "ECO route case: [llength $changed] nets in $case_dir/case_nets.txt"
foreach edit $edits {
    puts "ECO route case: $edit"
}
