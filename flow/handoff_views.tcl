# Hand-off constraints of one mode, from the last stage's database
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting HANDOFF_DIR build/handoff]
set mode [setting HANDOFF_MODE func]

# The mode's files, as sign-off reads them
set channel [open signoff/kloten_ecc.toml]
set configuration [read $channel]
close $channel
set sdc_files {}
foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name = "([^"]+)"\s*sdc = \[([^\]]*)\]} $configuration] {
    if {$name eq $mode} {
        set sdc_files [regexp -all -inline {[^",\s]+} $files]
    }
}
if {[llength $sdc_files] == 0} {
    error "signoff/kloten_ecc.toml has no mode $mode"
}

# Slow and fast on the handed-off parasitics
# The port budgets refer to the register nearest the mean clock arrival at
# both corners, which is chosen from the routed tree. The SDC is written from
# this session so that the choice is fixed in it, and the top reads plain
# commands without the helper that made it.
set_thread_count 1
read_corners
set ::clock_tree_built 1
read_db $layout_dir/6_final.odb
read_constraints
set_wire_values
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $handoff_dir/kloten_ecc_$corner.spef
}
puts "$mode: setup [worst_slack max] ps, hold [worst_slack min] ps"
set file $handoff_dir/kloten_ecc_$mode.sdc
write_sdc -digits 4 $file

# The driving cells are written with the slow corner's library, which a
# session of another corner lacks. The library is dropped, so that the cell
# is found at whichever corner reads the file.
set channel [open $file]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$mode: [llength [all_clocks]] clocks, $count driving cells written without their library"
