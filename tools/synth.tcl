# Synthesis of a top level at the slow corner, run from the project's root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# DESIGN_TOP names the top, kloten_ecc or the 2K derivative's kloten_ecc_2k
set top [setting DESIGN_TOP kloten_ecc]
set out [setting SYNTH_DIR build/synth]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# Libraries
source tools/libraries.tcl
foreach library $libraries {
    read_liberty $library
}

# Cells
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to the QN flops
# that layout swaps for SDFH and SDFL. Scan flops come only from layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7*}

# Clock gates
# An enable shared by four or more register bits becomes a kit clock gate in
# place of the hold muxes, so idle registers see no clock edge. The gates come
# with their test enable tied low, and layout joins it to scan_en.
if {[setting CLOCK_GATING 1]} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}

# Registers
# We keep every register of the RTL under its own name and polarity, so that
# the checks against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset bypass
# The reset synchronizer is built as a module of its own, so that its
# scan_mode mux stays one cell. Merged into the logic behind it, the reset pin
# would seem to reach every register through gates that case analysis cannot
# cut, and the crossings check would fail.
set_keep_hierarchy -in_place kecc_rst_sync

# With KEEP_MODULES set, every module stays and its cells are grouped into it
# afterwards, for the size split by unit. Logic is still optimised across the
# borders, so the total stays close to the flat run's. The synchronizer
# exceptions name flattened pins and find nothing in that run.
set keep_modules [setting KEEP_MODULES 0]
if {$keep_modules} {
    set_keep_hierarchy -all -across
}

# Design
# Packages come first, so that every use finds them already read
set files [lsort [glob rtl/*.sv]]
set sources [setting RTL_FILES [concat [lsearch -all -inline $files *_pkg.sv] [lsearch -all -inline -not $files *_pkg.sv]]]

# LANES from the environment, else the RTL's own default
set parameters {}
if {[setting LANES ""] ne ""} {
    lappend parameters -parameter LANES=[setting LANES ""]
}
read_rtl -top $top {*}$parameters {*}$sources

# Constraints of the functional mode, at the 1.25 GHz grade
# The grade file only sets the periods, which the SDC reader here would keep
# for that file alone, so it is sourced as Tcl.
set timing_mode func
source constraints/grade_1250.sdc
foreach sdc {func clocks ports exceptions} {
    read_sdc -read_dir /opt/signoff constraints/$sdc.sdc
}

# Sign-off counts port budgets from the registers' clock edge, so the clocks
# arrive here with no tree in front of the registers
set_clock_latency 0 [all_clocks]

# Results
if {$keep_modules} {
    synthesize
    write_netlist $out/$top.v
    report_results > $out/results.rpt
    report_cell_usage > $out/cells.rpt
    report_design_area > $out/area.rpt
} else {
    synthesize -stages $out/stages
    write_netlist -flat $out/$top.v
    report_results > $out/results.rpt
    report_cell_usage -flat > $out/cells.rpt
    report_design_area > $out/area.rpt
    report_checks -path_count 20 > $out/timing.rpt
}
