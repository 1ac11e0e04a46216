# Release 1.2 on release 1.1's spare cells
# Each fix follows the patched RTL gate by gate. The registers keep only QN,
# so a name ending in _n below holds the complement of the RTL signal.

# Spares whose pins the router cannot reach on M2 among the held wires
set eco_avoid {spare_c31_sdff_0 spare_c65_aoi21_0 spare_c68_buf_0}

# The core reset leaves its synchronizer through the scan bypass, a NOR2 and
# an AO21 that together select rst_n in scan mode. The AO21's output is
# rst_sync_n, the root of the reset tree.
proc eco_reset_root {} {
    set net [[[eco_register u_rst_sync_core.stage\[1\]] findITerm QN] getNet]
    foreach gate {NOR2 AO21} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match $gate* [[[lindex $loads 0] getMaster] getName]]} {
            error "ECO: the reset bypass is not a NOR2 and an AO21"
        }
        set net [[eco_output [lindex $loads 0]] getNet]
    }
    return $net
}

# E1, an entry released by a staged line is offered in the next cycle
# release_q <= release_entry
# store_valid = free_valid | release_q
# free_entry <= (rst_sync_n & pick_any) ? pick_entry : staged_entry_q
set eco_fix e1

# release_entry is the held lines' release strobe, which the counter of used
# entries and the 64 clear decoders read. The layout has it behind
# u_egress.cur_held and cur_second as !release_entry, on the gate whose
# inverter drives the decoders.
proc eco_release_entry {} {
    set held [eco_tree u_egress.cur_held]
    set found {}
    foreach net [eco_tree u_egress.cur_second] {
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match OR3* [[$gate getMaster] getName]]} {
                continue
            }
            foreach input [$gate getITerms] {
                if {[$input getNet] in $held} {
                    lappend found [[eco_output $gate] getNet]
                }
            }
        }
    }
    if {[llength [lsort -unique $found]] != 1} {
        error "ECO: [llength $found] candidates for release_entry"
    }
    set release_n [lindex $found 0]
    foreach load [$release_n getITerms] {
        set inverter [$load getInst]
        if {![$load isOutputSignal] && [string match INV* [[$inverter getMaster] getName]]} {
            return [[eco_output $inverter] getNet]
        }
    }
    error "ECO: no inverter on [$release_n getName]"
}

set near [eco_register u_line_buffer.free_valid]
set release_q_n [eco_flop u_line_buffer.free_valid [eco_release_entry] u_line_buffer.release_q]
set store_valid [eco_gate nand2 $near [list A [eco_value u_line_buffer.free_valid 0] B $release_q_n]]
eco_insert u_line_buffer.free_valid [eco_gate inv $near [list A $store_valid]]

# free_valid's D is rst_sync_n & pick_any, the select of the pick, and
# free_entry's D is rst_sync_n & pick_entry, which is 0 whenever the select is.
# The new D is therefore D | (staged_entry_q & !select), an OAI21 on the
# complements, so that the late select passes one gate. An OAI22 with both B
# pins on one net serves as well. Each half of the bits has a select buffer.
set pick_any [eco_d_net u_line_buffer.free_valid]
set selects [list [eco_gate buf [eco_register u_line_buffer.free_entry\[1\]] [list A $pick_any]] \
    [eco_gate buf [eco_register u_line_buffer.free_entry\[4\]] [list A $pick_any]]]
for {set bit 0} {$bit < 6} {incr bit} {
    set free_name u_line_buffer.free_entry\[$bit\]
    set near [eco_register $free_name]
    set select [lindex $selects [expr {$bit / 3}]]
    set pick_entry_n [eco_gate inv $near [list A [eco_d_net $free_name]]]
    set staged_entry_n [eco_value u_line_buffer.staged_entry_q\[$bit\] 0]
    if {[eco_nearest_function {oai21 oai22} $near] eq "oai21"} {
        set entry [eco_gate oai21 $near [list A1 $staged_entry_n A2 $select B $pick_entry_n]]
    } else {
        set entry [eco_gate oai22 $near [list A1 $staged_entry_n A2 $select B1 $pick_entry_n B2 $pick_entry_n]]
    }
    eco_set_d $free_name $entry
}

# E2, a held line poisoned for missing tables raises IRQ_STATUS bit 4
# ev_held_poisoned = ev_buffer_valid & (ev_buffer_source == 7) & cur_held
# irq_status[4] takes it like ev_pending_set, after the synchronous reset.
# Two of the source registers sit 60 um south of the status register, so
# their values are taken where their trees already reach the registers.
set eco_fix e2
set near [eco_register u_regs.irq_status\[4\]]
set source_low [eco_gate nor2 $near [list A [eco_value_near u_egress.ev_buffer_source\[0\] 0 $near] \
    B [eco_value_near u_egress.ev_buffer_source\[1\] 0 $near]]]
set source_high [eco_gate nor2 $near [list A [eco_value_near u_egress.ev_buffer_source\[2\] 0 $near] \
    B [eco_value_near u_egress.ev_buffer_valid 0 $near]]]
set pending_n [eco_gate nand2 $near [list A $source_low B $source_high]]
set poisoned [eco_gate nor2 $near [list A $pending_n B [eco_value_near u_egress.cur_held 0 $near]]]
set core_reset_n [eco_tree_net [eco_reset_root] $near]
set status_d_n [eco_gate aoi21 $near [list A1 $poisoned A2 $core_reset_n B [eco_d_net u_regs.irq_status\[4\]]]]
eco_set_d u_regs.irq_status\[4\] [eco_gate inv $near [list A $status_d_n]]

# E3, done reaches the MBIST capture one tck cycle after pass and fail
# done_capture = status_sync[1] & done_late
set eco_fix e3
set done_name u_tap.u_status_sync.q\[1\]
set near [eco_register $done_name]
set done_n [eco_value $done_name 0]
set done_late_n [eco_flop $done_name [eco_raw $done_name] u_tap.done_late]
set capture [eco_gate nor2 $near [list A $done_n B $done_late_n]]
eco_insert $done_name [eco_gate inv $near [list A $capture]]

# E4, nothing starts in a core reset
# In S_IDLE with rst_sync_n low, the readies and the state keep their idle
# values: each D becomes D & !(idle & core reset), one AOI21 on !D
# The core reset comes from a buffer of the reset tree near the slave, at most
# three levels below the root, since the leaves arrive too late for clk_ctrl
# and the root lies 170 um away.
set eco_fix e4
set near [eco_register u_axi_slave.state\[0\]]
set core_reset [eco_tree_net [eco_reset_root] $near 0 3]
set busy_low [eco_gate nand2 $near [list A [eco_value u_axi_slave.state\[0\] 0] B [eco_value u_axi_slave.state\[1\] 0]]]
set idle [eco_gate nor2 $near [list A $busy_low B [eco_value u_axi_slave.state\[2\] 1]]]
foreach name {s_axi_awready s_axi_wready s_axi_arready state[0] state[1] state[2]} {
    set register u_axi_slave.$name
    set near [eco_register $register]
    set d_n [eco_gate inv $near [list A [eco_d_net $register]]]
    if {[eco_nearest_function {aoi21 aoi22} $near] eq "aoi21"} {
        eco_set_d $register [eco_gate aoi21 $near [list A1 $idle A2 $core_reset B $d_n]]
    } else {
        eco_set_d $register [eco_gate aoi22 $near [list A1 $idle A2 $core_reset B1 $d_n B2 $d_n]]
    }
}
