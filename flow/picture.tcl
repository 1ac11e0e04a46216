# Layout picture from a stage's DEF
source [file join [file dirname [info script]] settings.tcl]

set def_file [setting PICTURE_DEF $layout_dir/2_place.def]
set image [setting PICTURE_PNG $layout_dir/kloten_ecc.png]
# The viewer draws standard cells only at a quarter micron a pixel or finer
set resolution [setting PICTURE_RESOLUTION 0.25]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# The display controls need the full GUI, which cannot write images here, so
# the supply wiring, its pins and the M7 keep-outs are dropped from this
# session to let the cells show.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Instance names only where no standard cells crowd them, as on the floorplan
set labels [setting PICTURE_LABELS 0]
save_image -resolution $resolution -display_option [list Misc/Instances/Names $labels] \
    -display_option {Instances/Physical/* false} $image
