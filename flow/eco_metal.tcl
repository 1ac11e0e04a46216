# Metal-only ECO on the released layout
# A logic fix is wired from the spare cells that the released layout already
# holds: their inputs are taken off the cluster's tie nets and joined to the
# logic, and loads are moved to their outputs. No cell is added, moved,
# resized or removed. The fix itself, written against the patched RTL, is the
# mapping script that ECO_MAPPING names. Every net whose pins change loses its
# wiring here and is routed again by flow/eco_route.tcl, with all other wires
# held.
source [file join [file dirname [info script]] settings.tcl]

set eco_dir [setting ECO_DIR build/eco/layout]
set eco_start [setting ECO_START $layout_dir/6_final.odb]
set eco_mapping [setting ECO_MAPPING ""]
if {$eco_mapping eq ""} {
    error "ECO_MAPPING names no mapping script"
}
file mkdir $eco_dir

# Connections only, so no timing is loaded here
read_db $eco_start
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Registers by their RTL name, the part of the instance name before '$'
set eco_registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0} {
        dict set eco_registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

# Unused spares by function, from their names spare_cNN_FUNCTION_K. A spare
# is unused while its output has no net.
set eco_spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> function]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend eco_spares $function $inst
    }
}

set eco_changed [dict create]
set eco_used {}
set eco_flops {}
set eco_count 0

proc eco_register {name} {
    global eco_registers
    if {![dict exists $eco_registers $name]} {
        error "ECO: no register $name"
    }
    return [dict get $eco_registers $name]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

proc eco_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc eco_inverts {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc eco_is_spare {inst} {
    return [string match spare_c* [$inst getName]]
}

proc eco_note {net} {
    dict set ::eco_changed [$net getName] 1
}

# Scan chains are stitched from the repeater trees behind the registers, so
# a scan input, or a repeater that leads only to scan inputs, is found on
# such a tree with the polarity that it reads.
proc eco_scan_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [eco_is_spare $inst]} {
            continue
        }
        if {[eco_is_repeater $inst]} {
            set next [[eco_output $inst] getNet]
            if {$next eq "NULL" || [eco_scan_only $next]} {
                continue
            }
        }
        return 0
    }
    return 1
}

proc eco_scan_taps {net value} {
    set taps {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[eco_is_spare $inst]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend taps [list $iterm $value]
        } elseif {[eco_is_repeater $inst]} {
            set next [[eco_output $inst] getNet]
            if {$next eq "NULL"} {
                continue
            }
            if {[eco_scan_only $next]} {
                lappend taps [list $iterm $value]
            } else {
                lappend taps {*}[eco_scan_taps $next [expr {[eco_inverts $inst] ? !$value : $value}]]
            }
        }
    }
    return $taps
}

# The nets of a repeater tree in breadth-first order, each with its polarity
# against the root (1 for the root's own), whether it is a leaf, one with no
# repeater behind it, and its depth below the root. Spares are not part of
# any tree.
proc eco_tree_nets {root} {
    set nets {}
    set queue [list [list $root 1 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net polarity depth
        set leaf 1
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && [eco_is_repeater $load] && ![eco_is_spare $load]} {
                set leaf 0
                set next [[eco_output $load] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {[eco_inverts $load] ? !$polarity : $polarity}] [expr {$depth + 1}]]
                }
            }
        }
        lappend nets [list $net $polarity $leaf $depth]
    }
    return $nets
}

# A net that carries a register's value in the given polarity: its QN for 0,
# else the first net of its repeater tree with that polarity, else a spare
# inverter. The answer is kept, so a value is taken from one net.
set eco_values [dict create]
proc eco_value {name value} {
    global eco_values
    if {[dict exists $eco_values $name,$value]} {
        return [dict get $eco_values $name,$value]
    }
    set inst [eco_register $name]
    set root [[$inst findITerm QN] getNet]
    set found ""
    foreach entry [eco_tree_nets $root] {
        lassign $entry net polarity
        if {$polarity != $value} {
            set found $net
            break
        }
    }
    if {$found eq ""} {
        set found [eco_gate inv $inst [list A $root]]
    }
    dict set eco_values $name,$value $found
    return $found
}

# A net of a register's repeater tree in the given polarity with a load
# nearest to an instance, so that a branch from there stays short: a long
# tree brings the register's value across the die already
proc eco_value_near {name value near} {
    set root [[[eco_register $name] findITerm QN] getNet]
    set loads {}
    set net_of [dict create]
    foreach entry [eco_tree_nets $root] {
        lassign $entry net polarity
        if {$polarity == $value} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
                dict set net_of [$iterm getInst] $net
            }
        }
    }
    lassign [eco_nearest $loads $near] load
    if {$load eq ""} {
        return [eco_value $name $value]
    }
    return [dict get $net_of $load]
}

# Every net of a register's repeater tree, QN first
proc eco_tree {name} {
    return [lmap entry [eco_tree_nets [[[eco_register $name] findITerm QN] getNet]] {lindex $entry 0}]
}

# Of a list of instances, the one nearest to another, with its distance in
# database units; an empty name for an empty list
proc eco_nearest {insts near} {
    lassign [eco_centre $near] x y
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [eco_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Spares that the mapping names in eco_avoid are never taken
set eco_avoid {}
proc eco_unused {function} {
    global eco_spares eco_avoid
    if {![dict exists $eco_spares $function]} {
        return {}
    }
    return [lmap inst [dict get $eco_spares $function] {expr {[$inst getName] in $eco_avoid ? [continue] : $inst}}]
}

# The nearest unused spare of a function to an instance
proc eco_take_spare {function near} {
    global eco_spares eco_used
    lassign [eco_nearest [eco_unused $function] $near] best distance
    if {$best eq ""} {
        error "ECO: no spare $function left"
    }
    dict set eco_spares $function [lsearch -all -inline -not -exact [dict get $eco_spares $function] $best]
    lappend eco_used [list [$best getName] [expr {double($distance) / $::dbu}] [$near getName]]
    return $best
}

# Of several functions, the one whose nearest unused spare is nearest
proc eco_nearest_function {functions near} {
    set best ""
    set best_distance 0
    foreach function $functions {
        lassign [eco_nearest [eco_unused $function] $near] inst distance
        if {$inst ne "" && ($best eq "" || $distance < $best_distance)} {
            set best $function
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no spare $functions left"
    }
    return $best
}

proc eco_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        eco_note $old
    }
    $iterm connect $net
    eco_note $net
}

# A spare gate on the given input nets, near an instance. Its output gets a
# new net, which is returned.
proc eco_gate {function near inputs} {
    global eco_count eco_fix
    set inst [eco_take_spare $function $near]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: [$inst getName] has no pin $pin"
        }
        eco_connect $iterm $net
    }
    incr eco_count
    set output [odb::dbNet_create $::block [format "eco_%s_%02d" $eco_fix $eco_count]]
    eco_connect [eco_output $inst] $output
    $inst setDoNotTouch 1
    return $output
}

# A spare scan flop clocked like a register, with D from the given net; it
# returns the QN net. SE and SI stay tied low, so it is off the chains. The
# spare keeps its name, and the register of the patched RTL that it stands
# for is listed for the equivalence check.
proc eco_flop {register d rtl_name} {
    set near [eco_register $register]
    set clock [[$near findITerm CLK] getNet]
    set net [eco_gate sdff $near [list D $d CLK $clock]]
    lappend ::eco_flops [list [lindex $::eco_used end 0] $rtl_name]
    return $net
}

# Logic between a register and its loads
# Every load of the register's QN moves to the new net, which has QN's
# polarity, and its repeater trees come along. The scan taps on those trees
# then go back to the register's own value, so that the chains still shift
# through the register alone. The raw values are taken before the move.
proc eco_insert {name net} {
    set inst [eco_register $name]
    set root [[$inst findITerm QN] getNet]
    set moved 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] || [eco_is_spare [$iterm getInst]] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        eco_connect $iterm $net
        incr moved
    }
    if {$moved == 0} {
        error "ECO: $name has no load to move"
    }
    foreach tap [eco_scan_taps $net 0] {
        lassign $tap iterm value
        eco_connect $iterm [expr {$value ? [eco_raw $name] : $root}]
    }
    return $moved
}

# The true value of a register whose loads are moved, from a spare inverter
# on its QN, made once
proc eco_raw {name} {
    global eco_values
    if {![dict exists $eco_values $name,raw]} {
        set inst [eco_register $name]
        dict set eco_values $name,raw [eco_gate inv $inst [list A [[$inst findITerm QN] getNet]]]
    }
    return [dict get $eco_values $name,raw]
}

# The net on a register's D pin is replaced by a new one
proc eco_d_net {name} {
    return [[[eco_register $name] findITerm D] getNet]
}

proc eco_set_d {name net} {
    eco_connect [[eco_register $name] findITerm D] $net
}

# A net of a repeater tree in the given polarity against the root, whose
# driver is nearest to an instance: a leaf by default, or any net at most
# max_depth levels below the root. A new load on a leaf slows only that leaf,
# where on the root it would slow the whole tree.
proc eco_tree_net {net near {polarity 1} {max_depth ""}} {
    set drivers {}
    foreach entry [eco_tree_nets $net] {
        lassign $entry net net_polarity leaf depth
        if {$net_polarity != $polarity || ($max_depth eq "" ? !$leaf : $depth > $max_depth)} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    lassign [eco_nearest $drivers $near] driver
    if {$driver eq ""} {
        error "ECO: no net of the tree fits"
    }
    return [[eco_output $driver] getNet]
}

# The fix
source $eco_mapping

# Changed nets lose their wiring
set changed [lsort [dict keys $eco_changed]]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set file [open $eco_dir/changed_nets.txt w]
puts $file [join $changed \n]
close $file
set file [open $eco_dir/spares_used.txt w]
puts $file "# spare distance_um near"
foreach entry $eco_used {
    puts $file [join $entry " "]
}
close $file
set file [open $eco_dir/registers.txt w]
puts $file "# spare register"
foreach entry $eco_flops {
    puts $file [join $entry " "]
}
close $file
puts "ECO: [llength $eco_used] spares used, [llength $eco_flops] of them registers, [llength $changed] nets to route"

write_db $eco_dir/7_edit.odb
write_def $eco_dir/7_edit.def
