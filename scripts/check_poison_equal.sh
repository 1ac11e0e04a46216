#!/bin/bash
# Proves a pending-poison vector equal to release 1.2's at its ports in every cycle after reset, by sby and PDR
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 REFERENCE CANDIDATE OUT (REFERENCE is release 1.2's kecc_poison_vector.sv)" >&2
    exit 2
fi
reference=$(realpath -e "$1")
candidate=$(realpath -e "$2")
out=$3

rm -rf "$out"
mkdir -p "$out"
cd "$out"

# Reference under its own name
sed 's/^module kecc_poison_vector /module kecc_poison_vector_release_1_2 /' "$reference" > reference.sv
cp "$candidate" candidate.sv
if ! grep -q '^module kecc_poison_vector_release_1_2 ' reference.sv || ! grep -q '^module kecc_poison_vector ' candidate.sv; then
    echo "FAIL: kecc_poison_vector not found in $reference or $candidate"
    exit 1
fi

# Miter
# Reset is held in the first cycle only, and every input, reset and take included, is free after it.
# Registers without a reset start at any value, in both copies independently.
cat > poison_miter.sv <<'EOF'
module poison_miter (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic [3:0]      set_valid,
  input  logic [3:0][7:0] set_tag,
  input  logic [3:0][1:0] set_cause,
  input  logic            take
);

  logic       reference_valid;
  logic [7:0] reference_tag;
  logic [1:0] reference_cause;
  logic       reference_seen;
  logic       candidate_valid;
  logic [7:0] candidate_tag;
  logic [1:0] candidate_cause;
  logic       candidate_seen;

  kecc_poison_vector_release_1_2 u_reference (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .set_valid  (set_valid),
    .set_tag    (set_tag),
    .set_cause  (set_cause),
    .pick_valid (reference_valid),
    .pick_tag   (reference_tag),
    .pick_cause (reference_cause),
    .take       (take),
    .set_seen   (reference_seen)
  );

  kecc_poison_vector u_candidate (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .set_valid  (set_valid),
    .set_tag    (set_tag),
    .set_cause  (set_cause),
    .pick_valid (candidate_valid),
    .pick_tag   (candidate_tag),
    .pick_cause (candidate_cause),
    .take       (take),
    .set_seen   (candidate_seen)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_sync_n);
    end else begin
      assert (candidate_valid == reference_valid);
      assert (candidate_tag == reference_tag);
      assert (candidate_cause == reference_cause);
      assert (candidate_seen == reference_seen);
    end
  end

endmodule
EOF

# Unbounded proof
cat > poison_equal.sby <<'EOF'
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top poison_miter poison_miter.sv reference.sv candidate.sv
prep -top poison_miter

[files]
poison_miter.sv
reference.sv
candidate.sv
EOF

status=0
timeout 1800 sby -f poison_equal.sby > sby.log 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' sby.log; then
    echo "PASS: $candidate equals $reference at every port in every cycle after reset (PDR, unbounded)"
else
    echo "FAIL: $candidate differs from $reference or the proof did not finish (status $status, see $out/sby.log)"
    grep -m1 'asserted in frame' sby.log || true
    exit 1
fi
