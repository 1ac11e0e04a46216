# Scan chains, stitched by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock domains
# A flop's clock is traced back through buffers, inverters and clock gates
# to the cell or port that makes it, which is the domain's name.
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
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
    if {$source eq ""} {
        foreach bterm [$net getBTerms] {
            set source [$bterm getName]
        }
    }
    set clock_sources($net) $source
    return $source
}

set domains [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || $clock eq ""} {
        error "scan flop [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    dict lappend domains "[clock_source $clock] $edge" [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chains for each domain, in proportion to its flops, at least one each
# Every chain stays in one clock domain, so no chain needs a lockup latch.
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
if {[dict size $domains] > $scan(chains)} {
    error "[dict size $domains] clock domains for $scan(chains) chains"
}
set shares [dict create]
set given 0
dict for {domain flops} $domains {
    set share [expr {max(1, int(floor(double($scan(chains)) * [llength $flops] / $total)))}]
    dict set shares $domain $share
    incr given $share
}
while {$given < $scan(chains)} {
    set best ""
    dict for {domain flops} $domains {
        set load [expr {double([llength $flops]) / ([dict get $shares $domain] + 1)}]
        if {$best eq "" || $load > $best_load} {
            set best $domain
            set best_load $load
        }
    }
    dict incr shares $best
    incr given
}

# Order within chains
# A domain's flops are cut into strips of equal count from west to east, and
# a chain runs through its strip in 10 um bands from south to north, east and
# west in turn.
proc strip_order {flops band} {
    set ordered {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend ordered [list $row $key $inst]
    }
    return [lmap entry [lsort -index 1 -real [lsort -index 0 -integer $ordered]] {lindex $entry 2}]
}

set chains {}
dict for {domain flops} $domains {
    set count [dict get $shares $domain]
    set flops [lsort -index 1 -real $flops]
    set size [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $size / $count}]
        set last [expr {($i + 1) * $size / $count - 1}]
        lappend chains [list $domain [strip_order [lrange $flops $first $last] $scan(band_height)]]
    }
}

# Stitching
# Each chain starts at scan_in[i] and ends at scan_out[i]. The RTL ties the
# scan outputs low, so their tie cells go once the ports are taken over.
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set listing [open $layout_dir/scan_chains.txt w]
puts $listing "# chain domain length first last, then the flops in shift order; written by flow/scan_stitch.tcl"
set index 0
foreach chain $chains {
    lassign $chain domain flops
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "no scan port for chain $index"
    }

    set net [$input_port getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input_port connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set tied [$output_port getNet]
    $output_port disconnect
    $output_port connect $net
    if {$tied ne "NULL" && $tied ne "" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $listing "chain $index {$domain} [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    foreach inst $flops {
        puts $listing "  [$inst getName]"
    }
    incr index
}
close $listing
puts "scan: [llength $chains] chains over [dict size $domains] domains, longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]"
