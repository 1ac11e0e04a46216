# Sign-off configuration of the compact derivative at the 1.125 GHz grade, one flat level
# The derivative's layout is closed at the 1.25 GHz grade
# (signoff/kloten_ecc_c_1250.toml) and signed off here against the
# specification's limits with its own outline.

include = ["signoff/kloten_ecc_c.limits.toml", "signoff/kloten_ecc.common.toml", "signoff/kloten_ecc_c.outline.toml"]
design = "design.json"

# clk_ctrl is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "clk_ctrl"]]

# The same synthesis as the block's, and the derivative's own layout folder.
# Both can be set with -D synth=DIR -D layout=DIR, and both grades read the
# same ones.
[vars]
synth = "build/synth"
layout = "build/layout_c"

[files]
synth = "$synth/kloten_ecc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes: the grade's periods, case analysis, then clocks, port budgets and
# exceptions
[[mode]]
name = "func"
sdc = ["constraints/grade_1125.sdc", "constraints/func.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1125.sdc", "constraints/shift.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_1125.sdc", "constraints/mbist.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

# The locked bench's workload: 25.6 GB/s, 5 lines in 14 cycles
[power]
workload = "test=workload,lanes=2"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 4.0's own goals at this grade, beside the specification's
# At most 74,000 placed logic cells. Sign-off's count includes the spare
# cells, so the bound is 74,000 plus the derivative's 1,328 spares (83
# clusters of 16).
[[goal]]
figure = "placed_cells"
max = 75328

# Standard cells at most 30 mW on the workload, the block at most 66 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.0

[[goal]]
figure = "power_mw"
max = 66.0
