# Slow-corner Liberty for synthesis and equivalence

# The first file sets the units (ps, fF), and the macros come last
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
# The design's own SRAMs, as make takes them from its design description
set memories {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
if {[info exists ::env(MEMORY_MASTERS)] && $::env(MEMORY_MASTERS) ne ""} {
    set memories $::env(MEMORY_MASTERS)
}
foreach memory $memories {
    lappend libraries $nldm/$memory.lib
}
