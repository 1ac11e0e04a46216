# Sign-off configuration of kloten_ecc, one flat level

include = ["signoff/kloten_ecc.limits.toml", "signoff/kloten_ecc.common.toml"]
design = "design.json"

# clk_ctrl is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "clk_ctrl"]]

# The synthesis and layout folders can be set with -D synth=DIR -D layout=DIR,
# for a layout built in folders of its own
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/kloten_ecc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 2.0 keeps release 1.2's interface, outline and macro places, so a top
# built on release 1.2 takes its views with nothing moved. The start is a DEF of
# the outline, rows, macros and pins, made by scripts/frozen_start.py from
# release 1.2's final.def.
[frozen]
start = "signoff/kloten_ecc_1.2.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 2.0 rebuilds the logic, spares, decap and routing, never the ports, pin shapes, pin order, outline or macros"

# MBIST with stuck bits forced on the macros' read data, which the ports cannot make
[[extra_bench]]
top = "kecc_mbist_fault_tb"
files = ["tb/kecc_mbist_fault_tb.sv"]
plusargs = ["+test=mbist_fault"]

# A freed entry of a full buffer raced by a line for the trial bank and a
# second line, and trial corrections at every pattern-bit place of the mask.
# The run of resets of many lengths and phases fails on the RTL as the mutant
# check reads it, where an asynchronous reset between clock edges acts
# otherwise, so it runs in make check-release2 only.
[[extra_bench]]
top = "kecc_release2_tb"
files = ["tb/kecc_ref_pkg.sv", "tb/kecc_bench_pkg.sv", "tb/kecc_release2_pkg.sv", "tb/kecc_release2_tb.sv"]
plusargs = ["+test=entry_race +lanes=2", "+test=trial_mask +lanes=2"]

# MBIST status
# The capture takes done one tck cycle after it left its synchronizer, ANDed
# with the synchronizer's output, so done rises a cycle after pass and fail and
# falls at once. Each bit is still a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_running", "u_mbist.mbist_done", "u_mbist.mbist_pass", "u_mbist.mbist_fail"]
reason = "MBIST status from the core into tck, two flops a bit in u_tap.u_status_sync, with done taken into the capture one tck cycle late through u_tap.done_late, so that a capture never reads done ahead of pass and fail"

# Release 2.0's own goals, beside the specification's
# At most 70,000 placed logic cells; the spare stage adds 1,472 spare cells
# (92 clusters of 16), which sign-off's count includes
[[goal]]
figure = "placed_cells"
max = 71472

# Standard cells at most 30 mW on the workload, the block at most 95 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.0

[[goal]]
figure = "power_mw"
max = 95.0
