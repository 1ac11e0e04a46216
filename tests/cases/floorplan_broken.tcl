# A placed database broken on purpose, which the floorplan check must refuse
source flow/settings.tcl
read_db $layout_dir/2_place.odb
set block [ord::get_db_block]

# A syndrome table turned so that its pins face away from its lanes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_tables.u_syn* [$inst getName]] && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

# A read-return pin moved to the north edge
set port [$block findBTerm {rd_data[0]}]
set pin [lindex [$port getBPins] 0]
set box [$pin getBBox]
set x0 [$box xMin]
set x1 [$box xMax]
set length [expr {[$box yMax] - [$box yMin]}]
set height [[$block getDieArea] yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x0 [expr {$height - $length}] $x1 $height
$pin setPlacementStatus PLACED

# The first M7 band opened
odb::dbObstruction_destroy [lindex [$block getObstructions] 0]

set expected {
    "FAIL slice "
    "FAIL pins: each on its edge, below M7"
    "FAIL pins: order along each edge as in "
    "FAIL M7: a routing blockage over each of "
}

# The derivative's column broken at its middle macro, and the last M9 VSS
# strap removed, which leaves the VSS bumps at x = 175 um two straps
if {$flow_outline eq "compact"} {
    set dbu [$block getDefUnits]
    set middle [$block findInst u_line_buffer.u_mem1.u_macro]
    $middle setPlacementStatus PLACED
    set origin [$middle getLocation]
    $middle setLocation [expr {[lindex $origin 0] + round(1.08 * $dbu)}] [lindex $origin 1]
    foreach wire [[$block findNet VSS] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && abs([$box xMin] + [$box xMax] - 2 * 182.8125 * $dbu) <= 2} {
                odb::dbSBox_destroy $box
            }
        }
    }
    lappend expected "FAIL line buffers: a column at the west core edge" "FAIL west channel: at least " \
        "FAIL M8 and M9: 3 straps of its net across every bump's square"
}

# The 2K derivative's first register of slice 0 moved into slice 1's channel
if {$flow_outline eq "2k"} {
    set listing [open $layout_dir/regions.txt]
    regexp -line {^lane_channel_1 ([-0-9.]+) ([-0-9.]+) } [read $listing] -> x y
    close $listing
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        if {[string first "u_trial_bank.g_slice\[0\]." [string map [list \\ {}] [$inst getName]]] == 0} {
            $inst setLocation [expr {round(($x + 1.0) * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
            break
        }
    }
    lappend expected "FAIL lanes: slice 0's registers in lane channel 0"
}

write_db $layout_dir/floorplan_broken.odb
set listing [open $layout_dir/floorplan_broken_expected.txt w]
puts $listing [join $expected \n]
close $listing
