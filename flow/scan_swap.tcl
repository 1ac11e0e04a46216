# Scan flops: each mapped DFFHQN/DFFLQN becomes the SDFH/SDFL of the same drive and Vt

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc is_flop {inst} {
    return [regexp {^(DFF[HL]QN|SDF[HL])x[0-9]} [[$inst getMaster] getName]]
}

proc excluded_by_name {name} {
    foreach pattern $::scan(exclude) {
        if {[regexp -- $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Second stages of the synchronizers
# A second stage takes its D from a first stage, directly or through one
# inverter or buffer, whatever its own name.
proc flop_loads {net {depth 1}} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads $inst
        } elseif {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne ""} {
                    lappend loads {*}[flop_loads [$output getNet] 0]
                }
            }
        }
    }
    return $loads
}

set second_stages [dict create]
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [regexp -- {[./]meta[^./]*$} [$inst getName]]} {
        set output [[$inst findITerm QN] getNet]
        if {$output ne ""} {
            foreach load [flop_loads $output] {
                dict set second_stages [$load getName] 1
            }
        }
    }
}

# Swap
# Both kinds give QN as the inverse of the captured bit, so the swap keeps the
# function. In shift QN is the inverse of SI, so every chain inverts. SI stays
# open until the chains are stitched after the first global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    if {[excluded_by_name $name] || [dict exists $second_stages $name]} {
        lappend kept $name
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "no scan flop for [[$inst getMaster] getName] ($name)"
    }
    # The scan flop has two more pins, which the database's own master swap
    # refuses, so the flop is built anew under its old name
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept out of the chains"
set listing [open $::layout_dir/scan_kept.txt w]
puts $listing [join [lsort -dictionary $kept] \n]
close $listing

# Clock gates
# Synthesis ties the test enable of the gates that it adds low. In shift every
# gate must pass the clock, so each test enable goes to scan_en, as the RTL's
# own gates have it.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    if {$tie eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    # The tie cell goes once nothing else reads it
    if {$tie ne "" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}
puts "scan: $opened clock gates take scan_en as their test enable"
