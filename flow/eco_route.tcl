# Metal-only ECO route: the listed nets are routed, every other wire and via stays as it is
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Inputs
# ECO_DEF is a full DEF, every cell placed and every net connected, in which
# the nets listed in ECO_NETS have no wiring. ECO_BASE_DEF, if given, is the
# released DEF: a listed net that only gains instance pins then keeps its
# released wiring on every layer, and only branches to its new pins are
# routed. One that only loses instance pins keeps its released wiring less
# the stubs that led to the lost pins.
set input_def [file normalize [required ECO_DEF]]
set base_def [setting ECO_BASE_DEF ""]
set net_file [file normalize [required ECO_NETS]]
set output_def [file normalize [required ECO_OUTPUT]]
set bottom_layer [setting ECO_BOTTOM_LAYER M1]
set top_layer [setting ECO_TOP_LAYER M4]
set threads [setting ECO_THREADS 4]
set work_dir [file normalize [setting ECO_WORK [file rootname $output_def]_work]]
set repository [file dirname [file dirname [file normalize [info script]]]]
if {$top_layer ni {M1 M2 M3 M4 M5} || $bottom_layer ni {M1 M2 M3 M4 M5}} {
    error "ECO route: layers $bottom_layer to $top_layer, where M1 to M5 are allowed"
}
set eco_nets [read_net_list $net_file]
file mkdir $work_dir
set started [clock milliseconds]

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Nets that only gain or only lose pins
# Their released wiring goes into a copy of the DEF. Each list gives the nets
# with their released pins, or with their lost pins.
proc read_pin_lists {path} {
    set pins {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set listed {}
        foreach {instance terminal} [lrange $words 1 end] {
            lappend listed "[string map {\\ {}} $instance] $terminal"
        }
        dict set pins [lindex $words 0] $listed
    }
    close $stream
    return $pins
}

set session_def $input_def
set branch_pins {}
set lost_pins {}
if {$base_def ne ""} {
    set session_def $work_dir/eco_input.def
    set branch_file $work_dir/eco_branch_nets.txt
    set pruned_file $work_dir/eco_pruned_nets.txt
    exec python3 $repository/scripts/eco_splice.py restore --input $input_def --base [file normalize $base_def] \
        --nets $net_file --output $session_def --branches $branch_file --pruned $pruned_file >@ stdout 2>@ stderr
    set branch_pins [read_pin_lists $branch_file]
    set lost_pins [read_pin_lists $pruned_file]
}
set branch_nets [dict keys $branch_pins]
set pruned_nets [dict keys $lost_pins]

# Scratch session on the full DEF
set_thread_count $threads
read_technology
read_def $session_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name in $input_def"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "ECO route: $name is a supply or special net"
    }
    if {$name in $branch_nets || $name in $pruned_nets} {
        if {[$net getWire] eq "NULL"} {
            error "ECO route: $name has no released wiring in $session_def"
        }
        continue
    }
    if {[$net getWire] ne "NULL"} {
        puts "ECO route: $name had wiring, which is dropped"
        odb::dbWire_destroy [$net getWire]
    }
}

# Pruned nets
# The released wiring is cut into its segments, vias and patches, each a
# piece, and the dead ends that the lost pins leave are taken off. The rest
# is written back one piece a path, which draws the same shapes.
# The net is then held like the others, since it needs no route. Only nets
# with wiring above the top routing layer are pruned: a net within the
# routing layers costs no further mask when routed whole, and its kept
# wiring would crowd the spare cells, where the new nets run.
set pruned_items {}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach name $pruned_nets {
    set net [$block findNet $name]
    if {[top_level [wiring_items $net]] <= $top_level} {
        odb::dbWire_destroy [$net getWire]
        dict unset lost_pins $name
        continue
    }
    set before [llength [drawn_shapes $net]]
    set removed [expr {[$net getNonDefaultRule] eq "NULL" ? [prune_wiring $net] : -1}]
    if {$removed < 0} {
        puts "ECO route: the released wiring of $name can't be pruned, and the net is routed whole"
        odb::dbWire_destroy [$net getWire]
        dict unset lost_pins $name
        continue
    }
    dict set pruned_items $name [wiring_items $net]
    puts "ECO route: $name keeps [llength [drawn_shapes $net]] of $before shapes of its released wiring"
}
set pruned_nets [dict keys $lost_pins]

# Shapes that follow a non-default rule (the clock trunks), read while the
# held nets still have their regular wiring
set ruled {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $eco_nets} {
        lappend ruled {*}[ruled_shapes $net]
    }
}

# Held nets
# The router moves regular wires of other nets to make way, and it stalls on
# FIXED wires above its top layer. Each held net is therefore made special
# here, with every shape of its wiring as a special wire: the shape iterator
# gives the drawn rectangles, with the end extensions, widths and patches of
# the regular wiring already applied, so the router sees the same metal and
# leaves it alone.
proc hold_wiring {net} {
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special_wire $via \
                [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getName] in $eco_nets && [$net getName] ni $pruned_nets)} {
        continue
    }
    incr held_shapes [hold_wiring $net]
    $net setSpecial
    incr held_nets
}
puts "ECO route: [llength $eco_nets] nets to route, $held_nets held as special nets with $held_shapes shapes ([elapsed])"

# Spacing from the clock trunks
# The router keeps the wider spacing of a non-default rule only for a net that
# carries the rule, never for special wires. A routed net whose pins lie
# within rule_reach of a ruled shape therefore carries a rule of its own in
# this session, with the layers' widths and the widest spacing that the held
# rules ask. Its widths are the layers' own, so the splice drops the rule and
# its TAPER marks and the wiring is drawn the same. The rule costs vias and
# wire, which is why the other nets go without it.
set spacing_rule_name eco_route_spacing
set rule_reach [expr {10 * $dbu}]
set widest {}
foreach ruled_shape $ruled {
    set layer [lindex $ruled_shape 0]
    if {![dict exists $widest $layer] || [lindex $ruled_shape 5] > [dict get $widest $layer]} {
        dict set widest $layer [lindex $ruled_shape 5]
    }
}
set spaced_nets {}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
        continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] == 0} {
        continue
    }
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $rule_reach}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $rule_reach}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $rule_reach}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $rule_reach}]
    foreach ruled_shape $ruled {
        lassign $ruled_shape - sx0 sy0 sx1 sy1
        if {$sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} {
            lappend spaced_nets $name
            break
        }
    }
}
if {[llength $spaced_nets] > 0} {
    set spacing_rule [odb::dbTechNonDefaultRule_create $block $spacing_rule_name]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [odb::dbTechLayerRule_create $spacing_rule $layer]
        $layer_rule setWidth [$layer getWidth]
        set spacing [$layer getSpacing]
        if {[dict exists $widest [$layer getName]]} {
            set spacing [expr {max($spacing, [dict get $widest [$layer getName]])}]
        }
        $layer_rule setSpacing $spacing
    }
    foreach name $spaced_nets {
        [$block findNet $name] setNonDefaultRule $spacing_rule
    }
}
puts "ECO route: [llength $spaced_nets] nets near [llength $ruled] ruled shapes routed with the rules' spacing"

proc instance_count {} {
    llength [[ord::get_db_block] getInsts]
}
proc special_box_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        foreach special_wire [$net getSWires] {
            incr count [llength [$special_wire getWires]]
        }
    }
    return $count
}

# Branch nets
# Their released wiring is held, and its straight M2 to M4 stretches are
# kept as places to branch from.
set terminal_layers {}
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer {M2 M3 M4} {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
        lappend terminal_layers $layer
    }
}
set terminal_reach [expr {$dbu * 3 / 10}]
set released_shapes {}
set released_items {}
set branch_candidates {}
foreach name $branch_nets {
    set net [$block findNet $name]
    dict set released_shapes $name [drawn_shapes $net]

    # Straight stretches of the released wiring on the terminal layers
    set candidates {}
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $terminal_layers} {
            continue
        }
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        if {max($width, $height) >= 4 * min($width, $height)} {
            lappend candidates [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {[llength $candidates] == 0} {
        error "ECO route: $name has no straight wire on [join $terminal_layers {, }] to branch from"
    }
    dict set branch_candidates $name $candidates
    dict set released_items $name [wiring_items $net]
    incr held_shapes [hold_wiring $net]
    $net setSpecial
}
set whole_nets {}
foreach name $eco_nets {
    if {$name ni $branch_nets} {
        lappend whole_nets $name
    }
}

# One route of the nets that are not special, which may add wires and vias only
proc route_pass {pass} {
    global work_dir bottom_layer top_layer
    set instances_before [instance_count]
    set boxes_before [special_box_count]
    global_route -congestion_report_file $work_dir/eco_route_${pass}_congestion.rpt
    set drc_report $work_dir/eco_route_${pass}_drc.rpt
    file delete $drc_report
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
    puts "ECO route: $pass routed ([elapsed])"
    count_violations $drc_report
    if {[instance_count] != $instances_before} {
        error "ECO route: the router changed the instance count from $instances_before to [instance_count]"
    }
    if {[special_box_count] != $boxes_before} {
        error "ECO route: the held wiring changed from $boxes_before to [special_box_count] shapes"
    }
}

proc check_routed {names} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted] > 0} {
        error "ECO route: not routed: $unrouted"
    }
}

proc write_list {path names} {
    set stream [open $path w]
    puts $stream "# Generated by flow/eco_route.tcl"
    puts $stream [join $names \n]
    close $stream
}

# Route of whole nets
# The branch nets are held with their released pins in this route, so that
# the other nets are routed as if there were no branches.
set released_boxes {}
set released_names {}
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
if {[llength $whole_nets] > [llength $pruned_nets]} {
    route_pass whole
}
foreach name $pruned_nets {
    set net [$block findNet $name]
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    write_items $net [dict get $pruned_items $name]
}
check_routed $whole_nets
set routed_shapes {}
foreach name $whole_nets {
    dict set routed_shapes $name [drawn_shapes [$block findNet $name]]
}
set routed_def $work_dir/eco_routed.def
write_def $routed_def
set whole_file $work_dir/eco_whole_nets.txt
write_list $whole_file $whole_nets

# Route of the branches
# Every other listed net is now held too. A branch net keeps its released
# wiring as special wires of its own and is routed from each new pin to a
# temporary port on that wiring, the nearest stretch of a straight M2 to M4
# wire. Its released pins are taken off the net for this route, so that the
# router sees a net of the new pins and the ports only, and are put back
# before the DEF is written.
if {[llength $branch_nets] > 0} {
    foreach name $whole_nets {
        set net [$block findNet $name]
        hold_wiring $net
        $net setSpecial
    }
    set branch_ports {}
    set released_pins {}
    foreach name $branch_nets {
        set net [$block findNet $name]
        $net clearSpecial
        set old_pins [dict get $branch_pins $name]
        set new_pins {}
        foreach iterm [$net getITerms] {
            set key "[string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
            if {$key in $old_pins} {
                dict lappend released_pins $name $iterm
            } else {
                lappend new_pins $iterm
            }
        }
        if {[llength $new_pins] == 0 || [llength [dict get $released_pins $name]] != [llength $old_pins]} {
            error "ECO route: the pins of $name in $session_def do not match its released pins"
        }
        foreach iterm [dict get $released_pins $name] {
            set pin [$iterm getBBox]
            dict lappend released_boxes $name [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            dict lappend released_names $name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            $iterm disconnect
        }
        set boxes {}
        foreach iterm $new_pins {
            set pin [$iterm getBBox]
            set box [terminal_box [dict get $branch_candidates $name] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
                [expr {([$pin yMin] + [$pin yMax]) / 2}] $terminal_reach]
            if {$box ni $boxes} {
                lappend boxes $box
            }
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set port [odb::dbBTerm_create $net eco_branch_[llength $branch_ports]]
            $port setIoType INOUT
            $port setSigType SIGNAL
            set port_pin [odb::dbBPin_create $port]
            odb::dbBox_create $port_pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
            $port_pin setPlacementStatus PLACED
            lappend branch_ports $port
        }
    }
    puts "ECO route: [llength $branch_nets] nets that only gain pins keep their released wiring,\
        [llength $branch_ports] branches to route ([elapsed])"
    route_pass branches

    foreach port $branch_ports {
        odb::dbBTerm_destroy $port
    }
    set trimmed 0
    foreach name $branch_nets {
        set net [$block findNet $name]
        foreach iterm [dict get $released_pins $name] {
            $iterm connect $net
        }
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        incr trimmed [trim_branch $net [dict get $released_items $name]]
        dict set routed_shapes $name [lsort [concat [drawn_shapes $net] [dict get $released_shapes $name]]]
    }
    puts "ECO route: $trimmed branch segments cut where they ran along the released wiring"
    check_routed $branch_nets

    # The router's own patches can be odd in width, which DEF can't give as
    # special wiring. The other listed nets are taken from the first DEF, so
    # their held copies go.
    foreach name $whole_nets {
        foreach special_wire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $special_wire
        }
    }
    set branch_def $work_dir/eco_branches.def
    write_def $branch_def
    set branch_list $work_dir/eco_branch_list.txt
    write_list $branch_list $branch_nets
}

# Shapes of the new wiring, which the read-back compares with its own
set shapes_file [open $work_dir/eco_routed_shapes.txt w]
puts $shapes_file "# Generated by flow/eco_route.tcl: drawn shapes of the routed nets"
foreach name $eco_nets {
    puts $shapes_file [join [dict get $routed_shapes $name] \n]
}
close $shapes_file

# Splice the new wiring into the full DEF, the branches last
set splice [list python3 $repository/scripts/eco_splice.py splice --drop-rule $spacing_rule_name]
set whole_def $session_def
if {[llength $whole_nets] > 0} {
    set whole_def [expr {[llength $branch_nets] > 0 ? "$work_dir/eco_whole.def" : $output_def}]
    exec {*}$splice --input $session_def --routed $routed_def --nets $whole_file --output $whole_def \
        >@ stdout 2>@ stderr
}
if {[llength $branch_nets] > 0} {
    exec {*}$splice --input $whole_def --routed $branch_def --nets $branch_list --output $output_def \
        --branch-nets $branch_file >@ stdout 2>@ stderr
}
exec python3 $repository/scripts/eco_splice.py compare --before $input_def --after $output_def \
    --nets $net_file >@ stdout 2>@ stderr
puts "ECO route: wrote $output_def ([elapsed])"

# Read back in a fresh session of the same program, since a session holds
# one design
set ::env(ECO_WORK) $work_dir
set ::env(ECO_THREADS) $threads
exec [info nameofexecutable] -no_splash -exit [file join $repository flow eco_read_back.tcl] >@ stdout 2>@ stderr
puts "ECO route: done ([elapsed])"
