# Router reports with faults at released pins of a branch net, alone and with
# faults that must still count: tclsh tests/cases/eco_branch_report.tcl FOLDER
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]

proc elapsed {} {
    return "0.0 s"
}

set dbu 1000
set released_boxes [dict create net_a {{100000 200000 100200 200400}}]
set released_names [dict create net_a {{u_core.q[3]$_DFF_P_/QN} u_core.n1/A}]
if {[llength $argv] != 1} {
    puts "usage: tclsh tests/cases/eco_branch_report.tcl FOLDER"
    exit 1
}
set work [file normalize [lindex $argv 0]]
file mkdir $work

proc entry {type sources box} {
    return "violation type: $type\n\tsrcs: $sources\n\tbbox = $box on Layer M1\n"
}
set released [string cat \
    [entry Short {net:net_a iterm:u_core.q\[3\]$_DFF_P_/QN} {(100.0100, 200.0100) - (100.0200, 200.0300)}] \
    [entry {Min Area} net:net_a {(100.0000, 200.1000) - (100.0180, 200.1220)}] \
    [entry {Metal Spacing} {net:net_a iterm:u_core.n1/A} {(100.1000, 200.2000) - (100.1090, 200.2140)}]]
set cases [dict create \
    released $released \
    other_net [string cat $released [entry Short {net:net_a net:net_b} {(90.0000, 50.0000) - (90.0180, 50.0110)}]] \
    other_pin [string cat $released [entry Short {net:net_a iterm:u_core.n2/B} {(100.0100, 200.0100) - (100.0200, 200.0300)}]] \
    far_area [string cat $released [entry {Min Area} net:net_a {(120.0000, 200.1000) - (120.0180, 200.1220)}]] \
    other_branch [string cat $released [entry Short {net:net_c iterm:u_core.q\[3\]$_DFF_P_/QN} {(100.0100, 200.0100) - (100.0200, 200.0300)}]] \
    unparsed [string cat $released "violation type: Short\n\tbbox = (1, 2) - (3, 4)\n"]]

set failures 0
dict for {name text} $cases {
    set path [file join $work $name.rpt]
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    set failed [catch {count_violations $path} message]
    set expected [expr {$name ne "released"}]
    if {$failed != $expected} {
        puts "FAIL $name: the count [expr {$failed ? "failed" : "passed"}] ($message)"
        incr failures
    } else {
        puts "ok $name: [expr {$failed ? $message : "passed"}]"
    }
}
if {[catch {count_violations [file join $work missing.rpt]}] == 0} {
    puts "FAIL missing report: the count passed"
    incr failures
}
exit [expr {$failures > 0}]
