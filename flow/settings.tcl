# Layout settings for kloten_ecc, by stage

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and kit
set design [setting DESIGN_TOP kloten_ecc]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set layout_dir [setting LAYOUT_DIR build/layout]
set netlist [setting NETLIST build/synth/$design.v]
set sdc_files {
    constraints/grade_1250.sdc
    constraints/layout.sdc
    constraints/clocks.sdc
    constraints/ports.sdc
    constraints/exceptions.sdc
}
# Sign-off's scan shift mode, which the ECO stage's shift session times
set shift_sdc_files {
    constraints/grade_1250.sdc
    constraints/shift.sdc
    constraints/clocks.sdc
    constraints/ports.sdc
    constraints/exceptions.sdc
}
# Threads
# Where the layout tool finds fewer CPUs than the threads it is asked for,
# it takes fewer threads, and its repair gives another layout: the compact
# derivative's tree stage at d992c09 inserted 9,334 setup repair buffers
# asked for eight threads on fifteen CPUs and 7,483 on four. Asked for four,
# it inserted 9,334 on four CPUs and on fifteen, and the finished layouts
# were the same (run 95). So every stage asks for this count, and
# use_threads stops a stage where the tool does not get it. Detailed routing
# runs on one thread (route.tcl).
set thread_count 4

# Views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The design's SRAM masters, which make takes from its design description.
# Steps that pick macros out of the layout go by their LEF class instead.
set memory_masters [setting MEMORY_MASTERS {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}]
set macro_lefs [lmap memory $memory_masters {string cat $platform/lef/$memory.lef}]

# Corners
# The memories have one (typical) view, which both corners take.
set corner_process {slow SS fast FF}
proc corner_libraries {process} {
    global lib_dir memory_masters
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
        }
    }
    foreach memory $memory_masters {
        lappend files $lib_dir/$memory.lib
    }
    return $files
}

# Cells that no step may add
# Repair may size a scan flop within SDFHx1 to SDFHx4, which all have QN
# alone, since the scan swap always places the x1. The falling-edge scan flops
# stay barred, as no chain register uses that edge, and so do clock gates,
# which only synthesis and the tree place. DFFHQx4 and DFFLQx4 have no scan
# twin, and the fractional sizes (x1p*, xp*) stay barred as the platform has
# them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# Floorplan
# The outline is a 3:2 rectangle whose core holds the synthesized cells and
# the macros at 50%. Once the RTL is frozen, FLOORPLAN_CELL_AREA pins the cell
# area so that the outline no longer follows the netlist.
set floorplan(utilization) 0.50
set floorplan(aspect) 1.5
set floorplan(cell_area) [setting FLOORPLAN_CELL_AREA ""]
set floorplan(core_margin) 1.08
set floorplan(outline_step) 0.54
set floorplan(tap_distance) 25
set floorplan(halo) 0.27
set floorplan(min_row_width) 14.0
set floorplan(lane_channel) 34.0
set floorplan(min_lane_channel) 30.0
set floorplan(min_south_band) 30.0
set floorplan(stack_gap) 0.48
set floorplan(slice_gap) rows
set floorplan(lane_bounds) 0

# Pins
set pins(horizontal_layers) {M4}
set pins(vertical_layers) {M5}
set pins(corner_keepout) 2.0

# Reserved M7 tracks
# Track k (x = 0.016 + 0.064k from the die's west edge) belongs to the top when
# k mod 192 < 64. One guard track on each side of each band stays free too.
set m7(offset) 0.016
set m7(pitch) 0.064
set m7(period) 192
set m7(reserved) 64
set m7(guard) 1

# Power grid
# Bumps sit at (25 + 50i, 25 + 50j) um, VDD where i + j is even.
set power(bump_pitch) 50.0
set power(bump_offset) 25.0
set power(bump_square) 16.0
set power(m89_pitch) 6.25
set power(m89_width) 1.6
set power(m7_width) 0.544
set power(m7_vdd_track) 96
set power(m7_vss_track) 112
set power(m5_width) 0.12
set power(m5_spacing) 0.072
set power(m5_pitch) 2.7
set power(m5_offset) 0.300
set power(m6_width) 0.288
set power(m6_spacing) 0.096
set power(m6_pitch) 5.4
set power(m6_offset) 0.513

# Placement
set place(density) 0.50
set place(seed) 1
# Global placement weighs wire length alone. Driven by timing, it buffers
# and sizes the netlist on its own estimates, and the layout ended with
# 72,708 placed logic cells against 69,905 without it, both closed (runs 46
# and 47 in runs/runs.rst).
set place(options) [setting PLACE_OPTIONS ""]
set place(port_buffer) BUFx4f_ASAP7_75t_L

# Spare cells
# Clusters stand on a checkerboard lattice, and more are added until no row
# point is further than placement_reach from a centre in Manhattan distance.
# That leaves the rest of the 20 um reach for the cells' spread around their
# centre. Each cluster holds the functions a logic fix needs, at x1 (buffers
# x2) in RVT like most of the design, and both kinds of register.
set spares(lattice_pitch) 16.0
set spares(placement_reach) 17.5
set spares(row_step) 4
set spares(point_step) 2.0
set spares(cells) {
    inv   INVx1_ASAP7_75t_R       2
    buf   BUFx2_ASAP7_75t_R       1
    nand2 NAND2x1_ASAP7_75t_R     2
    nor2  NOR2x1_ASAP7_75t_R      1
    aoi21 AOI21x1_ASAP7_75t_R     1
    oai21 OAI21x1_ASAP7_75t_R     1
    aoi22 AOI22x1_ASAP7_75t_R     1
    oai22 OAI22x1_ASAP7_75t_R     1
    xor2  XOR2x1_ASAP7_75t_R      1
    xnor2 XNOR2x1_ASAP7_75t_R     1
    sdff  SDFHx1_ASAP7_75t_R      1
    dffr  DFFASRHQNx1_ASAP7_75t_R 1
}
set spares(free_functions) {sdff dffr}
set spares(tie_high) TIEHIx1_ASAP7_75t_R
set spares(tie_low) TIELOx1_ASAP7_75t_R
set spares(high_pins) {SETN RESETN}

# Scan
# The TAP, the reset synchronizers and every crossing synchronizer stay out
# of the chains. Patterns are regular expressions on instance names; a
# synchronizer's second stage is found from its first (scan_swap.tcl).
set scan(chains) 16
set scan(exclude) {
    {^u_tap[./]}
    {^u_rst_sync_(core|ctrl)[./]}
    {[./]meta[^./]*$}
}
set scan(band_height) 10.0

# Clock tree
# CTS_ARGS carries the tree builder's own options (the skew bound), which
# the tool include sets.
set cts(options) [setting CTS_ARGS ""]
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(cluster_size) 20
# The SRAMs' clock gates take a strong gate of the tree's Vt
set cts(memory_gate) ICGx2_ASAP7_75t_L
set cts(cluster_diameter) 40
set cts(wire_layer) M5
set cts(balance) {clk_ctrl u_clk_mux_ctrl.u_mux A1 clk}
set cts(balance_tolerance) 10
set cts(delay_cell) BUFx2_ASAP7_75t_R
set cts(max_delay_cells) 24
set cts(setup_margin) 0
set cts(hold_margin) 10
# The least slack that the tree stage's repair may leave on placement
# estimates (require_slack): the route stage repairs again on global routes,
# and stops at the same floor.
set cts(least_setup_slack) -25
set cts(least_hold_slack) 0

# Options of every hold repair. The router's own options stand in the hook
# that LAYOUT_HOOKS names, which open_stage reads after these settings.
set hold_options {}
# Hold repair alone may use the kit's delay cells, which the fractional-size
# pattern of dont_use_cells bars. Without them it strings x2 and x4 buffers:
# 536 of the compact derivative's 1,112 hold buffers stood second to fourth
# in a chain (run 87).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(bottom_layer) M2
set route(top_layer) M7
set route(adjustment) 0.25
set route(layer_adjustments) {}
set route(setup_margin) 0
set route(hold_margin) 5
# The least slack that the route stage's repair may leave on the global
# routes (require_slack): the ECO stage repairs again on extracted wires and
# stops below its own margins.
set route(least_setup_slack) -25
set route(least_hold_slack) 0

# Decap before detailed routing
# Each cell's value is its fin count (n and p together), to which its
# capacitance is proportional. The target of 1,000,000 fins takes about a
# third of the rows' free sites, in the rows where the grid drops most, and
# leaves the rest to filler and to later repair.
set route(decap_cells) {DECAPx10_ASAP7_75t_R 60 DECAPx6_ASAP7_75t_R 36 DECAPx4_ASAP7_75t_R 24 DECAPx2_ASAP7_75t_R 12 DECAPx1_ASAP7_75t_R 6}
set route(decap_target) 1000000
set route(power_activity) 0.2

# The compact derivative (OUTLINE=compact): a square at 65% starting
# utilization of the same cell and macro areas, 184.14 x 184.14 um. The line
# buffer stands in a column at the west edge and the trial bank's inner
# slices abut back to back, since the block's plan is 222 um wide against a
# 181.98 um core. The M8 and M9 straps run on into the margin, so that the
# last VSS strap of each, 0.55 um past the core edge, stays. Placement packs
# to 70%, which shortens the wires from the column enough to keep repair
# within the cell budget (placed logic went from 74,092 cells at 60% to
# 73,576, runs 65 and 67). Global placement is driven by timing here: the
# compact placement misses by about 110 ps more than the block's, and on
# wire length alone the tree stage's repair put in 9,334 buffers; driven by
# timing, from the same floorplan, the layout held 74,443 placed cells at
# global route against 76,046, with setup at +10.0 ps against -8.4 ps and
# 912 gcell edges over the adjusted capacity against 2,118 (run 96). The
# spare lattice is drawn again for the smaller rows: at the block's 16 um
# pitch it gives about 60 clusters, 1.2% to 1.3% of the logic's area.
set flow_outline [setting OUTLINE block]
if {$flow_outline eq "compact"} {
    set floorplan(utilization) 0.65
    set floorplan(aspect) 1.0
    set floorplan(macro_plan) column
    set power(straps_to_die_edge) 1
    set place(density) 0.70
    set place(options) [setting PLACE_OPTIONS -timing_driven]
    set spares(lattice_pitch) 12.5
    set spares(placement_reach) 16.0
} elseif {$flow_outline eq "block"} {
    set floorplan(macro_plan) pairs
    set power(straps_to_die_edge) 0
} elseif {$flow_outline eq "2k"} {
    # The 2K derivative (OUTLINE=2k): the block's 3:2 outline at 50% of its
    # own cell and macro areas, and the block's plan with tables twice as
    # wide. The slices stand back to back, since a row channel between them
    # would narrow the lane channels to about 26 um. Each slice's lane
    # registers are bound to their own lane channel.
    set floorplan(macro_plan) pairs
    set floorplan(slice_gap) 0
    set floorplan(lane_bounds) 1
    set power(straps_to_die_edge) 0
} else {
    error "OUTLINE is block, compact or 2k, not $flow_outline"
}

# Finish
# Every Vt needs its own filler, since the implant follows the neighbours.
set finish(fill_cells) {}
foreach vt $vt_tags {
    lappend finish(fill_cells) FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# ECO
# The ECO repairs where the flow's timer reads less slack than these (ps)
set eco(setup_margin) [setting ECO_SETUP_MARGIN 0]
set eco(hold_margin) [setting ECO_HOLD_MARGIN 5]
set eco(clock_vts) {L SL}
# Most repair rounds of an ECO session (eco_repair_rounds)
set eco(rounds) 3
# Corners of the shift sessions, in their order: sign-off's three
set eco(shift_corners) {SS FF TT}

# Session procedures, used by every stage

proc read_corners {} {
    global corner_process
    define_corners {*}[dict keys $corner_process]
    dict for {corner process} $corner_process {
        foreach file [corner_libraries $process] {
            read_liberty -corner $corner $file
        }
    }
}

# A constraint that names nothing is an error here, not a warning, so that
# the flow stops where a netlist change has left the SDC behind.
proc read_constraints {} {
    global sdc_files layout_dir
    sta::redirect_string_begin
    set failed [catch {
        foreach file $sdc_files {
            read_sdc $file
        }
    } message]
    set text [sta::redirect_string_end]
    puts $text
    if {$failed} {
        error "constraints: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $text]
    if {[llength $unmatched] > 0} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# With parasitics given, each corner reads them before the constraints, so
# that the port budgets count from the register at the mean clock arrival on
# the extracted wires, as in sign-off; read after, the budgets keep the
# register of the routed database's estimates (in shift on the compact
# derivative 16.5 ps from the mean at the slow corner, run 89).
proc open_stage {checkpoint {parasitics ""}} {
    global thread_count dont_use_cells corner_process
    use_threads $thread_count
    read_corners
    read_db $checkpoint
    if {$parasitics ne ""} {
        foreach corner [dict keys $corner_process] {
            read_spef -corner $corner $parasitics
        }
    }
    read_constraints
    set_wire_values
    set_dont_use $dont_use_cells
    foreach hook [setting LAYOUT_HOOKS ""] {
        uplevel #0 [list source $hook]
    }
}

# Sets the tool's thread count and stops where the tool takes fewer, which
# it does where it finds fewer CPUs free to its process.
proc use_threads {count} {
    set_thread_count $count
    set used [thread_count]
    if {$used != $count} {
        error "the layout tool runs $used thread(s), not the flow's $count: it finds $used CPU(s) free to this process, and on another thread count repair gives another layout. Run the flow where $count CPUs are free."
    }
}

# A stage's stop: the worst setup and hold slack that its own timer reads
# after repair, over every corner loaded, against the least that the stage
# may leave (ps). Below either, the stage ends with an error and writes
# nothing after this point.
proc require_slack {stage least_setup least_hold} {
    set setup [worst_slack max]
    set hold [worst_slack min]
    set misses {}
    if {$setup < $least_setup} {
        lappend misses "setup $setup ps below $least_setup ps"
    }
    if {$hold < $least_hold} {
        lappend misses "hold $hold ps below $least_hold ps"
    }
    if {[llength $misses] > 0} {
        error "$stage: after repair the timer reads [join $misses {, }]"
    }
    puts "$stage: worst setup $setup ps (least $least_setup ps), worst hold $hold ps (least $least_hold ps)"
}

# With delay_cells 0 the repair keeps to the buffers, as every ECO session
# does: one HB1xp67 in a shift session put 95 ps on a functional half-cycle
# path of the 2K derivative (run 89), and one in the functional session put
# 163.6 ps at the slow corner on a read-return input path of the compact
# derivative for a hold miss of 0.3 ps (d992c09's build on eight threads,
# run 94). Setup_margin is the setup slack that the repair may not take a
# path below.
proc repair_hold {margin {delay_cells 1} {setup_margin 0}} {
    global hold_options hold_cells
    if {$delay_cells} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$hold_options
    set_dont_use $hold_cells
}

# Extraction of a saved stage's DEF into SPEF by flow/extract.tcl, in a
# session of its own (see there for why)
set extract_command {openroad -no_splash -no_init -threads 1 -exit}
set flow_dir [file normalize [file dirname [info script]]]
proc extract_spef {def spef} {
    global extract_command flow_dir
    set script $flow_dir/extract.tcl
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    if {[catch {exec {*}$extract_command $script >@ stdout 2>@ stderr} message]} {
        error "extraction of $def failed: $message"
    }
    if {![file exists $spef]} {
        error "extraction of $def wrote no $spef"
    }
}

proc worst_slack {kind} {
    sta::redirect_string_begin
    report_worst_slack -$kind -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "no worst slack in: $text"
    }
    return $value
}

# Bump feeds for the grid analysis: the straps of the net under each of its
# bumps, at the bump's centre line, one point a strap
proc write_bump_sources {net file} {
    global power die_width die_height
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set volts [expr {$net eq "VDD" ? 0.63 : 0.0}]
    set half [expr {$power(bump_square) / 2.0}]
    set sources [open $file w]
    for {set i 0} {$power(bump_offset) + $i * $power(bump_pitch) < $width} {incr i} {
        for {set j 0} {$power(bump_offset) + $j * $power(bump_pitch) < $height} {incr j} {
            if {(($i + $j) % 2 == 0) != ($net eq "VDD")} {
                continue
            }
            set x [expr {$power(bump_offset) + $i * $power(bump_pitch)}]
            set y [expr {$power(bump_offset) + $j * $power(bump_pitch)}]
            foreach strap [m9_straps $net] {
                if {abs($strap - $x) <= $half} {
                    puts $sources "$strap, $y, $power(m89_width), $volts"
                }
            }
        }
    }
    close $sources
    return $file
}

proc m9_straps {net} {
    global power
    set block [ord::get_db_block]
    set centers {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
            }
        }
    }
    return [lsort -real -unique $centers]
}

# Reserved M7 bands with their guard tracks, as {x0 x1} in microns: from the
# west edge of the first guard wire to the east edge of the last
proc m7_bands {die_width half_wire} {
    global m7
    set bands {}
    for {set n 0} {$m7(offset) + ($n * $m7(period) - $m7(guard)) * $m7(pitch) < $die_width} {incr n} {
        set first [expr {$n * $m7(period) - $m7(guard)}]
        set last [expr {$n * $m7(period) + $m7(reserved) - 1 + $m7(guard)}]
        set x0 [expr {max(0.0, $m7(offset) + $first * $m7(pitch) - $half_wire)}]
        set x1 [expr {min($die_width, $m7(offset) + $last * $m7(pitch) + $half_wire)}]
        lappend bands [list $x0 $x1]
    }
    return $bands
}

proc report_stage {name} {
    global layout_dir corner_process
    file mkdir $layout_dir/reports
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $layout_dir/reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 10 > $layout_dir/reports/${name}_hold.rpt
    sta::redirect_file_begin $layout_dir/reports/${name}_summary.txt
    foreach corner [dict keys $corner_process] {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only
    }
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    sta::redirect_file_end
    set summary [open $layout_dir/reports/${name}_summary.txt]
    puts [read $summary]
    close $summary
}

proc save_stage {name} {
    global layout_dir
    file mkdir $layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
}
