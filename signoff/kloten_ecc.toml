# Sign-off configuration of kloten_ecc, one flat level

include = ["signoff/kloten_ecc.limits.toml", "signoff/kloten_ecc.common.toml"]
design = "design.json"

# clk_ctrl is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "clk_ctrl"]]

# The layout folder can be set with -D layout=DIR, for a copy of the layout
[vars]
layout = "build/layout"

[files]
synth = "build/synth/kloten_ecc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.1 keeps release 1.0's interface and macro places. The start is a DEF of
# its outline, rows, macros and pins, made by scripts/frozen_start.py from
# release 1.0's final.def.
[frozen]
start = "signoff/kloten_ecc_1.0.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spare cells, decap and the M7 straps change cells and supply wiring, never the ports, pin shapes, pin order, outline or macros"

# MBIST with stuck bits forced on the macros' read data, which the ports cannot make
[[extra_bench]]
top = "kecc_mbist_fault_tb"
files = ["tb/kecc_mbist_fault_tb.sv"]
plusargs = ["+test=mbist_fault"]

# MBIST status
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_running", "u_mbist.mbist_done", "u_mbist.mbist_pass", "u_mbist.mbist_fail"]
reason = "MBIST status from the core into tck, two flops a bit in u_tap.u_status_sync. The bits resolve independently, so a capture can read done without its result (erratum E3, fixed in release 1.2)"

