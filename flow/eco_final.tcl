# Views of the metal-only ECO
# The routed ECO layout is read back, extracted and written out under the
# names that sign-off, the own checks and the hand-off read in a layout
# folder: 6_final.odb, final.def, final.v, final.sdc, final.spef and the
# abstract. Nothing is repaired here, since any change would leave the
# spare cells and the held wires behind.
source [file join [file dirname [info script]] settings.tcl]

set layout_dir [setting ECO_DIR build/eco/layout]
set ::clock_tree_built 1
set_thread_count $thread_count
read_corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/7_route.def
read_constraints
set_wire_values
set block [ord::get_db_block]

# Extraction of the whole layout, as the flow's last stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $layout_dir/final.spef
}
report_stage 7_final

save_stage 6_final
file copy -force $layout_dir/6_final.def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# Abstract for the top, as the main flow writes it
source [file join [file dirname [info script]] abstract.tcl]
write_block_abstract $layout_dir
