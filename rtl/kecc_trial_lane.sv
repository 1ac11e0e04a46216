// One trial lane of the trial bank
//
// A lane takes one pattern contribution from its staging register and moves it from device to
// device, one trial every cycle. We count devices from the marked device, as if it were device 0,
// so both the moves and the erasure locator are multiplications by constants. A trial hits when
// the locator check of the moved contribution equals that of the line (check_target), that is,
// when the line without the pattern fits the marked device alone.

module kecc_trial_lane
  import kecc_pkg::*;
  import kecc_trial_pkg::*;
#(
  parameter int FIRST = 1,
  parameter int STRIDE = 1
) (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          stage_request,
  input  logic [127:0]  pattern,
  input  logic          load_request,
  input  logic          wrap_request,
  input  logic [63:0]   check_target,
  output logic          hit
);

  localparam gf_t [7:0] FIRST_FACTORS = move_factors(FIRST);
  localparam gf_t [7:0] FIRST_WRAP_FACTORS = move_factors(FIRST - 10);
  localparam gf_t [7:0] STEP_FACTORS = move_factors(STRIDE);
  localparam gf_t [7:0] STEP_WRAP_FACTORS = move_factors(STRIDE - 10);

  logic          stage_write;
  logic          load;
  logic          wrap;
  logic [127:0]  staged;
  logic [127:0]  moved;
  logic [127:0]  moved_next;
  logic [7:0]    mismatch;
  logic [7:0]    mismatch_q;

  // Control flops
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_write <= 1'b0;
      load <= 1'b0;
      wrap <= 1'b0;
    end else begin
      stage_write <= stage_request;
      load <= load_request;
      wrap <= wrap_request;
    end
  end

  // Pattern staging
  always_ff @(posedge clk) begin
    if (stage_write) begin
      staged <= pattern;
    end
  end

  // Next device
  // A move that passes device 9 goes back to device 0, so it is ten devices shorter.
  generate
    if (FIRST == STRIDE) begin : g_shared_move
      logic [127:0] source;
      assign source = load ? staged : moved;
      for (genvar c = 0; c < 2; c++) begin : g_codeword
        assign moved_next[64*c +: 64] = wrap ? move_syndromes(source[64*c +: 64], STEP_WRAP_FACTORS)
                                             : move_syndromes(source[64*c +: 64], STEP_FACTORS);
      end
    end else begin : g_separate_move
      logic [127:0] first;
      logic [127:0] next;
      for (genvar c = 0; c < 2; c++) begin : g_codeword
        assign first[64*c +: 64] = wrap ? move_syndromes(staged[64*c +: 64], FIRST_WRAP_FACTORS)
                                        : move_syndromes(staged[64*c +: 64], FIRST_FACTORS);
        assign next[64*c +: 64] = wrap ? move_syndromes(moved[64*c +: 64], STEP_WRAP_FACTORS)
                                       : move_syndromes(moved[64*c +: 64], STEP_FACTORS);
      end
      assign moved_next = load ? first : next;
    end
  endgenerate

  always_ff @(posedge clk) begin
    moved <= moved_next;
  end

  // Locator check
  always_comb begin
    logic [31:0] difference;
    for (int c = 0; c < 2; c++) begin
      difference = locator_check(moved[64*c +: 64]) ^ check_target[32*c +: 32];
      for (int i = 0; i < 4; i++) begin
        mismatch[4*c + i] = |difference[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch;
    hit <= ~|mismatch_q;
  end

endmodule
