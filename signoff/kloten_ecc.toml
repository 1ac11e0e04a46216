# Sign-off configuration of kloten_ecc, one flat level

include = "signoff/kloten_ecc.limits.toml"
design = "design.json"

# clk_ctrl is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "clk_ctrl"]]

[files]
synth = "build/synth/kloten_ecc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes: case analysis first, then clocks, port budgets and exceptions
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/clocks.sdc", "constraints/ports.sdc", "constraints/exceptions.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The kit ships no model for this one
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, released through u_rst_sync_core and u_rst_sync_ctrl"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizers are bypassed and the tester drives the resets directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, clears the TAP flops directly and is released with tck stopped or TMS high"

# TAP and core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
reason = "MBIST run bit from tck into the core, two flops in u_mbist.u_run_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_running", "u_mbist.mbist_done", "u_mbist.mbist_pass", "u_mbist.mbist_fail"]
reason = "MBIST status from the core into tck, two flops a bit in u_tap.u_status_sync"

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL leaves scan_in unread and scan_out low"

# Workload activity and the bumps that feed the grid
# Each C4 bump feeds the M9 straps of its net inside a 16 um square around its
# centre at (25 + 50i, 25 + 50j) um, VDD where i + j is even. We give four
# points on each of its two straps.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 22.5, 19.0], ["M9", 22.5, 23.0], ["M9", 22.5, 27.0], ["M9", 22.5, 31.0],
    ["M9", 32.5, 19.0], ["M9", 32.5, 23.0], ["M9", 32.5, 27.0], ["M9", 32.5, 31.0],
    ["M9", 22.5, 119.0], ["M9", 22.5, 123.0], ["M9", 22.5, 127.0], ["M9", 22.5, 131.0],
    ["M9", 32.5, 119.0], ["M9", 32.5, 123.0], ["M9", 32.5, 127.0], ["M9", 32.5, 131.0],
    ["M9", 72.5, 69.0], ["M9", 72.5, 73.0], ["M9", 72.5, 77.0], ["M9", 72.5, 81.0],
    ["M9", 82.5, 69.0], ["M9", 82.5, 73.0], ["M9", 82.5, 77.0], ["M9", 82.5, 81.0],
    ["M9", 122.5, 19.0], ["M9", 122.5, 23.0], ["M9", 122.5, 27.0], ["M9", 122.5, 31.0],
    ["M9", 132.5, 19.0], ["M9", 132.5, 23.0], ["M9", 132.5, 27.0], ["M9", 132.5, 31.0],
    ["M9", 122.5, 119.0], ["M9", 122.5, 123.0], ["M9", 122.5, 127.0], ["M9", 122.5, 131.0],
    ["M9", 132.5, 119.0], ["M9", 132.5, 123.0], ["M9", 132.5, 127.0], ["M9", 132.5, 131.0],
    ["M9", 172.5, 69.0], ["M9", 172.5, 73.0], ["M9", 172.5, 77.0], ["M9", 172.5, 81.0],
    ["M9", 182.5, 69.0], ["M9", 182.5, 73.0], ["M9", 182.5, 77.0], ["M9", 182.5, 81.0],
    ["M9", 222.5, 19.0], ["M9", 222.5, 23.0], ["M9", 222.5, 27.0], ["M9", 222.5, 31.0],
    ["M9", 232.5, 19.0], ["M9", 232.5, 23.0], ["M9", 232.5, 27.0], ["M9", 232.5, 31.0],
    ["M9", 222.5, 119.0], ["M9", 222.5, 123.0], ["M9", 222.5, 127.0], ["M9", 222.5, 131.0],
    ["M9", 232.5, 119.0], ["M9", 232.5, 123.0], ["M9", 232.5, 127.0], ["M9", 232.5, 131.0],
]
sources.VSS = [
    ["M9", 17.5, 69.0], ["M9", 17.5, 73.0], ["M9", 17.5, 77.0], ["M9", 17.5, 81.0],
    ["M9", 27.5, 69.0], ["M9", 27.5, 73.0], ["M9", 27.5, 77.0], ["M9", 27.5, 81.0],
    ["M9", 67.5, 19.0], ["M9", 67.5, 23.0], ["M9", 67.5, 27.0], ["M9", 67.5, 31.0],
    ["M9", 77.5, 19.0], ["M9", 77.5, 23.0], ["M9", 77.5, 27.0], ["M9", 77.5, 31.0],
    ["M9", 67.5, 119.0], ["M9", 67.5, 123.0], ["M9", 67.5, 127.0], ["M9", 67.5, 131.0],
    ["M9", 77.5, 119.0], ["M9", 77.5, 123.0], ["M9", 77.5, 127.0], ["M9", 77.5, 131.0],
    ["M9", 117.5, 69.0], ["M9", 117.5, 73.0], ["M9", 117.5, 77.0], ["M9", 117.5, 81.0],
    ["M9", 127.5, 69.0], ["M9", 127.5, 73.0], ["M9", 127.5, 77.0], ["M9", 127.5, 81.0],
    ["M9", 167.5, 19.0], ["M9", 167.5, 23.0], ["M9", 167.5, 27.0], ["M9", 167.5, 31.0],
    ["M9", 177.5, 19.0], ["M9", 177.5, 23.0], ["M9", 177.5, 27.0], ["M9", 177.5, 31.0],
    ["M9", 167.5, 119.0], ["M9", 167.5, 123.0], ["M9", 167.5, 127.0], ["M9", 167.5, 131.0],
    ["M9", 177.5, 119.0], ["M9", 177.5, 123.0], ["M9", 177.5, 127.0], ["M9", 177.5, 131.0],
    ["M9", 217.5, 69.0], ["M9", 217.5, 73.0], ["M9", 217.5, 77.0], ["M9", 217.5, 81.0],
    ["M9", 227.5, 69.0], ["M9", 227.5, 73.0], ["M9", 227.5, 77.0], ["M9", 227.5, 81.0],
]
