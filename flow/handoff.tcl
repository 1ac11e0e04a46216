# Hand-off timing model of one corner, from the finished layout
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting HANDOFF_DIR build/handoff]
set corner [setting HANDOFF_CORNER slow]
set process [dict get {slow SS typical TT fast FF} $corner]
set sdc_files [list $handoff_dir/work/model.sdc]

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
read_spef $layout_dir/final.spef

# Model
# The constraints have no driving cells, since the clock port's driver
# would otherwise be counted into every arc of the model.
puts "$corner: setup [worst_slack max] ps, hold [worst_slack min] ps"
write_timing_model -corner $corner -library_name kloten_ecc_$corner -cell_name $design \
    $handoff_dir/kloten_ecc_$corner.lib
