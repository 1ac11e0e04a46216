# Abstract for the top
# The block's M7 blockages keep its own router off the top's tracks, but the
# abstract must show those tracks open, so they are dropped from the session
# before it is written. The abstract is then read back, and any M7 shape in a
# band stops the flow.
proc write_block_abstract {layout_dir} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set m7_layer [[ord::get_db_tech] findLayer M7]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7_layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $layout_dir/kloten_ecc.lef

    set bands [m7_bands [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[$m7_layer getWidth] / 2.0 / $dbu}]]
    set layer ""
    set in_band 0
    set abstract [open $layout_dir/kloten_ecc.lef]
    foreach line [split [read $abstract] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+} $line -> x0 x1]} {
            foreach band $bands {
                if {$x0 < [lindex $band 1] && [lindex $band 0] < $x1} {
                    incr in_band
                }
            }
        }
    }
    close $abstract
    if {$in_band > 0} {
        error "the abstract has $in_band M7 shapes on the top's reserved tracks"
    }
    puts "abstract: [llength $bands] reserved M7 bands open"
}
