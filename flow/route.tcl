# Routing: global route, repair on its wires, decap, detailed route, antenna check
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage $layout_dir/3_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
foreach {layer adjustment} $route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, judged for congestion before anything else
# The router stops with an error where overflow is left. Edges that only
# exceed the adjusted capacity still have tracks; their count is recorded.
file mkdir $layout_dir/reports
set congestion_report $layout_dir/reports/4_route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
    error "global route ends with overflow: $message"
}
set crowded 0
if {[file exists $congestion_report]} {
    set crowded [regexp -all -line {^violation type} [read [open $congestion_report]]]
}
puts "global route: no overflow, $crowded gcell edges over the adjusted capacity"

# Repair on the global routes
# Hold cells and legalization move wires about, and the routes that follow
# can be longer than those the first round saw, so a second round repairs
# on the updated routes.
proc repair_on_routes {} {
    global route hold_options
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route(setup_margin)
    repair_hold $route(hold_margin)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
repair_on_routes
repair_on_routes
report_stage 4_groute

# Detailed routing goes ahead only with timing nearly met
require_slack "global route" $route(least_setup_slack) $route(least_hold_slack)
save_stage 4_groute

# ROUTE_STOP=global ends the stage here, to judge a layout before detailed
# routing
if {[setting ROUTE_STOP ""] eq "global"} {
    exit
}

# Decap where the grid drops most, fed at the bumps
# Activity propagated without vectors multiplies through the syndrome's XOR
# trees to toggle rates far beyond one a cycle, so a flat activity stands in
# for the workload here.
set_power_activity -global -activity $route(power_activity) -duty 0.5
analyze_power_grid -net VDD -corner slow -vsrc [write_bump_sources VDD $layout_dir/reports/vdd_bumps.vsrc]
insert_decap -target_cap $route(decap_target) -cells $route(decap_cells)
global_connect
set decaps 0
foreach inst [$block getInsts] {
    if {[regexp {^DECAP} [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "decap: $decaps cells"

# Detailed route
# On several threads the router's last repair windows finish in a different
# order from run to run, and a few nets come out routed differently. On one
# thread it repeats exactly, for about a minute more.
use_threads 1
detailed_route -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -output_drc $layout_dir/reports/4_route_drc.rpt -verbose 1
use_threads $thread_count
check_antennas -report_file $layout_dir/reports/4_route_antenna.rpt

save_stage 4_route
