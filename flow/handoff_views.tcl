# Hand-off constraints and port list, from the finished layout
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting HANDOFF_DIR build/handoff]
set sdc_files {
    constraints/func.sdc
    constraints/clocks.sdc
    constraints/ports.sdc
    constraints/exceptions.sdc
}

# Both corners on extracted wires, as at sign-off
# The port budgets refer to a register near the mean clock arrival, which is
# chosen from the routed tree, so the SDC is written from this session.
set_thread_count 1
read_corners
set ::clock_tree_built 1
read_db $layout_dir/6_final.odb
read_constraints
set_wire_values
foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $layout_dir/final.spef
}
write_sdc -digits 4 $handoff_dir/kloten_ecc.sdc

# Ports for the checks of the abstract and the models
set ports [open $handoff_dir/work/ports.txt w]
foreach terminal [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    puts $ports "[$terminal getName] [string tolower [$terminal getIoType]] [string tolower [$terminal getSigType]]"
}
close $ports
