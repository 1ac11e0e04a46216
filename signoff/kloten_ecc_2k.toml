# Sign-off configuration of the 2K-pattern derivative at the 1.125 GHz grade, one flat level
# The derivative's layout is closed at the 1.25 GHz grade
# (signoff/kloten_ecc_2k_1250.toml) and signed off here against the
# specification's limits with the tables at 2,048 entries.

include = ["signoff/kloten_ecc_2k.limits.toml", "signoff/kloten_ecc_2k.common.toml", "signoff/kloten_ecc_2k.outline.toml"]
design = "design_2k.json"

# clk_ctrl is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "clk_ctrl"]]

# The derivative's own synthesis and layout folders. Both can be set with
# -D synth=DIR -D layout=DIR, and both grades read the same ones.
[vars]
synth = "build/synth_2k"
layout = "build/layout_2k"

[files]
synth = "$synth/kloten_ecc_2k.v"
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
workload = "test=workload,lanes=4"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 5.0's own goals at this grade, beside the specification's
# At most 82,000 placed logic cells. Sign-off's count includes the spare
# cells, so the bound is 82,000 plus the derivative's 1,648 spares (103
# clusters of 16).
[[goal]]
figure = "placed_cells"
max = 83648

# Standard cells at most 33 mW on the workload, the block at most 88 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.0

[[goal]]
figure = "power_mw"
max = 88.0
