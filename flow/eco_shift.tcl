# ECO, scan shift part: sessions of the last stage after the functional one.
# The flow's other stages time the functional clocks alone. In shift, tck
# reaches every register through its clock mux, where the functional clocks
# meet other trees: the clk_ctrl registers, whose functional input has the
# balancing delay cells ahead of the mux, see tck about 55 ps after the clk
# registers. So these sessions time the layout in sign-off's shift mode, with
# the same constraint files, one corner a session as sign-off does: the port
# budgets count from the register at the mean clock arrival, and with several
# corners loaded that register is another one. Each session repairs hold,
# in rounds on the extracted wires, where the flow's timer reads less than
# the ECO's margin, and routes what changed; the next corner's session reads
# its result. A session stops where its timer still reads less. Setup in shift has the test clock's 20 ns; the views
# session reads functional setup again.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

set process [setting ECO_SHIFT_CORNER ""]
set index [lsearch -exact $eco(shift_corners) $process]
if {$index < 0} {
    error "ECO_SHIFT_CORNER is one of $eco(shift_corners), not '$process'"
}
set from [expr {$index == 0 ? "6_eco" : "6_shift_[lindex $eco(shift_corners) [expr {$index - 1}]]"}]
set stage 6_shift_$process
set corner_process [list $process $process]

set sdc_files $shift_sdc_files
set ::clock_tree_built 1
open_stage $layout_dir/$from.odb $layout_dir/$from.spef
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
report_stage ${stage}_before

eco_repair_rounds "ECO shift $process" 0 $stage $layout_dir/$from.spef
report_stage $stage
require_slack "ECO shift $process" $eco(setup_margin) $eco(hold_margin)
