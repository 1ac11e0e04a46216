# Procedures of the ECO stage's sessions

# Repair on the routed layout, then legal placement and routing of what
# changed. Filler goes, but the decaps stay where the route stage put them,
# since remove_fillers would take them too and only filler comes back. Cells
# that were placed before the edit are locked, so that only new and resized
# cells move when the placement is made legal again. With_setup 0 repairs
# hold alone. Hold repair keeps to the buffers and may not take setup below
# the ECO's setup margin (see repair_hold). The detailed router runs on one
# thread, as in the route stage, so that it repeats exactly.
proc eco_repair_and_route {with_setup} {
    global eco route finish layout_dir thread_count
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend before [$inst getName]
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    if {$with_setup} {
        repair_timing -setup -setup_margin $eco(setup_margin)
    }
    repair_hold $eco(hold_margin) 0 $eco(setup_margin)
    detailed_placement
    foreach name $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    use_threads 1
    detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
        -output_drc $layout_dir/reports/6_eco_drc.rpt -verbose 1
    use_threads $thread_count
    filler_placement $finish(fill_cells)
    global_connect
    check_placement -verbose
}

# Repair in rounds, each saved as the stage and extracted (extract_spef),
# while the flow's timer reads less than the margins on the extracted wires
# (setup only with with_setup), at most eco(rounds) times: the repair
# judges new wires by estimates, and on one layout's shift session at the
# slow corner hold read 4.2 ps after one round against a 5 ps margin. With
# nothing to repair the stage is saved with the parasitics that the session
# read, since its wires are unchanged. Both corners read the stage's
# parasitics. Returns the number of rounds.
proc eco_repair_rounds {label with_setup stage from} {
    global eco layout_dir corner_process
    set rounds 0
    while {1} {
        set setup [worst_slack max]
        set hold [worst_slack min]
        set short [expr {$hold < $eco(hold_margin) || ($with_setup && $setup < $eco(setup_margin))}]
        if {!$short || $rounds == $eco(rounds)} {
            break
        }
        incr rounds
        puts "$label: repair round $rounds (worst setup $setup ps, worst hold $hold ps)"
        eco_repair_and_route $with_setup
        save_stage $stage
        extract_spef $layout_dir/$stage.def $layout_dir/$stage.spef
        foreach corner [dict keys $corner_process] {
            read_spef -corner $corner $layout_dir/$stage.spef
        }
    }
    if {$rounds == 0} {
        puts "$label: nothing to repair (worst setup $setup ps, worst hold $hold ps); the routing is kept as it was"
        save_stage $stage
        file copy -force $from $layout_dir/$stage.spef
    }
    return $rounds
}
