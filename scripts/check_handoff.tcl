# Hand-off views against the finished layout's ports: abstract pins and timing models
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corners {slow typical fast}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

if {[catch {

    # Ports of the layout
    set directions {}
    set signals {}
    foreach line [split [string trim [read_text $handoff_dir/work/ports.txt]] \n] {
        lassign $line name direction type
        dict set directions $name $direction
        if {$type eq "signal"} {
            lappend signals $name
        }
    }
    set buses {}
    foreach name $signals {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
            dict set buses $bus 1
        }
    }
    if {[llength $signals] == 0} {
        error "no ports in $handoff_dir/work/ports.txt"
    }

    # Abstract pins
    set pins {}
    set pin ""
    foreach line [split [read_text $handoff_dir/kloten_ecc.lef] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set pins $pin ""
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
            dict set pins $pin [string tolower $direction]
            set pin ""
        }
    }
    dict for {name direction} $directions {
        if {![dict exists $pins $name]} {
            fail "abstract: no pin $name"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "abstract: $name is [dict get $pins $name], the layout's port is $direction"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $directions $name]} {
            fail "abstract: pin $name is no port of the layout"
        }
    }
    puts "abstract: [dict size $pins] pins"

    # What the constraints ask of each input
    # Clocks need clock arcs, inputs held by case analysis need none, and
    # inputs whose hold check is false need only setup.
    set constraints [regsub -all {\\\n\s*} [read_text $handoff_dir/kloten_ecc.sdc] " "]
    set clocks {}
    set constant {}
    set setup_only {}
    foreach line [split $constraints \n] {
        set ports [regexp -all -inline {get_ports \{([^\}]+)\}} $line]
        set ports [lmap {match name} $ports {set name}]
        if {[string match "create_clock *" $line]} {
            lappend clocks {*}$ports
        } elseif {[string match "set_case_analysis *" $line]} {
            lappend constant {*}$ports
        } elseif {[string match "set_false_path -hold *" $line] && [string match "*-from*" $line]} {
            lappend setup_only {*}$ports
        }
    }
    if {[llength $clocks] == 0} {
        error "no clocks in $handoff_dir/kloten_ecc.sdc"
    }

    # Timing models
    foreach corner $corners {
        set library kloten_ecc_$corner
        read_liberty $handoff_dir/$library.lib
        set cell [get_lib_cells -quiet $library/kloten_ecc]
        if {$cell eq ""} {
            fail "$corner: no cell kloten_ecc in $library"
            continue
        }

        set roles {}
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] {
            if {[catch {[$arc_set to] name} to]} {
                continue
            }
            dict lappend roles $to [$arc_set role]
            incr arcs
        }

        set ports 0
        foreach name $signals {
            set port [get_lib_pins -quiet $library/kloten_ecc/$name]
            if {$port eq ""} {
                fail "$corner: no port $name"
                continue
            }
            incr ports
            set direction [get_property $port direction]
            if {$direction ne [dict get $directions $name]} {
                fail "$corner: $name is $direction, the layout's port is [dict get $directions $name]"
            }
            set found [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
            if {$name in $clocks} {
                set needed {period width {max clock tree path} {min clock tree path}}
            } elseif {$name in $constant} {
                set needed {}
            } elseif {$name in $setup_only} {
                set needed {setup}
            } elseif {$direction eq "input"} {
                set needed {setup hold}
            } else {
                set needed {{Reg Clk to Q}}
            }
            foreach role $needed {
                if {$role ni $found} {
                    fail "$corner: $name has no $role arc"
                }
            }
        }
        foreach port [get_lib_pins -quiet $library/kloten_ecc/*] {
            set name [get_name $port]
            if {![dict exists $directions $name] && ![dict exists $buses $name]} {
                fail "$corner: port $name is no port of the layout"
            }
        }
        puts "$corner: $ports ports, $arcs arc sets"
    }

} message]} {
    fail "hand-off check could not run: $message"
}

if {$failures > 0} {
    puts "FAIL handoff: $failures faults"
    exit 1
}
puts "PASS handoff"
