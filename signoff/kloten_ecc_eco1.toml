# Sign-off configuration of release 1.2, the metal-only ECO on release 1.1

include = ["signoff/kloten_ecc.limits.toml", "signoff/kloten_ecc.common.toml"]
design = "build/eco1/src/design.json"

# clk_ctrl is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "clk_ctrl"]]

# The layout folders can be set with -D, for copies of the layouts
[vars]
layout = "build/layout"
eco = "build/eco1/layout"

# The design is release 1.1's RTL with eco/release_1.2.patch applied, built by
# make in build/eco1/src and synthesized there
[files]
synth = "build/eco1/synth/kloten_ecc.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Metal only: release 1.1's cells, masters, places and fill, its interface,
# and every layer that the ECO does not route on stay as they were
[frozen]
start = "$layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fix is wired from release 1.1's spare cells and routed on M2 to M4 alone, so no cell moves and the upper layers, the power grid and the interface stay as they were"

# MBIST with stuck bits forced on the macros' read data. The run that forces
# the status synchronizers out of step binds a module into the TAP, which the
# mutant runs cannot, so make runs it on the RTL (check-eco1-status-skew).
[[extra_bench]]
top = "kecc_mbist_fault_tb"
files = ["build/eco1/src/tb/kecc_mbist_fault_tb.sv"]
plusargs = ["+test=mbist_fault"]

# MBIST status
# The capture takes done one tck cycle after it left its synchronizer, ANDed
# with the synchronizer's output, so done rises a cycle after pass and fail and
# falls at once. Each bit is still a two-flop synchronizer; the bench forces
# them out of step at the capture.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_running", "u_mbist.mbist_done", "u_mbist.mbist_pass", "u_mbist.mbist_fail"]
reason = "MBIST status from the core into tck, two flops a bit in u_tap.u_status_sync, with done taken into the capture one tck cycle late through u_tap.done_late, so that a capture never reads done ahead of pass and fail"

# ECO targets
[[goal]]
figure = "nets_rerouted"
max = 150
