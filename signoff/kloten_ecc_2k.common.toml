# Sign-off settings that both grades of the 2K-pattern derivative share:
# memories, crossings, scan and the extra benches

# Memories
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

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
reason = "each pin asserts its synchronizer, u_rst_sync_core or u_rst_sync_ctrl, at once and is released through its two flops; the output is the synchronous reset of the flops of its own clock. The fall of rst_n reaches clk_ctrl only at u_axi_slave.take_write and take_read, each a flop that alone decides whether an access starts, and no memory input (make check-reset-paths)"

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

# MBIST with stuck bits forced on the macros' read data, which the ports
# cannot make. The default step sticks every 51st bit of each memory to keep
# the run short; the own checks stick all 2,048.
[[extra_bench]]
top = "kecc_2k_mbist_fault_tb"
files = ["tb/kecc_2k_mbist_fault_tb.sv"]
plusargs = ["+bit_step=51"]

# The block's release 2.0 runs on the derivative: a freed entry of a full
# buffer raced by a line for the trial bank and a second line, with zeros in
# the high halves, and trial corrections at every pattern-bit place of the
# mask, on entries spread over both halves of every pair. The bench loads
# all 2,048 entries before it sets tables_valid.
[[extra_bench]]
top = "kecc_2k_release2_tb"
files = ["tb/kecc_ref_pkg.sv", "tb/kecc_bench_pkg.sv", "tb/kecc_grade_pkg.sv", "tb/kecc_bench_2k_pkg.sv",
         "tb/kecc_release2_pkg.sv", "tb/kecc_2k_release2_pkg.sv", "tb/kecc_2k_release2_tb.sv"]
inc = ["tb"]
plusargs = ["+test=entry_race +lanes=4", "+test=trial_mask +lanes=4"]

# With a mark, words that fit one unmarked device and also the marked device
# plus one symbol outside it, which must not leave corrected, and the table
# staging registers, which read 0 after power-on and after rst_n alone (the
# design description's bench holds at most 12 runs)
[[extra_bench]]
top = "kecc_2k_tb"
files = ["tb/kecc_ref_pkg.sv", "tb/kecc_bench_pkg.sv", "tb/kecc_grade_pkg.sv", "tb/kecc_bench_2k_pkg.sv", "tb/kecc_2k_tb.sv"]
inc = ["tb"]
plusargs = ["+test=both_fit +lanes=4", "+test=staging_reset +lanes=4"]

# MBIST status
# The capture takes done one tck cycle after it left its synchronizer, ANDed
# with the synchronizer's output, so done rises a cycle after pass and fail and
# falls at once. Each bit is still a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_running", "u_mbist.mbist_done", "u_mbist.mbist_pass", "u_mbist.mbist_fail"]
reason = "MBIST status from the core into tck, two flops a bit in u_tap.u_status_sync, with done taken into the capture one tck cycle late through u_tap.done_late, so that a capture never reads done ahead of pass and fail"
