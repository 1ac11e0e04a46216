# Sign-off configuration of the 2K-pattern derivative at the 1.25 GHz grade, one flat level
# The same synthesis, DEF and GDS as signoff/kloten_ecc_2k.toml, signed off
# against the grade's limits, with the grade's own workload.

include = ["signoff/kloten_ecc_2k_1250.limits.toml", "signoff/kloten_ecc_2k.common.toml", "signoff/kloten_ecc_2k.outline.toml"]
design = "design_2k_1250.json"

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
sdc = ["constraints/grade_1250.sdc", "constraints/func.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1250.sdc", "constraints/shift.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_1250.sdc", "constraints/mbist.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

# The grade's workload: 38.4 GB/s, 12 lines in every 25 cycles
[power]
workload = "test=workload_9600,lanes=4"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 5.0's own goals at this grade, beside the specification's
# At most 82,000 placed logic cells, spares apart, as at the 1.125 GHz grade
[[goal]]
figure = "placed_cells"
max = 83648

# Standard cells at most 44 mW on the grade's workload, the block at most 103 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 44.0

[[goal]]
figure = "power_mw"
max = 103.0
