# Hand-off views read back and held to the netlist, the floorplan and the block's own timing
source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir [setting HANDOFF_DIR build/handoff]
set check_script [file normalize [info script]]
set corners {slow typical fast}
set failures 0

# A model arc may differ from the block's own figure by this much, in ps.
# Output arcs are looked up between points of the load axis.
set arc_tolerance 2.0

# Sessions that take the block's timing side by side, one thread each
set session_jobs [setting HANDOFF_JOBS 4]

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc read_text {file} {
    if {![file exists $file]} {
        error "no file $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}

# Instances of a flat netlist, as a dict from name to master
proc netlist_instances {file} {
    if {![file exists $file]} {
        error "no file $file"
    }
    set instances {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]
            && $master ni {module macromodule primitive}} {
            dict set instances $name $master
        }
    }
    close $channel
    return $instances
}

proc plural {count noun} {
    return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Read-back of one mode's constraints
# This runs in a session of its own, started by the check below, with the
# slow cells and the handed-off netlist alone, as a top would read them.
# The timer also matches a bare bracket against an escaped name, so the
# names are held to the strict reading here: a bracket in an instance or
# net name must be escaped, and only a port or a cell's own pin may index
# a bus.
proc read_back {mode} {
    global handoff_dir design
    set file $handoff_dir/kloten_ecc_$mode.sdc
    set text [read_text $file]
    set_thread_count 1
    foreach library [corner_libraries SS] {
        read_liberty $library
    }
    read_verilog $handoff_dir/kloten_ecc.v
    link_design $design

    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set output [sta::redirect_string_end]
    if {$failed} {
        fail "$mode read-back: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|[Ww]arning|[Ee]rror).*$} $output]
    if {[llength $warnings] > 0} {
        fail "$mode read-back: [plural [llength $warnings] message] from read_sdc, the first [lindex $warnings 0]"
    }

    set names 0
    set unresolved {}
    set bare {}
    foreach {match command list} [regexp -all -inline {get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}} $text] {
        foreach name [regexp -all -inline {\S+} $list] {
            incr names
            if {[llength [get_$command -quiet $name]] == 0} {
                lappend unresolved $name
            }
            set instance $name
            if {$command eq "pins"} {
                set instance [string range $name 0 [string last / $name]-1]
            } elseif {$command eq "nets" && [llength [get_ports -quiet $name]] > 0} {
                continue
            } elseif {$command ni {cells nets}} {
                continue
            }
            if {[regexp {(^|[^\\])[][]} $instance]} {
                lappend bare $name
            }
        }
    }
    set unresolved [lsort -unique $unresolved]
    set bare [lsort -unique $bare]
    if {[llength $unresolved] > 0} {
        fail "$mode read-back: [llength $unresolved] of $names names find nothing on the netlist, such as [lrange $unresolved 0 2]"
    }
    if {[llength $bare] > 0} {
        fail "$mode read-back: [llength $bare] of $names names leave a bracket of an instance or net bare, such as [lrange $bare 0 2]"
    }
    if {$names == 0} {
        fail "$mode read-back: no object names in $file"
    }
    if {!$failed && [llength $warnings] + [llength $unresolved] + [llength $bare] == 0 && $names > 0} {
        puts "PASS $mode read-back: $names object names found on kloten_ecc.v at the slow corner, no warning"
    }
}

# The block's own timing of every port, for the models of one mode and corner
# This runs in a session of its own with that corner alone, as the model
# was written: the last stage's database, the handed-off SPEF and the
# model's constraints. An input's figure is the setup or hold that the pin
# needs, counted from the clock's edge at its clock pin, the worst over the
# input's endpoints. An output's figure is its arrival after that edge.
# Times are in ps, slews in ps and loads in fF.
proc block_figures {mode corner file} {
    global handoff_dir layout_dir sdc_files
    set process [dict get {slow SS typical TT fast FF} $corner]
    set sdc_files [list $handoff_dir/work/model_$mode.sdc]
    set_thread_count 1
    define_corners $corner
    foreach library [corner_libraries $process] {
        read_liberty $library
    }
    set ::clock_tree_built 1
    read_db $layout_dir/6_final.odb
    read_constraints
    set_wire_values
    if {[catch {read_spef $handoff_dir/kloten_ecc_$corner.spef} message]} {
        error "kloten_ecc_$corner.spef cannot be read: $message"
    }

    # Parasitics on every net that has a load, as the model session asks
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation]
        || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "parasitics partly missing in kloten_ecc_$corner.spef"
    }
    set loaded 0
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
        set terminal [$block findITerm $name]
        if {$terminal eq "NULL"} {
            incr loaded
        } elseif {[set net [$terminal getNet]] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr loaded
        }
    }
    if {$loaded > 0} {
        error "$loaded drivers with loads have no parasitics in kloten_ecc_$corner.spef"
    }

    set channel [open $file.part w]
    set edges {^ rise v fall}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_full_name $source]
            lappend clock_ports $port
            set clock_slew($port) [expr {[get_property $source slew_max] * 1.0}]
        }
    }
    set count 0

    # Inputs, by data edge, capturing clock and clock edge
    # A reset pin is bounded by set_max_delay -ignore_clock_latency, which
    # the model states as a setup against the clock with the tree's latency
    # counted in, so its figure is taken the same way and marked bound.
    foreach port [lsort -dictionary [lmap pin [all_inputs] {get_full_name $pin}]] {
        if {$port in $clock_ports} {
            continue
        }
        set data_slew [expr {[get_property [get_ports $port] slew_max] * 1.0}]
        foreach {check kind} {setup max hold min} {
            foreach edge {rise fall} {
                set worst {}
                foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $kind \
                                      -group_path_count 1000000 -endpoint_path_count 1] {
                    set endpoint [get_full_name [$path_end pin]]
                    set clock_edge [$path_end target_clk_edge]
                    if {$clock_edge eq "NULL"} {
                        puts $channel "unclocked $port $check $edge $endpoint"
                        continue
                    }
                    # The path end's arrival holds the launching edge's offset on
                    # paths between clocks, while the points do not
                    set points [$path_end points]
                    set data_delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
                    if {[$path_end is_path_delay]} {
                        set method bound
                        set latency [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
                    } else {
                        set method check
                        set latency [$path_end target_clk_delay]
                    }
                    if {$kind eq "max"} {
                        set figure [expr {($data_delay + [$path_end margin] - $latency - [$path_end crpr]) * 1e12}]
                    } else {
                        set figure [expr {($latency - [$path_end crpr] + [$path_end margin] - $data_delay) * 1e12}]
                    }
                    set clock [lindex [get_property [$clock_edge clock] sources] 0]
                    set key [list [get_full_name $clock] [dict get $edges [$clock_edge transition]] $method]
                    if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $figure $endpoint]
                    }
                }
                dict for {key value} $worst {
                    lassign $key clock clock_edge method
                    lassign $value figure endpoint
                    puts $channel [format "%s %s %s %s %s %s %.3f %g %g %s" $check $port $edge $clock $clock_edge \
                        $method $figure $data_slew $clock_slew($clock) $endpoint]
                    incr count
                }
            }
        }
    }

    # Outputs, by edge and launching clock edge
    # The path tag names the launching clock and its edge, such as
    # "0 slow ^max tck v crpr_pin null" for tck's falling edge. A path's
    # arrival counts from that clock's first rising edge.
    foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
        sta::redirect_string_begin
        report_net -digits 4 $port
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([0-9.]+)} $report -> load]} {
            error "no capacitance for $port in: $report"
        }
        foreach {kind side} {max late min early} {
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $kind] {
                    set tag [[$path_end path] tag]
                    if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } $tag -> clock_name clock_edge]} {
                        error "cannot read the launching clock of $port from the path tag '$tag'"
                    }
                    set clock [lindex [get_property [get_clocks $clock_name] sources] 0]
                    set edge_time [lindex [[get_clocks $clock_name] waveform] [expr {$clock_edge eq "v"}]]
                    set arrival [expr {[[lindex [$path_end points] end] arrival] - $edge_time}]
                    set start [get_full_name [get_property $path_end startpoint]]
                    if {[llength [get_ports -quiet $start]] > 0} {
                        error "$port $side $edge: the worst path starts at the port $start, which the model has no arc for"
                    }
                    puts $channel [format "%s %s %s %s %s %.3f %s %g %s" $side $port $edge [get_full_name $clock] \
                        [dict get $edges $clock_edge] [expr {$arrival * 1e12}] $load \
                        $clock_slew([get_full_name $clock]) $start]
                    incr count
                }
            }
        }
    }

    # Clock latency at the register and macro clock pins, by source and
    # register edge, and each clock's least period
    sta::redirect_string_begin
    report_clock_latency -digits 3
    set report [sta::redirect_string_end]
    set clock ""
    set latencies 0
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge]} {
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            puts $channel "latency $port $source_edge $sink_edge $early $late $clock_slew($port)"
            incr latencies
        }
    }
    if {$latencies == 0} {
        error "no clock latency in: $report"
    }
    sta::redirect_string_begin
    report_clock_min_period
    set report [sta::redirect_string_end]
    set periods 0
    foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = ([0-9.]+) } $report] {
        puts $channel "period [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]] $period"
        incr periods
    }
    if {$periods != [llength [all_clocks]]} {
        error "[llength [all_clocks]] clocks, but $periods least periods in: $report"
    }
    puts $channel "end [expr {$count + $latencies + $periods}] figures"
    close $channel
    file rename -force $file.part $file
    puts "$mode $corner: [expr {$count + $latencies + $periods}] figures of the block in $file"
}

set read_back_mode [setting HANDOFF_READBACK ""]
if {$read_back_mode ne ""} {
    if {[catch {read_back $read_back_mode} message]} {
        fail "$read_back_mode read-back could not run: $message"
    }
    exit [expr {$failures > 0}]
}

set figures_run [setting HANDOFF_FIGURES ""]
if {$figures_run ne ""} {
    lassign $figures_run mode corner
    if {[catch {block_figures $mode $corner $handoff_dir/work/figures_${mode}_$corner.txt} message]} {
        puts "FAIL $mode $corner figures could not run: $message"
        exit 1
    }
    exit 0
}

if {[catch {

    # Netlist
    # The handed-off netlist is linked, and its ports are the block's. The
    # fast cells are read, so that constraints naming the slow library, which
    # the writer takes first, are caught.
    set_thread_count 1
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach file [corner_libraries FF] {
        read_liberty $file
    }
    read_verilog $handoff_dir/kloten_ecc.v
    link_design $design
    set directions {}
    foreach terminal [[ord::get_db_block] getBTerms] {
        if {[$terminal getSigType] eq "SIGNAL"} {
            dict set directions [$terminal getName] [string tolower [$terminal getIoType]]
        }
    }
    set signals [lsort -dictionary [dict keys $directions]]
    set buses {}
    foreach name $signals {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
            dict set buses $bus 1
        }
    }
    if {[llength $signals] == 0} {
        error "no ports in $handoff_dir/kloten_ecc.v"
    }
    puts "netlist: [llength $signals] ports"

    # Constraints, one file for each of sign-off's modes in each grade
    # Each is read into a mode of its own on the netlist. Every input must be a
    # clock, held by case analysis, given an input delay or bounded by a
    # maximum delay, and every output must have an output delay. The modes are
    # those of the outline's two configurations, which make passes in
    # HANDOFF_CONFIG and HANDOFF_CONFIG_1250.
    set modes {}
    set configs [list [setting HANDOFF_CONFIG signoff/kloten_ecc.toml] "" [setting HANDOFF_CONFIG_1250 signoff/kloten_ecc_1250.toml] 1250_]
    foreach {config prefix} $configs {
        set found 0
        foreach {match mode} [regexp -all -inline {\[\[mode\]\]\s*name = "([^"]+)"} [read_text $config]] {
            lappend modes $prefix$mode
            incr found
        }
        if {$found == 0} {
            error "no modes in $config"
        }
    }
    set derates {}

    foreach mode $modes {
        set file $handoff_dir/kloten_ecc_$mode.sdc
        set text [read_text $file]
        sta::redirect_string_begin
        set failed [catch {read_sdc -mode $mode $file} message]
        set output [sta::redirect_string_end]
        if {$failed} {
            fail "$mode constraints: $message"
            continue
        }
        set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $output]
        if {[llength $unmatched] > 0} {
            set names [lsort -unique [lmap {match name} [regexp -all -inline {'([^']+)'} [join $unmatched]] {set name}]]
            fail "$mode constraints: [llength $unmatched] commands name objects that do not exist, such as [lrange $names 0 4]"
        }

        set covered {input {} output {}}
        set clock_count 0
        foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
            if {[regexp {^\s*(source|if|proc|foreach|set\s+\w+\s)} $line]} {
                fail "$mode constraints: Tcl beyond plain SDC: [string range $line 0 60]"
            }
            set ports [lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {set name}]
            set ports [concat {*}$ports]
            if {[string match "create_clock *" $line]} {
                incr clock_count
                dict lappend covered input {*}$ports
            } elseif {[regexp {^(set_case_analysis|set_input_delay) } $line]} {
                dict lappend covered input {*}$ports
            } elseif {[string match "set_max_delay *" $line] && [regexp {\-from \[(list )?\[?get_ports} $line]} {
                dict lappend covered input {*}$ports
            } elseif {[string match "set_output_delay *" $line]} {
                dict lappend covered output {*}$ports
            }
            if {[regexp {^set_timing_derate\s+(-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$} $line -> cell side value]} {
                dict set derates $mode $side $value
            }
        }
        set open 0
        foreach name $signals {
            set direction [dict get $directions $name]
            if {$name ni [dict get $covered $direction] && [incr open] <= 5} {
                if {$direction eq "output"} {
                    fail "$mode constraints: output $name has no output delay"
                } else {
                    fail "$mode constraints: $direction $name has no clock, case, input delay or bound"
                }
            }
        }
        if {$clock_count == 0} {
            fail "$mode constraints: no clock"
        } elseif {$open == 0 && [llength $unmatched] == 0} {
            set clock_text [expr {$clock_count == 1 ? "1 clock" : "$clock_count clocks"}]
            puts "PASS $mode constraints: $clock_text, every port constrained, nothing unmatched"
        }
    }
    foreach mode {func shift} {
        foreach side {early late} {
            if {![dict exists $derates $mode $side]} {
                error "no $side derate on all cells in $handoff_dir/kloten_ecc_$mode.sdc"
            }
        }
    }

    # Constraints read back, each mode in a fresh session
    # The session is started with the command in HANDOFF_SESSION, and its
    # PASS and FAIL lines are taken over.
    set session [setting HANDOFF_SESSION ""]
    foreach mode $modes {
        if {$session eq ""} {
            fail "$mode read-back: HANDOFF_SESSION names no session to read it in"
            continue
        }
        set ::env(HANDOFF_READBACK) $mode
        set status [catch {exec {*}$session $check_script 2>@1} output]
        unset ::env(HANDOFF_READBACK)
        set results [regexp -all -inline -line "^(?:PASS|FAIL) $mode read-back.*$" $output]
        foreach line $results {
            if {[string match "PASS *" $line]} {
                puts $line
            } else {
                fail [string range $line 5 end]
            }
        }
        if {[llength $results] == 0 || ($status && ![string match "*FAIL *" $results])} {
            set last [lrange [split [string trim $output] \n] end-2 end]
            fail "$mode read-back: the session ended without a verdict (status $status), last lines: [join $last { | }]"
        }
    }

    # Netlists
    # The logical netlist leaves out the taps, fill and decaps alone. Every
    # other instance of the physical netlist, spare cells too, must be in it
    # by name and master.
    set physical [netlist_instances $handoff_dir/kloten_ecc.v]
    set logical [netlist_instances $handoff_dir/kloten_ecc_logical.v]
    set netlist_faults $failures
    set physical_counts {}
    set removed 0
    set missing {}
    set changed {}
    dict for {name master} $physical {
        if {[physical_only $master]} {
            incr removed
            continue
        }
        dict incr physical_counts $master
        if {![dict exists $logical $name]} {
            lappend missing "$name ($master)"
        } elseif {[dict get $logical $name] ne $master} {
            lappend changed "$name ([dict get $logical $name], $master in the physical netlist)"
        }
    }
    set kept {}
    set added {}
    set logical_counts {}
    dict for {name master} $logical {
        dict incr logical_counts $master
        if {[physical_only $master]} {
            lappend kept "$name ($master)"
        } elseif {![dict exists $physical $name]} {
            lappend added "$name ($master)"
        }
    }
    if {$removed == 0} {
        fail "physical netlist: no tap, fill or decap instance in $handoff_dir/kloten_ecc.v"
    }
    if {[llength $kept] > 0} {
        fail "logical netlist: [plural [llength $kept] "tap, fill or decap instance"], such as [lindex $kept 0]"
    }
    foreach master [lsort -unique [concat [dict keys $physical_counts] [dict keys $logical_counts]]] {
        set count [expr {[dict exists $logical_counts $master] ? [dict get $logical_counts $master] : 0}]
        set expected [expr {[dict exists $physical_counts $master] ? [dict get $physical_counts $master] : 0}]
        if {$count != $expected && ![physical_only $master]} {
            fail "logical netlist: [plural $count instance] of $master, the physical netlist has $expected"
        }
    }
    if {[llength $missing] > 0} {
        fail "logical netlist: [plural [llength $missing] instance] of the physical netlist missing, such as [lindex $missing 0]"
    }
    if {[llength $added] > 0} {
        fail "logical netlist: [plural [llength $added] instance] that the physical netlist lacks, such as [lindex $added 0]"
    }
    if {[llength $changed] > 0} {
        fail "logical netlist: [plural [llength $changed] instance] with another master, such as [lindex $changed 0]"
    }
    if {$failures == $netlist_faults} {
        puts "PASS netlists: the logical netlist holds the [dict size $logical] instances of the physical one by name and master, without its $removed taps, fill and decaps"
    }

    # Abstract
    set abstract [read_text $handoff_dir/kloten_ecc.lef]
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $abstract -> die_width die_height]} {
        error "no SIZE in $handoff_dir/kloten_ecc.lef"
    }
    set abstract_pins {}
    set uses {}
    set shapes {}
    set pin ""
    set layer ""
    foreach line [split $abstract \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set abstract_pins $pin ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set pin OBS
        } elseif {$pin ne "" && $pin ne "OBS" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            dict set abstract_pins $pin [string tolower $direction]
        } elseif {$pin ne "" && $pin ne "OBS" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
            dict set uses $pin $use
        } elseif {[regexp {^\s*LAYER\s+([^\s;]+)} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s*(RECT|POLYGON)\s+([^;]+)} $line -> kind numbers]} {
            set xs {}
            set ys {}
            foreach {x y} $numbers {
                lappend xs $x
                lappend ys $y
            }
            dict lappend shapes $pin [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
    }
    set signal_pins {}
    foreach name [dict keys $abstract_pins] {
        if {![dict exists $uses $name] || [dict get $uses $name] ni {POWER GROUND}} {
            lappend signal_pins $name
        }
    }
    set abstract_faults $failures
    dict for {name direction} $directions {
        if {![dict exists $abstract_pins $name]} {
            fail "abstract: no pin $name"
        } elseif {[dict get $abstract_pins $name] ne $direction} {
            fail "abstract: $name is [dict get $abstract_pins $name], the netlist's port is $direction"
        }
    }
    foreach name $signal_pins {
        if {![dict exists $directions $name]} {
            fail "abstract: pin $name is no port of the netlist"
        }
    }
    if {$failures == $abstract_faults} {
        puts "PASS abstract: [llength $signal_pins] signal pins, each a port of the netlist in its direction"
    }

    # Reserved M7 bands
    # Any M7 shape of the abstract, pin or obstruction, that reaches into a
    # band or its guard tracks would block the top's buses there.
    set tech [ord::get_db_tech]
    set half_wire [expr {[[$tech findLayer M7] getWidth] / 2.0 / [$tech getDbUnitsPerMicron]}]
    set bands [m7_bands $die_width $half_wire]
    if {[llength $bands] == 0} {
        error "no reserved M7 bands on a die $die_width um wide"
    }
    set m7_shapes {}
    dict for {name list} $shapes {
        foreach shape $list {
            if {[lindex $shape 0] eq "M7"} {
                lappend m7_shapes [list $name {*}[lrange $shape 1 end]]
            }
        }
    }
    set band_list [open $handoff_dir/work/m7_bands.txt w]
    set index 0
    foreach band $bands {
        lassign $band x0 x1
        puts $band_list "$index $x0 $x1"
        set inside {}
        foreach shape $m7_shapes {
            lassign $shape name a0 b0 a1 b1
            if {$a0 < $x1 && $x0 < $a1} {
                lappend inside "$name [format {%.3f %.3f %.3f %.3f} $a0 $b0 $a1 $b1]"
            }
        }
        set range [format "x %.3f to %.3f um" $x0 $x1]
        if {[llength $inside] > 0} {
            fail "M7 band $index: $range, M7 shapes in it: [llength $inside], the first [lindex $inside 0]"
        } else {
            puts "PASS M7 band $index: $range open"
        }
        incr index
    }
    close $band_list
    puts "M7: [llength $bands] bands held against [llength $m7_shapes] M7 shapes of the abstract"

    # Pin order against the abstract
    # Each port has one row, and its pin in the abstract lies on that edge and
    # layer, centred on the listed position along the edge.
    set order_faults $failures
    set rows {}
    foreach line [split [read_text $handoff_dir/pin_order.txt] \n] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 5} {
            fail "pin order: cannot read '$line'"
            continue
        }
        lassign $line name edge layer x y
        if {[dict exists $rows $name]} {
            fail "pin order: $name listed twice"
            continue
        }
        dict set rows $name [list $edge $layer $x $y]
        if {![dict exists $shapes $name]} {
            fail "pin order: $name has no pin in the abstract"
            continue
        }
        set pin_shapes [dict get $shapes $name]
        if {[llength $pin_shapes] != 1} {
            fail "pin order: $name has [llength $pin_shapes] shapes in the abstract"
            continue
        }
        lassign [lindex $pin_shapes 0] pin_layer a0 b0 a1 b1
        set centre_x [expr {($a0 + $a1) / 2.0}]
        set centre_y [expr {($b0 + $b1) / 2.0}]
        if {[near $b0 0]} {
            set pin_edge bottom
        } elseif {[near $b1 $die_height]} {
            set pin_edge top
        } elseif {[near $a0 0]} {
            set pin_edge left
        } elseif {[near $a1 $die_width]} {
            set pin_edge right
        } else {
            set pin_edge none
        }
        if {$edge in {bottom top}} {
            set listed_edge [expr {[near $y 0] ? "bottom" : [near $y $die_height] ? "top" : "off"}]
            set position [list x $x $centre_x]
        } else {
            set listed_edge [expr {[near $x 0] ? "left" : [near $x $die_width] ? "right" : "off"}]
            set position [list y $y $centre_y]
        }
        if {$pin_edge ne $edge || $listed_edge ne $edge} {
            fail "pin order: $name is listed on the $edge edge at ($x, $y), the abstract has it on the $pin_edge edge"
        } elseif {$pin_layer ne $layer} {
            fail "pin order: $name is listed on $layer, the abstract has it on $pin_layer"
        } elseif {![near [lindex $position 1] [lindex $position 2]]} {
            fail "pin order: $name is listed at [lindex $position 0] = [lindex $position 1] um, the abstract has it at [format %.4f [lindex $position 2]] um"
        }
    }
    foreach name $signal_pins {
        if {![dict exists $rows $name]} {
            fail "pin order: no row for $name"
        }
    }
    if {$failures == $order_faults} {
        puts "PASS pin order: [dict size $rows] pins agree with the abstract in edge, layer and position"
    }

    # Parasitics
    # Each corner's file is named in parasitics.txt with where it came from.
    set sources {}
    foreach line [split [read_text $handoff_dir/parasitics.txt] \n] {
        if {[regexp {^(\w+) (\S+): (.*)$} $line -> corner file source]} {
            dict set sources $corner [list $file $source]
        }
    }
    foreach corner $corners {
        if {![dict exists $sources $corner]} {
            fail "$corner SPEF: not in $handoff_dir/parasitics.txt"
            continue
        }
        lassign [dict get $sources $corner] file source
        set channel [open $handoff_dir/$file]
        set head [read $channel 4096]
        set nets 0
        while {!$nets && ![eof $channel]} {
            set nets [string match "*\n\*D_NET *" [read $channel 4000000]]
        }
        close $channel
        if {![regexp {^\*SPEF} $head] || ![regexp {\*DESIGN\s+"?kloten_ecc"?\s} $head] || !$nets} {
            fail "$corner SPEF: $file has no SPEF header of kloten_ecc with nets"
        } else {
            puts "PASS $corner SPEF: $file, $source"
        }
    }

    # Timing models, functional and shift
    # Clocks need clock arcs, inputs held by case analysis need none, and
    # inputs whose hold check is false need only setup, each by the
    # constraints of the model's mode. A clock of another mode needs none
    # either, because its port drives only the clock muxes, which case
    # analysis turns to tck in shift. The functional lines keep their
    # unprefixed names.
    set mode_clocks {}
    set mode_constant {}
    set mode_setup_only {}
    foreach mode $modes {
        dict set mode_clocks $mode {}
        dict set mode_constant $mode {}
        dict set mode_setup_only $mode {}
        foreach line [split [regsub -all {\\\n\s*} [read_text $handoff_dir/kloten_ecc_$mode.sdc] " "] \n] {
            set ports [concat {*}[lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {set name}]]
            if {[string match "create_clock *" $line]} {
                dict lappend mode_clocks $mode {*}$ports
            } elseif {[string match "set_case_analysis *" $line]} {
                dict lappend mode_constant $mode {*}$ports
            } elseif {[string match "set_false_path -hold *" $line] && [string match "*-from*" $line]} {
                dict lappend mode_setup_only $mode {*}$ports
            }
        }
    }

    foreach {mode prefix} {func kloten_ecc shift kloten_ecc_shift} {
        set clocks [dict get $mode_clocks $mode]
        set constant [dict get $mode_constant $mode]
        set setup_only [dict get $mode_setup_only $mode]
        foreach name [concat {*}[dict values $mode_clocks]] {
            if {$name ni $clocks} {
                lappend constant $name
            }
        }
        set label [expr {$mode eq "func" ? "" : "$mode "}]

        foreach corner $corners {
            set library ${prefix}_$corner
            read_liberty $handoff_dir/$library.lib
            set cell [get_lib_cells -quiet $library/kloten_ecc]
            if {$cell eq ""} {
                fail "$label$corner: no cell kloten_ecc in $library"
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

            set model_faults $failures
            set ports 0
            foreach name $signals {
                set port [get_lib_pins -quiet $library/kloten_ecc/$name]
                if {$port eq ""} {
                    fail "$label$corner: no port $name"
                    continue
                }
                incr ports
                set direction [get_property $port direction]
                if {$direction ne [dict get $directions $name]} {
                    fail "$label$corner: $name is $direction, the netlist's port is [dict get $directions $name]"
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
                        fail "$label$corner: $name has no $role arc"
                    }
                }
            }
            foreach port [get_lib_pins -quiet $library/kloten_ecc/*] {
                set name [get_name $port]
                if {![dict exists $directions $name] && ![dict exists $buses $name]} {
                    fail "$label$corner: port $name is no port of the netlist"
                }
            }
            if {$failures == $model_faults} {
                puts "PASS $label$corner model: $ports ports, $arcs arc sets, every port with the arcs its constraints ask for"
            }
        }
    }

    # Arcs against the block's own timing
    # Each mode and corner is timed in a session of its own, as its model was
    # written, with at most session_jobs side by side. Every arc of each
    # model, and every figure of the block, must have its counterpart, and
    # they must agree within arc_tolerance. The setup and hold arcs carry the
    # block's derates. Clock-to-output and latency arcs are nominal and take
    # the top's cell derate, as the block's do.
    set runs {}
    foreach mode {func shift} {
        foreach corner $corners {
            lappend runs [list $mode $corner]
            file delete $handoff_dir/work/figures_${mode}_$corner.txt
        }
    }
    set session [setting HANDOFF_SESSION ""]
    set pending [expr {$session eq "" ? {} : $runs}]
    # Run and channel of each session started
    set running {}
    set ended {}
    while {[llength $pending] + [llength $running] > 0} {
        if {[llength $pending] > 0 && [llength $running] < 2 * $session_jobs} {
            set run [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set ::env(HANDOFF_FIGURES) $run
            lappend running $run [open |[list {*}$session $check_script >& $handoff_dir/work/figures_[join $run _].log] w]
            unset ::env(HANDOFF_FIGURES)
            continue
        }
        set running [lassign $running run channel]
        dict set ended $run [catch {close $channel}]
    }

    set compare [file join [file dirname $check_script] handoff_arcs.py]
    foreach run $runs {
        lassign $run mode corner
        set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
        set figures $handoff_dir/work/figures_${mode}_$corner.txt
        if {$session eq ""} {
            fail "$label arcs: HANDOFF_SESSION names no session to take the block's timing in"
            continue
        }
        if {[dict get $ended $run] || ![file exists $figures]} {
            set log [split [string trim [read_text $handoff_dir/work/figures_[join $run _].log]] \n]
            set verdict [lsearch -inline -regexp $log {^FAIL }]
            if {$verdict ne ""} {
                set reason [string range $verdict 5 end]
            } else {
                set reason "the session ended without a verdict, last lines: [join [lrange $log end-2 end] { | }]"
            }
            fail "$label arcs: the block's timing could not be taken, $reason"
            continue
        }
        set library [dict get {func kloten_ecc shift kloten_ecc_shift} $mode]_$corner
        catch {exec python3 $compare --model $handoff_dir/$library.lib --figures $figures --label $label \
            --late-derate [dict get $derates $mode late] --early-derate [dict get $derates $mode early] \
            --tolerance $arc_tolerance 2>@1} output
        set verdicts 0
        foreach line [split $output \n] {
            if {[string match "FAIL *" $line]} {
                fail [string range $line 5 end]
                incr verdicts
            } else {
                puts $line
                incr verdicts [string match "PASS *" $line]
            }
        }
        if {$verdicts == 0} {
            fail "$label arcs: the comparison ended without a verdict: [lrange [split $output \n] end-2 end]"
        }
    }
} message]} {
    fail "hand-off check could not run: $message"
}

if {$failures > 0} {
    puts "FAIL handoff: $failures faults"
    exit 1
}
puts "PASS handoff"
