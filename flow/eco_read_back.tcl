# Read-back of an ECO-routed DEF: connectivity, shapes and rules of the routed nets, then the database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Inputs, as for eco_route.tcl
set def_file [file normalize [required ECO_OUTPUT]]
set net_file [file normalize [required ECO_NETS]]
set odb_file [setting ECO_ODB ""]
set threads [setting ECO_THREADS 4]
set work_dir [file normalize [setting ECO_WORK [file rootname $def_file]_work]]
set eco_nets [read_net_list $net_file]
file mkdir $work_dir

set_thread_count $threads
read_technology
read_def $def_file
set block [ord::get_db_block]
set failures 0

# Connectivity by metal
# Each pin, wire segment and via of a net is a piece, and two pieces join
# where their shapes on one routing layer touch or overlap. Every pin must end
# in one group with the others, and no piece of wire may float.
proc net_pieces {net} {
    set pieces {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set shapes {}
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend pieces [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes]
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pieces [list pin "port [$bterm getName]" $shapes]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pieces
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            set x [expr {[$shape xMin] - [$origin xMin]}]
            set y [expr {[$shape yMin] - [$origin yMin]}]
            lappend pieces [list wire "via [$via getName] at $x $y" [via_shapes $via $x $y]]
        } else {
            set layer [[$shape getTechLayer] getName]
            lappend pieces [list wire "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" \
                [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        }
    }
    return $pieces
}

proc group_of {index} {
    upvar 1 parent parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Faults of one net: pins apart from the first pin's group, and floating wire
proc connection_faults {net} {
    set pieces [net_pieces $net]
    set shapes {}
    set index 0
    foreach piece $pieces {
        set parent($index) $index
        foreach shape [lindex $piece 2] {
            lappend shapes [concat $index $shape]
        }
        incr index
    }
    foreach a $shapes {
        lassign $a piece_a layer_a ax0 ay0 ax1 ay1
        foreach b $shapes {
            lassign $b piece_b layer_b bx0 by0 bx1 by1
            if {$piece_b <= $piece_a || $layer_a ne $layer_b} {
                continue
            }
            if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                set parent([group_of $piece_b]) [group_of $piece_a]
            }
        }
    }
    set faults {}
    set first_pin ""
    set pin_groups {}
    set index 0
    foreach piece $pieces {
        lassign $piece kind name
        set group [group_of $index]
        if {$kind eq "pin"} {
            if {$first_pin eq ""} {
                set first_pin $group
            } elseif {$group != $first_pin} {
                lappend faults "open at pin $name"
            }
            lappend pin_groups $group
        }
        incr index
    }
    set index 0
    foreach piece $pieces {
        lassign $piece kind name
        if {$kind eq "wire" && [group_of $index] ni $pin_groups} {
            lappend faults "floating $name"
        }
        incr index
    }
    return $faults
}

set opens 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL $name: not in $def_file"
        incr opens
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals > 1 && [$net getWire] eq "NULL"} {
        puts "FAIL $name: not routed"
        incr opens
        continue
    }
    set faults [connection_faults $net]
    if {[llength $faults] > 0} {
        puts "FAIL $name: [join $faults {, }]"
        incr opens
    }
}
puts "ECO read-back: [llength $eco_nets] routed nets checked for opens, $opens failed"
incr failures $opens

# The same shapes as the router drew
set shapes_path $work_dir/eco_routed_shapes.txt
if {[file exists $shapes_path]} {
    set drawn {}
    set shapes_file [open $shapes_path]
    foreach line [split [read $shapes_file] \n] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            dict lappend drawn [lindex $line 0] $line
        }
    }
    close $shapes_file
    set redrawn 0
    foreach name $eco_nets {
        set net [$block findNet $name]
        set lines [expr {$net eq "NULL" ? {} : [drawn_shapes $net]}]
        set expected [expr {[dict exists $drawn $name] ? [lsort [dict get $drawn $name]] : {}}]
        if {$lines ne $expected} {
            puts "FAIL $name: shapes differ from those the router drew"
            incr redrawn
        }
    }
    puts "ECO read-back: shapes of [llength $eco_nets] routed nets compared with the router's, $redrawn differ"
    incr failures $redrawn
} else {
    puts "FAIL no list of the router's shapes in $work_dir"
    incr failures
}

# Spacing to nets with a non-default rule
# The rule check below does not measure the wider spacing of nets with a rule
# of their own (the clock trunks), so it is measured here. Their ruled shapes
# are kept in bins of 5 um, each widened by its rule's spacing.
set bin_size 5000
proc bins_of {x0 y0 x1 y1} {
    global bin_size
    set bins {}
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            lappend bins $i,$j
        }
    }
    return $bins
}

proc rect_distance {a b} {
    lassign $a - ax0 ay0 ax1 ay1
    lassign $b - bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {hypot($dx, $dy)}
}

set ruled_nets 0
set ruled_count 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $eco_nets} {
        continue
    }
    foreach shape [ruled_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 space
        foreach bin [bins_of [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]] {
            lappend ruled_bins($layer,$bin) [list [$net getName] $space $shape]
        }
        incr ruled_count
    }
    incr ruled_nets
}
set spacing_faults 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach piece [net_pieces $net] {
        if {[lindex $piece 0] ne "wire"} {
            continue
        }
        foreach shape [lindex $piece 2] {
            lassign $shape layer x0 y0 x1 y1
            set near {}
            foreach bin [bins_of $x0 $y0 $x1 $y1] {
                if {[info exists ruled_bins($layer,$bin)]} {
                    lappend near {*}$ruled_bins($layer,$bin)
                }
            }
            foreach entry [lsort -unique $near] {
                lassign $entry ruled_name space other
                if {[rect_distance $shape $other] < $space} {
                    puts "FAIL $name: closer than $space to $ruled_name on $layer at $x0 $y0"
                    incr spacing_faults
                    break
                }
            }
        }
    }
}
puts "ECO read-back: $ruled_nets nets with a rule of their own ($ruled_count ruled shapes),\
    $spacing_faults routed shapes too close to them"
if {$spacing_faults > 0} {
    incr failures
}

# Rules on the whole layout
# Violations that name none of the routed nets were there before the ECO and
# are only counted.
set drc_report $work_dir/eco_read_back_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    error "ECO read-back: the rule check wrote no report $drc_report"
}
set report [open $drc_report]
set text [read $report]
close $report
set total [regexp -all -line {^\s*violation type} $text]
set sources [regexp -all -inline -line {^\s*srcs:.*$} $text]
if {[llength $sources] != $total} {
    error "ECO read-back: $drc_report has violations without sources"
}
set involved 0
foreach line $sources {
    foreach source [lrange $line 1 end] {
        if {[string range $source 0 3] eq "net:" && [string range $source 4 end] in $eco_nets} {
            incr involved
            break
        }
    }
}
puts "ECO read-back: $total rule violations, $involved of them on routed nets"
if {$involved > 0} {
    incr failures
}

if {$failures > 0} {
    error "ECO read-back: $failures failures in $def_file"
}
if {$odb_file ne ""} {
    write_db $odb_file
}
