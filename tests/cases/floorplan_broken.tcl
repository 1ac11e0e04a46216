# A placed database broken on purpose, which the floorplan check must refuse
source flow/settings.tcl
read_db $layout_dir/2_place.odb
set block [ord::get_db_block]

# A syndrome table turned so that its pins face away from its lanes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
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

write_db $layout_dir/floorplan_broken.odb
