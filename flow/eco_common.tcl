# Procedures of the ECO route and its read-back

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ECO route: $name is not set"
    }
    return $::env($name)
}

# Net names, one a line; # starts a comment
proc read_net_list {path} {
    set names {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        set name [string trim [regsub {#.*$} $line ""]]
        if {$name ne "" && $name ni $names} {
            lappend names $name
        }
    }
    close $stream
    if {[llength $names] == 0} {
        error "ECO route: no nets in $path"
    }
    return $names
}

proc read_technology {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Routing-layer boxes of a via placed at x y, each as {layer x0 y0 x1 y1}
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

# Shapes of a net's wiring that follow its non-default rule, each as
# {layer x0 y0 x1 y1 spacing}. The wire decoder tells which paths carry the
# rule; TAPER paths at the pins carry none and keep the layer's own spacing.
proc ruled_shapes {net} {
    set widths {}
    set spacings {}
    foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
        set layer [[$layer_rule getLayer] getName]
        dict set widths $layer [$layer_rule getWidth]
        dict set spacings $layer [$layer_rule getSpacing]
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set ruled 0
    set last {}
    set new_paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $new_paths} {
            set ruled 0
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$ruled && $last ne "" && [dict exists $widths $layer]} {
                set half [expr {[dict get $widths $layer] / 2}]
                lassign $last x0 y0
                lassign $point x1 y1
                lappend shapes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [dict get $spacings $layer]]
            }
            set last $point
        } elseif {$ruled && $last ne ""
                  && ($opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA)} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach shape [via_shapes $via {*}$last] {
                set layer [lindex $shape 0]
                if {[dict exists $spacings $layer]} {
                    lappend shapes [concat $shape [dict get $spacings $layer]]
                }
            }
        }
    }
    return $shapes
}

# Drawn shapes of a net's regular wiring, one line each, sorted
proc drawn_shapes {net} {
    set lines {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lines
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set kind [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend lines "[$net getName] $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    return [lsort $lines]
}

# The released wiring of a branch net still lands on its released pins,
# which belong to no net while it is routed. The router reports shorts and
# spacing faults between them and the net, and too small an area where only a
# via's enclosure remains. These are left out of the count. The read-back
# checks the same places with the pins connected again.
proc released_pin_fault {type sources box} {
    global released_boxes released_names dbu
    set nets [lsearch -all -inline -glob $sources net:*]
    set terms [lsearch -all -inline -glob $sources iterm:*]
    if {[llength $nets] != 1 || [llength $nets] + [llength $terms] != [llength $sources]} {
        return 0
    }
    set name [string range [lindex $nets 0] 4 end]
    if {![dict exists $released_boxes $name]} {
        return 0
    }
    if {[llength $terms] > 0} {
        foreach term $terms {
            if {[string map {\\ {}} [string range $term 6 end]] ni [dict get $released_names $name]} {
                return 0
            }
        }
        return 1
    }
    if {$type eq "Min Area"} {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        foreach pin [dict get $released_boxes $name] {
            lassign $pin px0 py0 px1 py1
            if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
                return 1
            }
        }
    }
    return 0
}

proc count_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "ECO route: the router wrote no report $drc_report"
    }
    set report [open $drc_report]
    set text [read $report]
    close $report
    set violations 0
    set released_faults 0
    foreach match [regexp -all -inline -indices -line {^\s*violation type:.*$} $text] {
        set entry [string range $text [lindex $match 0] end]
        if {![regexp {^\s*violation type:\s*([^\n]*?)\s*\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} \
                $entry -> type sources x0 y0 x1 y1]} {
            error "ECO route: unparsed violation in $drc_report: [string range $entry 0 80]"
        }
        if {[released_pin_fault $type [regexp -all -inline {\S+} $sources] [list $x0 $y0 $x1 $y1]]} {
            incr released_faults
        } else {
            incr violations
        }
    }
    puts "ECO route: $violations router violations, and $released_faults at released pins of branch nets"
    if {$violations > 0} {
        error "ECO route: $violations violations left, listed in $drc_report"
    }
}

# Pieces of a net's wiring
# Segments, vias and patches as the wire decoder gives them, each drawn and
# written back one a path, for the nets that are pruned or get a branch.
proc wiring_items {net} {
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [[$decoder getLayer] getName]
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
                lappend items [list segment $layer $last $point]
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend items [list via $layer [$decoder getTechVia] {*}[lrange $last 0 1]]
            set last [lrange $last 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend items [list rect $layer [lrange $last 0 1] [$decoder getRect]]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_VWIRE]} {
            return {}
        }
    }
    return $items
}

proc item_shapes {item} {
    set tech [ord::get_db_tech]
    switch [lindex $item 0] {
        segment {
            lassign $item - layer start end
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            lassign $start x0 y0
            lassign $end x1 y1
            set ext0 [expr {[llength $start] > 2 ? [lindex $start 2] : $half}]
            set ext1 [expr {[llength $end] > 2 ? [lindex $end 2] : $half}]
            if {$x0 > $x1 || $y0 > $y1} {
                lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
            }
            if {$y0 == $y1} {
                return [list [list $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]]
            }
            return [list [list $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]]
        }
        via {
            lassign $item - layer via x y
            return [via_shapes $via $x $y]
        }
        rect {
            lassign $item - layer point rect
            lassign $point x y
            lassign $rect dx0 dy0 dx1 dy1
            return [list [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
        }
    }
}

proc write_items {net items} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        set layer [$tech findLayer [lindex $item 1]]
        $encoder newPath $layer ROUTED
        switch [lindex $item 0] {
            segment {
                foreach point [lrange $item 2 3] {
                    $encoder addPoint {*}$point
                }
            }
            via {
                $encoder addPoint {*}[lrange $item 3 4]
                $encoder addTechVia [lindex $item 2]
            }
            rect {
                $encoder addPoint {*}[lindex $item 2]
                $encoder addRect {*}[lindex $item 3]
            }
        }
    }
    $encoder end
}

proc term_shapes {inst terminal} {
    set shapes {}
    set transform [$inst getTransform]
    foreach pin [[[$inst getMaster] findMTerm $terminal] getMPins] {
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
    return $shapes
}

proc shapes_touch {a b} {
    foreach shape_a $a {
        lassign $shape_a layer_a ax0 ay0 ax1 ay1
        foreach shape_b $b {
            lassign $shape_b layer_b bx0 by0 bx1 by1
            if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

# Pieces reached from the first pin through pieces that are not dropped
proc reached {neighbours dropped} {
    set seen [list 0]
    set queue [list 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue index]
        foreach next [dict get $neighbours $index] {
            if {$next ni $seen && $next ni $dropped} {
                lappend seen $next
                lappend queue $next
            }
        }
    }
    return $seen
}

# Points of an item, each {layer x y}: the ends of a segment, both layers of
# a via, the anchor of a patch
proc item_nodes {item} {
    switch [lindex $item 0] {
        segment {
            lassign $item - layer start end
            return [list [list $layer {*}[lrange $start 0 1]] [list $layer {*}[lrange $end 0 1]]]
        }
        via {
            lassign $item - layer via x y
            return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
        }
        rect {
            return [list [list [lindex $item 1] {*}[lindex $item 2]]]
        }
    }
}

proc on_segment {node item} {
    lassign $node layer x y
    lassign $item kind segment_layer start end
    if {$kind ne "segment" || $layer ne $segment_layer} {
        return 0
    }
    lassign $start x0 y0
    lassign $end x1 y1
    expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}
}

proc point_in {node shapes} {
    lassign $node layer x y
    foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$layer eq $shape_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The wiring is followed by its points, as the router drew it: a segment or
# via whose end meets nothing but itself, and no remaining pin, is a dead end
# and goes, until none is left. Patches go with the last item at their point.
# The remaining pins must then still be joined by metal.
proc prune_wiring {net} {
    set items [wiring_items $net]
    if {[llength $items] == 0} {
        return -1
    }
    set pin_shapes {}
    foreach iterm [$net getITerms] {
        lappend pin_shapes [term_shapes [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set all_pin_shapes [concat {*}$pin_shapes]

    # Items at each point
    set count [llength $items]
    set nodes {}
    set anchored {}
    for {set i 0} {$i < $count} {incr i} {
        foreach node [item_nodes [lindex $items $i]] {
            dict set nodes $node {}
        }
    }
    foreach node [dict keys $nodes] {
        set users {}
        for {set i 0} {$i < $count} {incr i} {
            set item [lindex $items $i]
            if {[lindex $item 0] ne "rect" && ($node in [item_nodes $item] || [on_segment $node $item])} {
                lappend users $i
            }
        }
        dict set nodes $node $users
        dict set anchored $node [point_in $node $all_pin_shapes]
    }

    set dropped {}
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            set item [lindex $items $i]
            if {$i in $dropped || [lindex $item 0] eq "rect"} {
                continue
            }
            foreach node [item_nodes $item] {
                set users [lmap user [dict get $nodes $node] {expr {$user in $dropped ? [continue] : $user}}]
                if {$users eq [list $i] && ![dict get $anchored $node]} {
                    lappend dropped $i
                    set changed 1
                    break
                }
            }
        }
    }
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        set item [lindex $items $i]
        if {$i in $dropped} {
            continue
        }
        if {[lindex $item 0] eq "rect"} {
            set node [lindex [item_nodes $item] 0]
            if {[llength [lmap user [dict get $nodes $node] {expr {$user in $dropped ? [continue] : $user}}]] == 0} {
                continue
            }
        }
        lappend kept $item
    }

    # Every remaining pin and every kept piece joined by metal
    set shapes [concat $pin_shapes [lmap item $kept {item_shapes $item}]]
    set total [llength $shapes]
    set neighbours {}
    for {set i 0} {$i < $total} {incr i} {
        dict set neighbours $i {}
    }
    for {set i 0} {$i < $total} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
            if {[shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    if {[llength [reached $neighbours {}]] != $total} {
        return -1
    }
    write_items $net $kept
    return [expr {$count - [llength $kept]}]
}

proc top_level {items} {
    set level 0
    foreach item $items {
        set layer [[ord::get_db_tech] findLayer [lindex $item 1]]
        if {[lindex $item 0] eq "via"} {
            set layer [[lindex $item 2] getTopLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

proc terminal_box {candidates x y reach} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate layer x0 y0 x1 y1
        set nx [expr {min(max($x, $x0), $x1)}]
        set ny [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            if {$x1 - $x0 >= $y1 - $y0} {
                set box [list $layer [expr {max($x0, $nx - $reach)}] $y0 [expr {min($x1, $nx + $reach)}] $y1]
            } else {
                set box [list $layer $x0 [expr {max($y0, $ny - $reach)}] $x1 [expr {min($y1, $ny + $reach)}]]
            }
            set best [list $distance $box]
        }
    }
    return [lindex $best 1]
}

# A branch that runs into its port along the released wire lies on that wire
# for a stretch, which the wiring check counts as an overlap. Such stretches
# are cut from the branch, which then ends where the released wire ends.
proc trim_branch {net released} {
    set items [wiring_items $net]
    if {[llength $items] == 0} {
        return 0
    }
    set trimmed 0
    set result {}
    foreach item $items {
        if {[lindex $item 0] ne "segment"} {
            lappend result $item
            continue
        }
        lassign $item - layer start end
        set axis [expr {[lindex $start 1] == [lindex $end 1] ? 0 : 1}]
        set fixed [lindex $start [expr {1 - $axis}]]
        set pieces [list [lsort -integer [list [lindex $start $axis] [lindex $end $axis]]]]
        foreach old $released {
            lassign $old kind old_layer old_start old_end
            if {$kind ne "segment" || $old_layer ne $layer
                    || [lindex $old_start [expr {1 - $axis}]] != $fixed || [lindex $old_end [expr {1 - $axis}]] != $fixed
                    || ([lindex $old_start 0] != [lindex $old_end 0] && [lindex $old_start 1] != [lindex $old_end 1])} {
                continue
            }
            lassign [lsort -integer [list [lindex $old_start $axis] [lindex $old_end $axis]]] c d
            if {$c == $d} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece a b
                if {$b <= $c || $a >= $d} {
                    lappend next $piece
                    continue
                }
                if {$a < $c} {
                    lappend next [list $a $c]
                }
                if {$b > $d} {
                    lappend next [list $d $b]
                }
            }
            set pieces $next
        }
        if {$pieces eq [list [lsort -integer [list [lindex $start $axis] [lindex $end $axis]]]]} {
            lappend result $item
            continue
        }
        incr trimmed
        foreach piece $pieces {
            lassign $piece a b
            if {$axis == 0} {
                lappend result [list segment $layer [list $a $fixed] [list $b $fixed]]
            } else {
                lappend result [list segment $layer [list $fixed $a] [list $fixed $b]]
            }
        }
    }
    if {$trimmed > 0} {
        write_items $net $result
    }
    return $trimmed
}
