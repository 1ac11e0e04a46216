# ECO, views: the last session of the last stage. It reads the layout that
# the last shift session left with the functional constraints again, reports it,
# and writes the views that sign-off, the own checks and the hand-off read:
# 6_final.odb, final.def, final.v, final.sdc, final.spef and the abstract.
# It stops before writing them where the functional slack is below the
# ECO's margins, which shift repair can take from setup.
source [file join [file dirname [info script]] settings.tcl]

set last 6_shift_[lindex $eco(shift_corners) end]
set ::clock_tree_built 1
open_stage $layout_dir/$last.odb $layout_dir/$last.spef
report_stage 6_final
require_slack "ECO views" $eco(setup_margin) $eco(hold_margin)
save_stage 6_final
file copy -force $layout_dir/6_final.def $layout_dir/final.def
file copy -force $layout_dir/$last.spef $layout_dir/final.spef
write_verilog $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# Abstract for the top
source [file join [file dirname [info script]] abstract.tcl]
write_block_abstract $layout_dir
