# Targets of the finished layout that sign-off does not measure

# Every target prints PASS or FAIL and the check ends with a verdict. Anything
# that stops the check (a missing file, an unreadable figure) fails it.
set failures 0

proc check {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc need {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    return $path
}

proc finish {} {
    if {$::failures == 0} {
        puts "PASS targets: every target met"
        exit 0
    }
    puts "FAIL targets: $::failures targets missed"
    exit 1
}

# Bars of the specification and of the flow
set slvt_limit 0.35
set cross_skew_limit 30.0
set clocks {clk clk_ctrl}

set status [catch {
    # The outline's aspect and starting utilization are the flow's settings
    # for the outline that OUTLINE names, 3:2 at 50% for the block and 1:1 at
    # 65% for the derivative.
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set start_utilization $floorplan(utilization)
    set aspect $floorplan(aspect)
    set_thread_count 3
    set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
    set platform $::env(FLOW_HOME)/platforms/asap7
    set memories $memory_masters

    # Views at the slow corner
    read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach memory $memories {
        read_lef [need $platform/lef/$memory.lef]
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
        foreach group {AO INVBUF OA SIMPLE} {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
            if {$found eq ""} {
                error "no $group $vt slow Liberty"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach memory $memories {
        read_liberty [need $platform/lib/NLDM/$memory.lib]
    }
    read_def [need $layout_dir/final.def]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Vt share of the placed standard cells
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "cell [$inst getName] is not placed"
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        error "no placed standard cells in $layout_dir/final.def"
    }
    set share [expr {double($slvt) / $cells}]
    check "SLVT share" [expr {$share <= $slvt_limit}] \
        [format "%d of %d placed cells (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

    # Utilization
    # The plan fixes the starting figure, so we hold the floorplan's record to it
    # and report the final figure beside it.
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set final [expr {($cell_area + $macro_area) / $core_area}]
    set start ""
    set record [need $layout_dir/outline.txt]
    set handle [open $record]
    if {![regexp {starting_utilization ([0-9.]+)} [read $handle] -> start]} {
        close $handle
        error "no starting_utilization in $record"
    }
    close $handle
    check "utilization" [expr {abs($start - $start_utilization) <= 0.01}] \
        [format "starting %.1f%% (plan %.0f%%), final %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
             [expr {100 * $start}] [expr {100 * $start_utilization}] [expr {100 * $final}] $cell_area $macro_area $core_area]

    # Outline
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set error_um [expr {abs($width - $aspect * $height)}]
    for {set parts 1} {abs($aspect * $parts - round($aspect * $parts)) > 1e-6 && $parts < 10} {incr parts} {}
    check "outline [expr {round($aspect * $parts)}]:$parts" [expr {$error_um <= 2.0 * $grid / double($dbu)}] \
        [format "%.3f x %.3f um, width - %g x height = %.4f um, grid %.3f um" $width $height $aspect $error_um [expr {$grid / double($dbu)}]]

    # Clock insertion and skew at the slow corner, extracted
    read_sdc [need $layout_dir/final.sdc]
    read_spef [need $layout_dir/final.spef]
    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend arrivals $arrival
        }
        if {[llength $arrivals] == 0} {
            error "no registers on clock $clock"
        }
        set arrivals [lsort -real $arrivals]
        set low($clock) [lindex $arrivals 0]
        set high($clock) [lindex $arrivals end]
        set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "INFO clock %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $clock \
                  [llength $arrivals] $low($clock) $high($clock) $mean($clock) [expr {$high($clock) - $low($clock)}]]
    }

    # We judge the worst pair, one register of each clock, whether or not a
    # path joins them, because the flow balances the whole clk_ctrl tree to clk.
    set cross [expr {max($high(clk) - $low(clk_ctrl), $high(clk_ctrl) - $low(clk))}]
    puts [format "INFO clock means: clk_ctrl - clk = %.1f ps" [expr {$mean(clk_ctrl) - $mean(clk)}]]
    check "clock skew clk to clk_ctrl" [expr {$cross <= $cross_skew_limit}] \
        [format "%.1f ps between the two clocks' registers, limit %.0f ps (clk %.1f to %.1f, clk_ctrl %.1f to %.1f ps)" \
             $cross $cross_skew_limit $low(clk) $high(clk) $low(clk_ctrl) $high(clk_ctrl)]
} message]

if {$status != 0} {
    puts "FAIL targets: $message"
    exit 1
}
finish
