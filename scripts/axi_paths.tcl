# Logic-only paths between the AXI4-Lite ports and the clk domain

# Report lines
set report_lines {}
set detail_lines {}
set failures 0

proc say {line} {
    lappend ::report_lines $line
    puts $line
}

proc detail {line} {
    lappend ::detail_lines $line
}

proc fail {line} {
    say "FAIL axi paths: $line"
    incr ::failures
}

proc need {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    return $path
}

# Liberty arcs by cell
# The kit's clock gates have a combinational arc from CLK to GCLK, so the
# clock trace passes through them, while the check on ENA makes each one a
# register, as flops, latches and SRAMs are.
set forward {}
set backward {}

proc cell_kind {cell} {
    global kind forward backward clock_ports
    set name [$cell name]
    if {[info exists kind($name)]} {
        return $kind($name)
    }
    set kind($name) combinational
    set clock_ports($name) {}
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        set from [[$arc_set from] name]
        set to [[$arc_set to] name]
        if {$role in {combinational "tristate enable" "tristate disable"}} {
            if {![dict exists $forward "$name $from"] || $to ni [dict get $forward "$name $from"]} {
                dict lappend forward "$name $from" $to
                dict lappend backward "$name $to" $from
            }
        } else {
            set kind($name) register
            if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}
                && $from ni $clock_ports($name)} {
                lappend clock_ports($name) $from
            }
        }
    }
    if {[get_property $cell is_memory]} {
        set kind($name) register
    }
    return $kind($name)
}

proc liberty_cell {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        error "[get_full_name [$pin instance]] has no Liberty cell ([get_name [[$pin instance] cell]])"
    }
    return $cell
}

proc net_pins {pin want} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical]} {
            continue
        }
        if {($want eq "load" && [$other is_load]) || ($want eq "driver" && [$other is_driver])} {
            lappend pins $other
        }
    }
    $iterator finish
    return $pins
}

proc arcs {direction cell pin} {
    upvar #0 $direction table
    set key "[$cell name] [$pin port_name]"
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return {}
}

# Clock of a register
# The trace steps back through any cell that has exactly one input left
# switching once scan_mode=0 is propagated, which passes the clock muxes.
proc register_clock {instance} {
    global clock_ports clock_of_driver
    set cell [$instance liberty_cell]
    set name [$cell name]
    cell_kind $cell
    if {[llength $clock_ports($name)] != 1} {
        return "unknown (no single clock pin on $name)"
    }
    set pin [$instance find_pin [lindex $clock_ports($name) 0]]
    set visited {}
    while {1} {
        set drivers [net_pins $pin driver]
        if {[llength $drivers] != 1} {
            set clock "unknown ([get_full_name $pin] has [llength $drivers] drivers)"
            break
        }
        set driver [lindex $drivers 0]
        set driver_name [get_full_name $driver]
        if {[info exists clock_of_driver($driver_name)]} {
            set clock $clock_of_driver($driver_name)
            break
        }
        lappend visited $driver_name
        if {[$driver is_top_level_port]} {
            set clock [expr {$driver_name in {clk clk_ctrl tck} ? $driver_name : "unknown (port $driver_name)"}]
            break
        }
        if {[sta::pin_sim_logic_value $driver] in {0 1}} {
            set clock tied
            break
        }
        set cell [liberty_cell $driver]
        cell_kind $cell
        set inputs {}
        foreach input [arcs backward $cell $driver] {
            set input_pin [[$driver instance] find_pin $input]
            if {$input_pin eq "NULL" || [sta::pin_sim_logic_value $input_pin] in {0 1}} {
                continue
            }
            foreach edge [get_timing_edges -from $input_pin -to $driver] {
                if {[$edge sim_timing_sense] ne "none"} {
                    lappend inputs $input_pin
                    break
                }
            }
        }
        if {[llength $inputs] != 1} {
            set clock "unknown ($driver_name, [$cell name], [llength $inputs] switching inputs)"
            break
        }
        set pin [lindex $inputs 0]
    }
    foreach driver_name $visited {
        set clock_of_driver($driver_name) $clock
    }
    return $clock
}

# Cone of one port
proc search_cone {port_pin direction} {
    set ends {}
    if {$direction eq "forward"} {
        set queue [net_pins $port_pin load]
    } else {
        set queue [net_pins $port_pin driver]
    }
    array set seen {}
    while {[llength $queue] > 0} {
        set pin [lindex $queue end]
        set queue [lreplace $queue end end]
        set pin_name [get_full_name $pin]
        if {[info exists seen($pin_name)]} {
            continue
        }
        set seen($pin_name) 1
        if {[$pin is_top_level_port]} {
            lappend ends $pin
            continue
        }
        set cell [liberty_cell $pin]
        if {[cell_kind $cell] eq "register"} {
            lappend ends $pin
            continue
        }
        set instance [$pin instance]
        foreach other [arcs $direction $cell $pin] {
            set other_pin [$instance find_pin $other]
            if {$other_pin eq "NULL"} {
                continue
            }
            if {$direction eq "forward"} {
                lappend queue {*}[net_pins $other_pin load]
            } else {
                lappend queue {*}[net_pins $other_pin driver]
            }
        }
    }
    return $ends
}

set status [catch {
    # Environment
    foreach name {AXI_PATHS_NETLIST AXI_PATHS_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name not set"
        }
    }
    set report_path $::env(AXI_PATHS_REPORT)
    set netlist [need $::env(AXI_PATHS_NETLIST)]

    # Slow-corner Liberty and the netlist
    source tools/libraries.tcl
    foreach library $libraries {
        read_liberty [need $library]
    }
    read_verilog $netlist
    link_design kloten_ecc
    say "netlist $netlist"

    # Cells the Liberty lacks
    # Fill, decap and tap cells are passed, as they have no Liberty and no
    # pins. Any other cell without Liberty stops the check, since its pins
    # would hide the paths through it.
    set unlinked {}
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[$instance liberty_cell] eq "NULL"} {
            set pins [$instance pin_iterator]
            if {[$pins has_next]} {
                lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
            }
            $pins finish
        }
    }
    $iterator finish
    if {[llength $unlinked] > 0} {
        error "instances without a Liberty cell, [llength $unlinked] in all: [lrange $unlinked 0 4]"
    }

    # Functional clock select
    foreach port {clk clk_ctrl tck scan_mode} {
        if {[get_ports -quiet $port] eq ""} {
            error "no port $port"
        }
    }
    set_case_analysis 0 [get_ports scan_mode]

    # AXI ports
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet {s_axi_* irq}] {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            lappend inputs [sta::get_port_pin $port]
        } elseif {$direction eq "output"} {
            lappend outputs [sta::get_port_pin $port]
        }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "[llength $inputs] AXI inputs and [llength $outputs] AXI outputs or irq found"
    }
    set axi_ports [lmap pin [concat $inputs $outputs] {get_full_name $pin}]
    say "ports searched: [llength $inputs] AXI inputs, [llength $outputs] AXI outputs with irq"

    # Cones and their ends
    set found {input {} output {}}
    set paths 0
    set forbidden {}
    set notes {}
    foreach side {input output} {
        foreach port_pin [expr {$side eq "input" ? $inputs : $outputs}] {
            set port [get_full_name $port_pin]
            set ends [search_cone $port_pin [expr {$side eq "input" ? "forward" : "backward"}]]
            if {[llength $ends] == 0} {
                lappend notes "$port reaches no register or port"
            }
            foreach end $ends {
                set end_name [get_full_name $end]
                if {[$end is_top_level_port]} {
                    set class [expr {$end_name in $axi_ports ? "AXI port" : "other port"}]
                } else {
                    set class [register_clock [$end instance]]
                }
                dict set found $side $class $end_name 1
                incr paths
                set path [expr {$side eq "input" ? "$port -> $end_name" : "$end_name -> $port"}]
                detail "path $path ($class)"

                # Forbidden ends
                if {$side eq "input" && $class eq "AXI port"} {
                    lappend forbidden "AXI input $port -> AXI output $end_name"
                } elseif {$class eq "clk"} {
                    lappend forbidden [expr {$side eq "input" ? "AXI input $port -> clk register pin $end_name"
                        : "clk register pin $end_name -> AXI output $port"}]
                } elseif {[string match unknown* $class]} {
                    lappend forbidden "$path: register of $class"
                } elseif {$class ni {clk_ctrl "AXI port"}} {
                    lappend notes "$path ($class)"
                }
            }
        }
    }

    # Counts
    set endpoints 0
    set startpoints 0
    dict for {class pins} [dict get $found input] {
        incr endpoints [dict size $pins]
    }
    dict for {class pins} [dict get $found output] {
        incr startpoints [dict size $pins]
    }
    say "endpoints of the AXI inputs: $endpoints"
    dict for {class pins} [dict get $found input] {
        say "  $class: [dict size $pins]"
    }
    say "startpoints of the AXI outputs and irq: $startpoints"
    dict for {class pins} [dict get $found output] {
        say "  $class: [dict size $pins]"
    }
    say "logic-only paths searched: $paths"
    foreach line [lsort -unique $notes] {
        say "NOTE axi paths: $line"
    }
    if {$endpoints == 0 || $startpoints == 0} {
        error "$endpoints endpoints and $startpoints startpoints found"
    }

    # Verdict
    foreach line [lsort -unique $forbidden] {
        fail $line
    }
    if {$failures == 0} {
        say "PASS axi paths: no logic-only path from an AXI input to a clk register or an AXI output,\
            nor from a clk register to an AXI output or irq ([llength $axi_ports] ports, $paths paths)"
    } else {
        say "FAIL axi paths: forbidden paths: $failures"
    }
} message]

if {$status} {
    fail "check did not run: $message"
}
if {[info exists report_path]} {
    file mkdir [file dirname $report_path]
    set channel [open $report_path w]
    puts $channel [join [concat $report_lines $detail_lines] \n]
    close $channel
}
exit [expr {$failures > 0}]
