# laypnr's own options for the layout flow. open_stage in flow/settings.tcl
# sources this file in every stage after the settings, when LAYOUT_HOOKS
# names it (tools.mk does).

# Hold repair pads only the ends that miss the hold margin. By default
# laypnr's repair_timing -hold also keeps slack in hand at ends that meet the
# margin narrowly: on the global routes of one layout it found 3 ends below
# the 5 ps margin and put in 1,027 hold buffers.
set hold_options {-hold_missed_only}
