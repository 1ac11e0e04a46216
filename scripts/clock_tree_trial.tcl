# The tree step alone on a placed layout, with trial settings
#
# TRIAL_PLACE names the 2_place.odb and TRIAL_DIR the folder for 3_cts.def.
# TRIAL_SIZE, TRIAL_DIAMETER and TRIAL_OPTIONS stand in for the flow's
# cluster size, cluster diameter and extra tree options. CTS_ARGS comes from
# the tool include as in the flow. Only the tree is built: no memory moves,
# clock balance or repair, which leave the leaf buffers as they are.

source flow/settings.tcl
set trial_dir $::env(TRIAL_DIR)
set size [setting TRIAL_SIZE $cts(cluster_size)]
set diameter [setting TRIAL_DIAMETER $cts(cluster_diameter)]
set extra [setting TRIAL_OPTIONS ""]

open_stage $::env(TRIAL_PLACE)
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# Memory clock pins off the tree, as in flow/cts.tcl
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set pin [[$iterm getInst] findITerm CLK]
        }
    }
    $pin disconnect
}

# Tree
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
puts "trial: cluster size $size, diameter $diameter um, options {$cts(options) $extra}"
clock_tree_synthesis {*}$cts(options) {*}$extra -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_size $size -sink_clustering_max_diameter $diameter

# Counts
set leaves 0
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name]} {
        incr leaves
    }
    if {[string match clkbuf_* $name]} {
        incr buffers
    }
}
puts "trial: $leaves leaf buffers, $buffers clock buffers"
file mkdir $trial_dir
write_def $trial_dir/3_cts.def
