# Hand-off timing model of one mode and corner, from the last stage's database
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting HANDOFF_DIR build/handoff]
set corner [setting HANDOFF_CORNER slow]
set mode [setting HANDOFF_MODE func]
set process [dict get {slow SS typical TT fast FF} $corner]
set sdc_files [list $handoff_dir/work/model_$mode.sdc]

# The functional models keep the names that they were first handed off with
set library [dict get {func kloten_ecc shift kloten_ecc_shift} $mode]_$corner

# One corner a session
# With two corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the top.
set_thread_count 1
define_corners $corner
foreach file [corner_libraries $process] {
    read_liberty $file
}

set ::clock_tree_built 1
read_db $layout_dir/6_final.odb
read_constraints
set_wire_values
read_spef $handoff_dir/kloten_ecc_$corner.spef

# Parasitics on every net that has a load
# Adder carry outputs that drive nothing have no net in the SPEF, so only
# drivers with loads count. A SPEF of another layout leaves many.
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "$corner: parasitics partly missing:\n$annotation"
}
set loaded {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set terminal [$block findITerm $name]
    if {$terminal eq "NULL"} {
        lappend loaded $name
        continue
    }
    set net [$terminal getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded] > 0} {
    error "$corner: [llength $loaded] drivers with loads have no parasitics in $handoff_dir/kloten_ecc_$corner.spef, such as [lrange $loaded 0 4]"
}
puts "$corner: parasitics on every loaded net ($count unannotated drivers have no load)"

# Model
# The constraints have no driving cells, since the clock port's driver
# would otherwise be counted into every arc of the model.
puts "$mode $corner: setup [worst_slack max] ps, hold [worst_slack min] ps"
write_timing_model -corner $corner -library_name $library -cell_name $design $handoff_dir/$library.lib
