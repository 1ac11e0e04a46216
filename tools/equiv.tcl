# Equivalence of a layout netlist with the RTL: tclsh tools/equiv.tcl NETLIST FOLDER

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message {code 1}} {
    puts stderr "equivalence: $message"
    exit $code
}

proc run {args} {
    if {[catch {exec {*}$args >@ stdout 2>@ stderr} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        fail "[lindex $args 0] ended with $code" [expr {[string is integer -strict $code] && $code > 0 ? $code : 1}]
    }
}

# Copy a netlist without the scan_out port, which only layout drives
proc without_scan_out {source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {![regexp -indices "module\\s+$::top\\s*\\((\[^;\]*)\\);" $text -> ports]} {
        fail "no module $::top in $source"
    }
    set header [string range $text {*}$ports]
    set header [join [lsearch -all -inline -not -regexp [split $header ,] {^\s*scan_out\s*$}] ,]
    set text [string replace $text {*}$ports $header]
    if {[regsub {output\s*\[15:0\]\s*scan_out\s*;} $text {wire [15:0] scan_out;} text] != 1} {
        fail "scan_out is not declared as expected in $source"
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

# One job: the golden and candidate files, and the lines that differ between the two steps
proc write_job {file golden candidate lines} {
    global libraries
    set quoted [join [lmap library $libraries { string cat ' $library ' }] {, }]
    set channel [open $file w]
    puts $channel "input_paths:"
    puts $channel "  - \[[join [lmap path $golden { string cat ' $path ' }] {, }]\]"
    puts $channel "  - \[[join [lmap path $candidate { string cat ' $path ' }] {, }]\]"
    puts $channel "verilog_design1_top: '$::top'"
    puts $channel "verilog_design2_top: '$::top'"
    puts $channel "liberty_files: \[$quoted\]"
    puts $channel "clock: \['clk', 'clk_ctrl', 'tck'\]"
    puts $channel "constants: {scan_mode: 0, scan_en: 0}"
    puts $channel "control_rule: off"
    foreach line $lines {
        puts $channel $line
    }
    puts $channel "threads: 4"
    puts $channel "budget_wall_s: 1800"
    close $channel
}

lassign $argv netlist folder
set top [setting DESIGN_TOP kloten_ecc]
set synth_dir [setting SYNTH_DIR build/synth]
set synthesized $synth_dir/$top.v
foreach file [list $netlist $synthesized] {
    if {$file eq "" || ![file exists $file]} {
        fail "no netlist '$file'"
    }
}

# The checker refuses paths through links and inputs in its own folder
set work [file normalize $folder]
file delete -force $work
file mkdir $work/in

source tools/libraries.tcl
set library_words {}
foreach library $libraries {
    lappend library_words --lib $library
}

# Reference of the RTL
set files [lsort [glob rtl/*.sv]]
set sources [setting RTL_FILES [concat [lsearch -all -inline $files *_pkg.sv] [lsearch -all -inline -not $files *_pkg.sv]]]
set parameters {}
if {[setting LANES ""] ne ""} {
    lappend parameters -G LANES=[setting LANES ""]
}
run gatesyn ref --top $top {*}$parameters {*}$library_words \
    --findings $work/in/reference.found -o $work/in/reference.v {*}$sources

# Netlists
# The clock gates that synthesis added turn back into the enables they hold
# for the proof against the RTL, which pairs no gate with a register. Each
# gate passes an edge exactly when its enable was high before it, and the
# timing checks of the gates' enables hold that in the layout.
run python3 scripts/ungate_netlist.py $synthesized $work/in/ungated.v
without_scan_out $synthesized $work/in/synthesized_core.v
without_scan_out $netlist $work/in/layout_core.v

# Spare flip-flops that a metal-only ECO made registers keep their names in
# the layout, so the copy takes the synthesized names of their registers
# from EQUIV_REGISTERS, lines of 'spare register'.
proc rename_registers {list synthesized target} {
    set channel [open $synthesized]
    set reference [read $channel]
    close $channel
    set channel [open $target]
    set text [read $channel]
    close $channel
    set channel [open $list]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line spare register
        set pattern "\\\\[string map {\[ \\\[ \] \\\] . \\.} $register]\\\$\\S+"
        if {![regexp -- $pattern $reference name]} {
            fail "no register $register in the synthesized netlist"
        }
        set places [regexp -all -inline -indices -- "\\m$spare\\M" $text]
        if {[llength $places] != 1} {
            fail "spare $spare is not one instance of the layout netlist"
        }
        set text [string replace $text {*}[lindex $places 0] "$name "]
        puts "equivalence: $spare stands for $name"
    }
    close $channel
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}
if {[setting EQUIV_REGISTERS ""] ne ""} {
    rename_registers [setting EQUIV_REGISTERS ""] $synthesized $work/in/layout_core.v
}

# Jobs
# We go through the synthesized netlist, because a direct proof of a placed
# netlist against the RTL had no answer after half an hour. The first step
# lets registers go free, since they pair with the RTL's only through the
# hints of the synthesis stages. The second pairs them by name, gates and all.
set hints [file normalize $synth_dir/stages]
if {![file isdirectory $hints]} {
    fail "no stages of synthesis in $hints"
}
write_job $work/synthesis.yaml {in/reference.v in/reference.v.boxes} {in/ungated.v in/reference.v.boxes} \
    [list "mode: replace" "golden_x: free" "coarse_cells: true" "hints: \['$hints'\]" "log_file: 'synthesis.log'"]
write_job $work/layout.yaml in/synthesized_core.v in/layout_core.v [list "log_file: 'layout.log'"]

cd $work
run eqcheck --config synthesis.yaml
puts "equivalence: the synthesized netlist equals the RTL"
run eqcheck --config layout.yaml
puts "equivalence: [file tail $netlist] equals the synthesized netlist, register by register"
