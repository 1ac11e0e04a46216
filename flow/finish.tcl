# Finish: filler cells in every row, then the flow's own extraction, which the
# ECO stage reads. The views that sign-off and the hand-off read are written
# by the ECO stage, the last of the chain.
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $layout_dir/4_route.odb

# Fill every row
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

save_stage 5_finish

# Parasitics and timing on them
# The saved DEF is extracted (extract_spef), and the file is read back for
# each corner, so that both corners are timed on the same wires.
extract_spef $layout_dir/5_finish.def $layout_dir/5_finish.spef
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $layout_dir/5_finish.spef
}
report_stage 5_finish
