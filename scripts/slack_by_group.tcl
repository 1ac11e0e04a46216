# Failing setup ends by clock pair and by unit, at the slow corner, in ps
#
# SLACK_DEF and SLACK_SPEF name a layout and its slow-corner extraction,
# SLACK_GRADE the grade file (1125 or 1250) and SLACK_MODE the mode. The
# functional constraints are read as sign-off lists them for that mode.
# SLACK_ODB names a database before the clock tree instead, which is read with
# placement parasitics and ideal clocks. With SLACK_ROUTES=global it names a
# database with built trees, which is routed globally again for its
# parasitics. SLACK_MAX (ps, 0 by default) takes in every end up to that
# slack.

source flow/settings.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set status [catch {
    set grade [need SLACK_GRADE]
    set mode [need SLACK_MODE]
    set placed [expr {[info exists ::env(SLACK_ODB)] && $::env(SLACK_ODB) ne ""}]
    set routed [expr {[setting SLACK_ROUTES ""] eq "global"}]
    set slack_max [setting SLACK_MAX 0]

    # Views and parasitics
    set_thread_count 4
    foreach file [corner_libraries SS] {
        read_liberty $file
    }
    if {$placed} {
        read_db $::env(SLACK_ODB)
        if {$routed} {
            set ::clock_tree_built 1
        }
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def [need SLACK_DEF]
        read_spef [need SLACK_SPEF]
        set ::clock_tree_built 1
    }

    # Constraints of the mode
    foreach file [list grade_$grade $mode clocks ports exceptions] {
        read_sdc constraints/$file.sdc
    }
    if {$placed && $routed} {
        set_wire_values
        set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
        set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
        global_route
        estimate_parasitics -global_routing
    } elseif {$placed} {
        set_wire_values
        estimate_parasitics -placement
    }

    # Every end at or below the limit, once
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
    if {[llength $ends] == 0} {
        puts "no setup end at or below $slack_max ps"
    }
    set groups {}
    set units {}
    foreach end $ends {
        set slack [get_property $end slack]
        set from_pin [get_property $end startpoint]
        set to_pin [get_property $end endpoint]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set launch [expr {$launch eq "" ? "none" : [get_full_name $launch]}]
        set capture [expr {$capture eq "" ? "none" : [get_full_name $capture]}]
        set start_name [get_full_name $from_pin]
        set finish_name [get_full_name $to_pin]
        set key "$launch -> $capture"
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 0.0 1e30 "" ""]
        }
        lassign [dict get $groups $key] count total worst worst_start worst_end
        if {$slack < $worst} {
            set worst $slack
            set worst_start $start_name
            set worst_end $finish_name
        }
        dict set groups $key [list [incr count] [expr {$total + $slack}] $worst $worst_start $worst_end]
        set unit [lmap name [list $start_name $finish_name] {
            regsub {^clockgate\$.*} [regsub {\[[0-9]+\]$} [lindex [split $name ./] 0] {}] {clock gates}
        }]
        set unit [join $unit " -> "]
        if {![dict exists $units $unit]} {
            dict set units $unit [list 0 0.0 1e30]
        }
        lassign [dict get $units $unit] count total worst
        dict set units $unit [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
    }

    # Tables
    puts [format "setup ends at or below %s ps: %d, total %.1f ps" $slack_max [llength $ends] \
              [tcl::mathop::+ 0.0 {*}[lmap {key value} $groups {lindex $value 1}]]]
    puts "by clock pair: ends, total ps, worst ps, worst path"
    foreach {key value} $groups {
        lassign $value count total worst worst_start worst_end
        puts [format "  %-22s %5d %10.1f %7.1f  %s -> %s" $key $count $total $worst $worst_start $worst_end]
    }
    puts "by unit, start -> end: ends, total ps, worst ps"
    foreach {key value} [lsort -stride 2 -index {1 2} -real $units] {
        lassign $value count total worst
        puts [format "  %-40s %5d %10.1f %7.1f" $key $count $total $worst]
    }
} message]

if {$status != 0} {
    puts "FAIL slack by group: $message"
    exit 1
}
