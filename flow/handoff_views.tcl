# Hand-off constraints of one mode, from the last stage's database
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting HANDOFF_DIR build/handoff]
set mode [setting HANDOFF_MODE func]

# The mode's files, as sign-off reads them for the grade
# A mode named 1250_func is the 1.25 GHz grade's func, and so on.
set config [setting HANDOFF_CONFIG signoff/kloten_ecc.toml]
set config_mode $mode
if {[regexp {^1250_(.*)$} $mode -> config_mode]} {
    set config [setting HANDOFF_CONFIG_1250 signoff/kloten_ecc_1250.toml]
}
set channel [open $config]
set configuration [read $channel]
close $channel
set sdc_files {}
foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name = "([^"]+)"\s*sdc = \[([^\]]*)\]} $configuration] {
    if {$name eq $config_mode} {
        set sdc_files [regexp -all -inline {[^",\s]+} $files]
    }
}
if {[llength $sdc_files] == 0} {
    error "$config has no mode $config_mode"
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

# Brackets in instance names
# The writer leaves the brackets of escaped Verilog names bare, such as
# u_tap.idcode_shift[1]$_DFFE_PN0P_/CLK, and a strict timer reads those as
# bus bits that the flat netlist does not have. Every bracket of an instance
# or net name is escaped. The pin after the last slash is the cell's own, so
# a bus pin of a memory keeps its index, and so does the net of a port.
set renames {}
foreach {match command names} [regexp -all -inline {get_(pins|cells|nets) \{([^\}]*)\}} $text] {
    set escaped {}
    foreach name [regexp -all -inline {\S+} $names] {
        set pin ""
        if {$command eq "pins"} {
            set slash [string last / $name]
            set pin [string range $name $slash end]
            set name [string range $name 0 $slash-1]
        }
        if {$command ne "nets" || [llength [get_ports -quiet $name]] == 0} {
            set name [string map {{\[} {\[} {\]} {\]} {[} {\[} {]} {\]}} $name]
        }
        lappend escaped $name$pin
    }
    if {[join $escaped] ne $names} {
        dict set renames $match "get_$command {[join $escaped]}"
    }
}
set text [string map $renames $text]
set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$mode: [llength [all_clocks]] clocks, $count driving cells written without their library, [dict size $renames] object names with brackets escaped"

# Logical netlist, from the functional session alone
# Taps, fill and decaps carry no logic and are left out. Every other
# instance stays, spare cells too, since they are in the masks.
if {$mode eq "func"} {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
                lappend physical_only $name
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff_dir/kloten_ecc_logical.v
    puts "$mode: logical netlist written without the [llength $physical_only] tap, fill and decap masters"
}
