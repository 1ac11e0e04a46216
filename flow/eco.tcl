# ECO round on the finished layout: timing repair on extracted parasitics, then an incremental route
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $layout_dir/5_final.odb
set block [ord::get_db_block]
set eco_dir $layout_dir/eco
file mkdir $eco_dir
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Parasitics: sign-off's extraction of each corner where it exists, else the flow's own
set signoff_parasitics [setting ECO_SPEF_DIR build/signoff/kloten_ecc/parasitics]
dict for {corner process} $corner_process {
    if {[file exists $signoff_parasitics/$corner.spef]} {
        read_spef -corner $corner $signoff_parasitics/$corner.spef
    } else {
        read_spef -corner $corner $layout_dir/final.spef
    }
}
set layout_dir $eco_dir
report_stage 6_eco_before

# Edits
# Cells that were placed before the edit are locked, so that only new and
# resized cells move when the placement is made legal again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend before [$inst getName]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)
detailed_placement
foreach name $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# Route, fill and write the ECO's own views
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $eco_dir/reports/6_eco_drc.rpt -verbose 1
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose
save_stage 6_eco
file copy -force $eco_dir/6_eco.def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_sdc $eco_dir/final.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $eco_dir/final.spef
}
report_stage 6_eco
