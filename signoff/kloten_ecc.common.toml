# Sign-off settings that both grades of the block share: memories, crossings,
# scan, the frozen interface, the extra benches and the power sources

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

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL leaves scan_in unread and scan_out low"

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

# The bumps that feed the grid (each grade names its workload)
# Each C4 bump feeds the M9 straps of its net inside a 16 um square around its
# centre at (25 + 50i, 25 + 50j) um, VDD where i + j is even. With straps every
# 6.25 um, three of its own net lie in that square, and we give four points on
# each.
[power]
sources.VDD = [
    ["M9", 17.1875, 19], ["M9", 17.1875, 23], ["M9", 17.1875, 27], ["M9", 17.1875, 31],
    ["M9", 23.4375, 19], ["M9", 23.4375, 23], ["M9", 23.4375, 27], ["M9", 23.4375, 31],
    ["M9", 29.6875, 19], ["M9", 29.6875, 23], ["M9", 29.6875, 27], ["M9", 29.6875, 31],
    ["M9", 17.1875, 119], ["M9", 17.1875, 123], ["M9", 17.1875, 127], ["M9", 17.1875, 131],
    ["M9", 23.4375, 119], ["M9", 23.4375, 123], ["M9", 23.4375, 127], ["M9", 23.4375, 131],
    ["M9", 29.6875, 119], ["M9", 29.6875, 123], ["M9", 29.6875, 127], ["M9", 29.6875, 131],
    ["M9", 67.1875, 69], ["M9", 67.1875, 73], ["M9", 67.1875, 77], ["M9", 67.1875, 81],
    ["M9", 73.4375, 69], ["M9", 73.4375, 73], ["M9", 73.4375, 77], ["M9", 73.4375, 81],
    ["M9", 79.6875, 69], ["M9", 79.6875, 73], ["M9", 79.6875, 77], ["M9", 79.6875, 81],
    ["M9", 117.188, 19], ["M9", 117.188, 23], ["M9", 117.188, 27], ["M9", 117.188, 31],
    ["M9", 123.438, 19], ["M9", 123.438, 23], ["M9", 123.438, 27], ["M9", 123.438, 31],
    ["M9", 129.688, 19], ["M9", 129.688, 23], ["M9", 129.688, 27], ["M9", 129.688, 31],
    ["M9", 117.188, 119], ["M9", 117.188, 123], ["M9", 117.188, 127], ["M9", 117.188, 131],
    ["M9", 123.438, 119], ["M9", 123.438, 123], ["M9", 123.438, 127], ["M9", 123.438, 131],
    ["M9", 129.688, 119], ["M9", 129.688, 123], ["M9", 129.688, 127], ["M9", 129.688, 131],
    ["M9", 167.188, 69], ["M9", 167.188, 73], ["M9", 167.188, 77], ["M9", 167.188, 81],
    ["M9", 173.438, 69], ["M9", 173.438, 73], ["M9", 173.438, 77], ["M9", 173.438, 81],
    ["M9", 179.688, 69], ["M9", 179.688, 73], ["M9", 179.688, 77], ["M9", 179.688, 81],
    ["M9", 217.188, 19], ["M9", 217.188, 23], ["M9", 217.188, 27], ["M9", 217.188, 31],
    ["M9", 223.438, 19], ["M9", 223.438, 23], ["M9", 223.438, 27], ["M9", 223.438, 31],
    ["M9", 229.688, 19], ["M9", 229.688, 23], ["M9", 229.688, 27], ["M9", 229.688, 31],
    ["M9", 217.188, 119], ["M9", 217.188, 123], ["M9", 217.188, 127], ["M9", 217.188, 131],
    ["M9", 223.438, 119], ["M9", 223.438, 123], ["M9", 223.438, 127], ["M9", 223.438, 131],
    ["M9", 229.688, 119], ["M9", 229.688, 123], ["M9", 229.688, 127], ["M9", 229.688, 131],
]
sources.VSS = [
    ["M9", 20.3125, 69], ["M9", 20.3125, 73], ["M9", 20.3125, 77], ["M9", 20.3125, 81],
    ["M9", 26.5625, 69], ["M9", 26.5625, 73], ["M9", 26.5625, 77], ["M9", 26.5625, 81],
    ["M9", 32.8125, 69], ["M9", 32.8125, 73], ["M9", 32.8125, 77], ["M9", 32.8125, 81],
    ["M9", 70.3125, 19], ["M9", 70.3125, 23], ["M9", 70.3125, 27], ["M9", 70.3125, 31],
    ["M9", 76.5625, 19], ["M9", 76.5625, 23], ["M9", 76.5625, 27], ["M9", 76.5625, 31],
    ["M9", 82.8125, 19], ["M9", 82.8125, 23], ["M9", 82.8125, 27], ["M9", 82.8125, 31],
    ["M9", 70.3125, 119], ["M9", 70.3125, 123], ["M9", 70.3125, 127], ["M9", 70.3125, 131],
    ["M9", 76.5625, 119], ["M9", 76.5625, 123], ["M9", 76.5625, 127], ["M9", 76.5625, 131],
    ["M9", 82.8125, 119], ["M9", 82.8125, 123], ["M9", 82.8125, 127], ["M9", 82.8125, 131],
    ["M9", 120.312, 69], ["M9", 120.312, 73], ["M9", 120.312, 77], ["M9", 120.312, 81],
    ["M9", 126.562, 69], ["M9", 126.562, 73], ["M9", 126.562, 77], ["M9", 126.562, 81],
    ["M9", 132.812, 69], ["M9", 132.812, 73], ["M9", 132.812, 77], ["M9", 132.812, 81],
    ["M9", 170.312, 19], ["M9", 170.312, 23], ["M9", 170.312, 27], ["M9", 170.312, 31],
    ["M9", 176.562, 19], ["M9", 176.562, 23], ["M9", 176.562, 27], ["M9", 176.562, 31],
    ["M9", 182.812, 19], ["M9", 182.812, 23], ["M9", 182.812, 27], ["M9", 182.812, 31],
    ["M9", 170.312, 119], ["M9", 170.312, 123], ["M9", 170.312, 127], ["M9", 170.312, 131],
    ["M9", 176.562, 119], ["M9", 176.562, 123], ["M9", 176.562, 127], ["M9", 176.562, 131],
    ["M9", 182.812, 119], ["M9", 182.812, 123], ["M9", 182.812, 127], ["M9", 182.812, 131],
    ["M9", 220.312, 69], ["M9", 220.312, 73], ["M9", 220.312, 77], ["M9", 220.312, 81],
    ["M9", 226.562, 69], ["M9", 226.562, 73], ["M9", 226.562, 77], ["M9", 226.562, 81],
    ["M9", 232.812, 69], ["M9", 232.812, 73], ["M9", 232.812, 77], ["M9", 232.812, 81],
]
