# Equivalence of a layout netlist with the RTL in functional mode, run from the project's root
#
# tclsh tools/equiv.tcl NETLIST FOLDER

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc run {args} {
    if {[catch {exec {*}$args >@ stdout 2>@ stderr} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        puts stderr "equivalence: [lindex $args 0] ended with $code"
        exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 1}]
    }
}

lassign $argv netlist folder
if {$netlist eq "" || ![file exists $netlist]} {
    puts stderr "equivalence: no netlist '$netlist'"
    exit 1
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

# Reference
# Layout drives scan_out, which the RTL ties low, so the reference leaves it out
set files [lsort [glob rtl/*.sv]]
set sources [setting RTL_FILES [concat [lsearch -all -inline $files *_pkg.sv] [lsearch -all -inline -not $files *_pkg.sv]]]
run gatesyn ref --top kloten_ecc -G LANES=[setting LANES 4] {*}$library_words \
    --remove-port scan_out --findings $work/in/reference.found -o $work/in/reference.v {*}$sources

# Netlist without scan_out
set text [read [set channel [open $netlist]]][close $channel]
if {![regexp -indices {module\s+kloten_ecc\s*\(([^;]*)\);} $text -> ports]} {
    puts stderr "equivalence: no module kloten_ecc in $netlist"
    exit 1
}
set header [string range $text {*}$ports]
set header [join [lsearch -all -inline -not -regexp [split $header ,] {^\s*scan_out\s*$}] ,]
set text [string replace $text {*}$ports $header]
set count [regsub {output\s*\[15:0\]\s*scan_out\s*;} $text {wire [15:0] scan_out;} text]
if {$count != 1} {
    puts stderr "equivalence: scan_out is not declared as expected in $netlist"
    exit 1
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# Job
# Scan is held off, and with three clocks the glitch rule is left to the
# crossings check of sign-off.
set quoted [join [lmap library $libraries { string cat ' $library ' }] {, }]
set hints [file normalize [setting SYNTH_DIR build/synth]/stages]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: 'kloten_ecc'"
puts $channel "verilog_design2_top: 'kloten_ecc'"
puts $channel "liberty_files: \[$quoted\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'clk_ctrl', 'tck'\]"
puts $channel "constants: {scan_mode: 0, scan_en: 0}"
puts $channel "control_rule: off"
if {[file isdirectory $hints]} {
    puts $channel "hints: \['$hints'\]"
}
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'equiv.log'"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 1800"
close $channel

cd $work
run eqcheck --config job.yaml
puts "equivalence: [file tail $netlist] equals the RTL"
