# Scan chains again, in the order of the clock tree
# Flops on one leaf net share their clock edge, so a chain that runs through
# all the flops of one leaf before it moves on needs hold cells only where it
# changes leaves. Each chain keeps its flops, ports and domain, and its first
# and last flop, which placement has already joined to the ports' buffers;
# only the order between them changes. Leaves follow the chain's strip in
# bands, as the first stitch does.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc serpentine {items band} {
    set ordered {}
    foreach item $items {
        lassign $item payload x y
        set row [expr {int(floor($y / $band))}]
        lappend ordered [list $row [expr {$row % 2 == 0 ? $x : -$x}] $payload]
    }
    return [lmap entry [lsort -index 1 -real [lsort -index 0 -integer $ordered]] {lindex $entry 2}]
}

proc flop_place {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chains as the first stitch wrote them
set chains {}
set listing [open $layout_dir/scan_chains.txt]
foreach line [split [read $listing] \n] {
    if {[regexp {^chain (\d+) \{(.*)\} (\d+) } $line -> index domain length]} {
        lappend chains [list $index $domain {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan flop $name is gone"
        }
        lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
    }
}
close $listing

set leaves_crossed 0
set restitched {}
foreach chain $chains {
    lassign $chain index domain flops
    if {[llength $flops] < 3} {
        lappend restitched $chain
        continue
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups [dict create]
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaves {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach inst $members {
            lassign [flop_place $inst] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set count [llength $members]
        set placed [lmap inst $members {concat [list $inst] [flop_place $inst]}]
        lappend leaves [list [serpentine $placed $scan(band_height)] [expr {$x / $count}] [expr {$y / $count}]]
    }
    set order [concat [list $first] {*}[serpentine $leaves $scan(band_height)] [list $last]]
    incr leaves_crossed [expr {[dict size $groups] + 1}]

    # Stitch in the new order
    set net [[$first findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    lappend restitched [list $index $domain $order]
}

set listing [open $layout_dir/scan_chains.txt w]
puts $listing "# chain domain length first last, then the flops in shift order; written by flow/scan_restitch.tcl"
foreach chain $restitched {
    lassign $chain index domain order
    puts $listing "chain $index {$domain} [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
}
close $listing
puts "scan: [llength $restitched] chains put in clock-tree order, $leaves_crossed changes of leaf"
