# Typical-only SRAM views carry their 10% derate in the flow's constraints

# Every macro of the netlist, found by its LEF class whatever its master, must
# be timed at 1.10 times its view's late delay. The arrival at one output of
# each macro is read with the constraints as the flow reads them, and again
# with the macros' own derate set to 1.0 and to 2.0. The last two give the
# view's arc apart from the clock's arrival. DERATE_NETLIST names the
# netlist (the synthesized one by default) and DERATE_CLOCKS a stand-in for
# constraints/clocks.sdc.
source flow/settings.tcl

set status [catch {
    set netlist_file [setting DERATE_NETLIST $netlist]
    set clocks_file [setting DERATE_CLOCKS constraints/clocks.sdc]
    foreach file [list $netlist_file $clocks_file] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    set sdc_files [lmap file $sdc_files {expr {$file eq "constraints/clocks.sdc" ? $clocks_file : $file}}]

    # Views and constraints at the slow corner
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach file [corner_libraries SS] {
        read_liberty $file
    }
    read_verilog $netlist_file
    link_design $design
    read_constraints

    # Macros by LEF class, each with one data output
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set output ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" && $output eq ""} {
                set output [$mterm getName]
            }
        }
        if {$output eq ""} {
            error "macro [$inst getName] ([$master getName]) has no output in its LEF"
        }
        set name [get_full_name [sta::find_instance [$inst getName]]]
        lappend macros [list $name [$master getName] $name/$output]
    }
    if {[llength $macros] == 0} {
        error "no macro of LEF class BLOCK in $netlist_file"
    }

    # The arrival at the output on the worst late path through it
    proc late_arrival {output} {
        set ends [find_timing_paths -through [get_pins $output] -path_delay max -group_path_count 1]
        if {[llength $ends]} {
            foreach point [get_property [lindex $ends 0] points] {
                if {[get_full_name [get_property $point pin]] eq $output} {
                    return [get_property $point arrival]
                }
            }
        }
        error "no timed path through $output"
    }
    set derated [lmap macro $macros {late_arrival [lindex $macro 2]}]

    set cells [get_lib_cells [lsort -unique [lmap macro $macros {
        get_full_name [get_property [get_cells [lindex $macro 0]] liberty_cell]
    }]]]
    set_timing_derate -late -cell_delay 1.0 $cells
    set plain [lmap macro $macros {late_arrival [lindex $macro 2]}]
    set_timing_derate -late -cell_delay 2.0 $cells
    set doubled [lmap macro $macros {late_arrival [lindex $macro 2]}]

    set failures 0
    set counts [dict create]
    foreach macro $macros late $derated once $plain twice $doubled {
        lassign $macro name master
        set view [expr {$twice - $once}]
        if {$view <= 0} {
            error "$name has no delay from clock to output"
        }
        set ratio [expr {1.0 + ($late - $once) / $view}]
        if {abs($ratio - 1.10) > 0.002} {
            puts [format "FAIL memory derate: %s (%s) is timed at %.3f of its view, not 1.10" $name $master $ratio]
            incr failures
        } else {
            dict incr counts $master
        }
    }
    dict for {master count} $counts {
        puts "PASS memory derate: $count $master at 1.10 of the view"
    }
    if {$failures} {
        error "$failures of [llength $macros] macros without the derate"
    }
} message]

if {$status} {
    puts "FAIL memory derate: $message"
    exit 1
}
puts "PASS memory derate"
