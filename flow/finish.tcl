# Finish: filler cells, final database, DEF, netlist, constraints and parasitics
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $layout_dir/4_route.odb

# Fill every row
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_final
file copy -force $layout_dir/5_final.def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# Parasitics and timing on them
# The extracted file is read back for each corner, so that both corners are
# timed on the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $layout_dir/final.spef
}
report_stage 5_final
