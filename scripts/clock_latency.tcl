# Clock insertion at the register clock pins of a built tree
#
# As the target check counts it (rising arrival at the latest corner, SRAMs
# and clock gates left out), but on placement parasitics, so that any stage
# from the tree on can be read. LATENCY_ODB names the database.

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(LATENCY_ODB)
estimate_parasitics -placement
foreach clock {clk clk_ctrl} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "latency %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
              $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}
