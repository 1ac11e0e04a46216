# Power grid: rails, M5/M6 mesh over cells and memories, M7 in the block's own tracks, M8/M9 at the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offsets count from the core's edge to a strap's centre
proc strap_offset {center origin} {
    return [format %.4f [expr {$center - $origin}]]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# Rails and lower mesh
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -spacing $power(m5_spacing) \
    -pitch $power(m5_pitch) -offset $power(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $power(m6_width) -spacing $power(m6_spacing) \
    -pitch $power(m6_pitch) -offset $power(m6_offset)

# M7: one VDD and one VSS strap in each stretch of the block's own tracks,
# repeating with the reserved bands every 192 tracks
# The pair stands 16 tracks apart near the stretch's west end, so that both
# rails cross every SRAM equally often and both reach the core's east edge,
# which a wider pair left without VSS.
set m7_vdd [expr {$m7(offset) + $power(m7_vdd_track) * $m7(pitch)}]
set m7_vss [expr {$m7(offset) + $power(m7_vss_track) * $m7(pitch)}]
add_pdn_stripe -grid core -layer M7 -width $power(m7_width) -pitch [expr {$m7(period) * $m7(pitch)}] \
    -offset [strap_offset $m7_vdd $core_x0] -spacing [expr {$m7_vss - $m7_vdd - $power(m7_width)}]

# M8 and M9: a VDD and a VSS strap every 6.25 um, an eighth of the bump
# pitch, set so that every bump's 16 um square holds three straps of its own
# net, whichever net the bump carries
set vdd_center [expr {$power(bump_offset) - $power(m89_pitch) / 4.0}]
set vdd_center [expr {$vdd_center - floor($vdd_center / $power(m89_pitch)) * $power(m89_pitch)}]
set m89_spacing [expr {$power(m89_pitch) / 2.0 - $power(m89_width)}]
# Where a strap's last pair crosses the core edge, the grid generator drops
# the outer strap unless the straps may leave the core; the derivative's run
# on to the die edge (flow/settings.tcl).
set strap_reach {}
if {$power(straps_to_die_edge)} {
    set strap_reach {-extend_to_boundary -allow_out_of_core}
}
foreach {layer origin} [list M8 $core_y0 M9 $core_x0] {
    add_pdn_stripe -grid core -layer $layer -width $power(m89_width) -pitch $power(m89_pitch) \
        -offset [strap_offset $vdd_center $origin] -spacing $m89_spacing {*}$strap_reach
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6-M7 cuts stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default M8-M9 arrays break the wide-metal rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: the M5 straps cross their M4 supply pins
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
