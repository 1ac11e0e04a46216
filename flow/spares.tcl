# Spare cells for metal-only fixes, in clusters over the standard-cell area

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Sample points along the rows
# One point every few microns on every fourth row stands for the area that a
# fix may need a spare in. Rows are cut around the macros, so the points
# never fall inside one, and every piece of a sampled row counts.
set points {}
set core_bottom [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {round(([$box yMin] - $core_bottom) / double([$box dy])) % $spares(row_step) != 0} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    for {set x [expr {$x0 + $spares(point_step) / 2.0}]} {$x < $x1} {set x [expr {$x + $spares(point_step)}]} {
        lappend points [list $x $y]
    }
}
if {[llength $points] == 0} {
    error "spares: no rows to place spares in"
}

proc nearest_point {x y} {
    global points
    set best ""
    set best_distance Inf
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Each sample point's nearest and second-nearest centre, with distances
proc nearest_centres {centres} {
    global points
    set result {}
    foreach point $points {
        lassign $point px py
        set first -1
        set first_distance Inf
        set second_distance Inf
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($px - $cx) + abs($py - $cy)}]
            if {$distance < $first_distance} {
                set second_distance $first_distance
                set first $index
                set first_distance $distance
            } elseif {$distance < $second_distance} {
                set second_distance $distance
            }
            incr index
        }
        lappend result [list $first $first_distance $second_distance]
    }
    return $result
}

proc farthest_point {centres} {
    global points
    set worst ""
    set worst_distance -1
    foreach point $points nearest [nearest_centres $centres] {
        set distance [lindex $nearest 1]
        if {$distance > $worst_distance} {
            set worst $point
            set worst_distance $distance
        }
    }
    return [list $worst $worst_distance]
}

# Cluster centres
# On a checkerboard lattice of pitch p, no point lies further than p from a
# centre in Manhattan distance. Centres that fall on a macro move to the
# nearest row, and those that land on another centre are dropped. Where the
# lattice still leaves a point beyond the placement reach, a centre is added
# at the farthest point until none is left.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pitch $spares(lattice_pitch)
set centres {}
for {set j 0} {$core_y0 + $j * $pitch < $core_y1 + $pitch} {incr j} {
    for {set i 0} {$core_x0 + $i * $pitch < $core_x1 + $pitch} {incr i} {
        if {($i + $j) % 2 != 0} {
            continue
        }
        set x [expr {min($core_x1, $core_x0 + $i * $pitch)}]
        set y [expr {min($core_y1, $core_y0 + $j * $pitch)}]
        set centre [nearest_point $x $y]
        set taken 0
        foreach other $centres {
            if {abs([lindex $other 0] - [lindex $centre 0]) + abs([lindex $other 1] - [lindex $centre 1]) < $pitch / 2.0} {
                set taken 1
            }
        }
        if {!$taken} {
            lappend centres $centre
        }
    }
}
while 1 {
    lassign [farthest_point $centres] point distance
    if {$distance <= $spares(placement_reach)} {
        break
    }
    lappend centres $point
}

# A centre whose points all lie within reach of another centre is dropped,
# first come first, until every centre is needed.
set pruned 1
while {$pruned} {
    set pruned 0
    set needed [lrepeat [llength $centres] 0]
    foreach nearest [nearest_centres $centres] {
        lassign $nearest first first_distance second_distance
        if {$second_distance > $spares(placement_reach)} {
            lset needed $first 1
        }
    }
    set index [lsearch -exact $needed 0]
    if {$index >= 0} {
        set centres [lreplace $centres $index $index]
        set pruned 1
    }
}
set distance [lindex [farthest_point $centres] 1]
puts "spares: [llength $centres] clusters, no row point further than [format %.1f $distance] um from a cluster centre"

# Cells of each cluster
# Every input is tied: active-low sets and resets high, the rest low, the
# clock too, so that a spare flop draws no clock power. Outputs stay open.
# Gates and ties are kept from repair, the flops are left free, since the
# clock tree builder stops on a flop that is kept.
proc connect_ties {inst high low} {
    global spares
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in $spares(high_pins)} {
            $iterm connect $high
        } else {
            $iterm connect $low
        }
    }
}

set cluster 0
foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_c%02d" $cluster]
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]

    set high [odb::dbNet_create $block ${prefix}_hi]
    set low [odb::dbNet_create $block ${prefix}_lo]
    foreach {tie master net pin} [list tiehi $spares(tie_high) $high H tielo $spares(tie_low) $low L] {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$tie]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm $pin] connect $net
        $inst setDoNotTouch 1
    }

    foreach {function master count} $spares(cells) {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$k]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            connect_ties $inst $high $low
            if {$function ni $spares(free_functions)} {
                $inst setDoNotTouch 1
            }
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr cluster
}
global_connect
