# Extraction of a routed DEF into SPEF, in OpenROAD, as the finish and ECO
# sessions call it (extract_spef in settings.tcl). The layout tool's own
# extraction gave the nets more capacitance than sign-off's OpenRCX with the
# same rules: on a compact layout a median 9.6% over all nets, about 1.45
# times the ground capacitance on the AXI port nets, which put the driving
# cells' delay 5 ps late and left scan-shift hold at the slow corner 8 ps
# better in the flow than in sign-off (run 97). So the flow extracts here,
# with the kit's rules and via resistances.
source [file join [file dirname [info script]] settings.tcl]

set def [setting EXTRACT_DEF ""]
set spef [setting EXTRACT_SPEF ""]
if {$def eq "" || $spef eq ""} {
    error "extract.tcl needs EXTRACT_DEF and EXTRACT_SPEF"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
# The kit's via resistances, from its wire values file, where they are in
# kOhm for its Liberty units; with no Liberty read here they are set on the
# cut layers in ohms
set rc_file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    error "no via resistance in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
