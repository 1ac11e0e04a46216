// Errors-only decoder for up to four symbol errors in each codeword of a buffered line.
// One reformulated inversionless Berlekamp-Massey array (3t+1 cells) runs codeword 0 and then
// codeword 1, and hands each locator to a five-lane Chien search that keeps up to four roots
// with their Forney terms. A shared divider finishes the values 31 cycles after the accept.

module kecc_decoder
  import kecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         dec_req_valid,
  output logic         dec_req_ready,
  input  logic [5:0]   dec_req_entry,
  input  logic [127:0] dec_req_syndrome,
  output logic         dec_done_valid,
  output logic [5:0]   dec_done_entry,
  output logic         dec_done_ok,
  output logic [239:0] dec_done_corr,
  output logic [3:0]   dec_done_count
);

  localparam int T = 4;
  localparam int CELLS = 3 * T + 1;
  localparam int LANES = 5;
  localparam int SLOTS = 4;

  // Schedule, in steps after the accepting edge
  localparam logic [4:0] LAST_ITERATION_0 = 5'd7;
  localparam logic [4:0] LAST_ITERATION_1 = 5'd15;
  localparam logic [4:0] FIRST_DIVIDE_0 = 5'd16;
  localparam logic [4:0] FIRST_DIVIDE_1 = 5'd24;
  localparam logic [4:0] LAST_STEP = 5'd29;

  // Chien constants: lane j tests locator alpha^(base + j) at x = alpha^-(base + j)
  function automatic gf_t [LANES-1:0][4:0] lane_powers(int offset);
    gf_t [LANES-1:0][4:0] powers;
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < 5; i++) begin
        powers[j][i] = gf_alpha_pow(-(i + offset) * j);
      end
    end
    return powers;
  endfunction

  function automatic gf_t [4:0] step_powers(int offset);
    gf_t [4:0] powers;
    for (int i = 0; i < 5; i++) begin
      powers[i] = gf_alpha_pow(-(i + offset) * LANES);
    end
    return powers;
  endfunction

  localparam gf_t [LANES-1:0][4:0] LOCATOR_POWER = lane_powers(0);
  localparam gf_t [LANES-1:0][4:0] EVALUATOR_POWER = lane_powers(2 * T);
  localparam gf_t [4:0] LOCATOR_STEP = step_powers(0);
  localparam gf_t [4:0] EVALUATOR_STEP = step_powers(2 * T);
  localparam gf_t [255:0] INVERSE = gf_inv_table();

  // Clock gate
  logic gated_clk;
  logic busy;
  logic clock_enable;

  assign clock_enable = !rst_sync_n || dec_req_valid || busy || dec_done_valid;

  kecc_clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequencing
  logic       accept;
  logic [4:0] step;
  logic [5:0] entry;
  logic [63:0] second_syndrome;

  assign dec_req_ready = !busy;
  assign accept = dec_req_valid && dec_req_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      step <= '0;
      dec_done_valid <= 1'b0;
    end else begin
      dec_done_valid <= busy && (step == LAST_STEP);
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != LAST_STEP);
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      entry <= dec_req_entry;
      second_syndrome <= dec_req_syndrome[127:64];
    end
  end

  assign dec_done_entry = entry;

  // Berlekamp-Massey array
  gf_t [CELLS-1:0] delta;
  gf_t [CELLS-1:0] theta;
  gf_t             gamma;
  logic signed [4:0] order;
  gf_t [CELLS-1:0] next_delta;
  gf_t [CELLS-1:0] next_theta;
  gf_t             next_gamma;
  logic signed [4:0] next_order;
  logic            update;
  logic [63:0]     load_syndrome;
  logic            load;

  always_comb begin
    update = (delta[0] != 8'h00) && (order >= 0);
    for (int i = 0; i < CELLS; i++) begin
      next_delta[i] = gf_mul(theta[i], delta[0]);
      if (i + 1 < CELLS) begin
        next_delta[i] = next_delta[i] ^ gf_mul(delta[i + 1], gamma);
      end
      next_theta[i] = update ? ((i + 1 < CELLS) ? delta[i + 1] : 8'h00) : theta[i];
    end
    next_gamma = update ? delta[0] : gamma;
    next_order = update ? -order - 5'sd1 : order + 5'sd1;
  end

  assign load = accept || (busy && step == LAST_ITERATION_0);
  assign load_syndrome = accept ? dec_req_syndrome[63:0] : second_syndrome;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= (i < 2 * T) ? load_syndrome[8*i +: 8] : ((i == CELLS - 1) ? 8'h01 : 8'h00);
        theta[i] <= (i < 2 * T) ? load_syndrome[8*i +: 8] : ((i == CELLS - 1) ? 8'h01 : 8'h00);
      end
      gamma <= 8'h01;
      order <= '0;
    end else if (busy && step <= LAST_ITERATION_1) begin
      delta <= next_delta;
      theta <= next_theta;
      gamma <= next_gamma;
      order <= next_order;
    end
  end

  // Locator length of each codeword, and whether it fits within T
  logic [1:0]      length_ok;
  logic [1:0][2:0] length;
  logic            handover;
  logic            handover_word;

  assign handover = busy && (step == LAST_ITERATION_0 || step == LAST_ITERATION_1);

  assign handover_word = (step == LAST_ITERATION_1);

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n) begin
      length_ok <= '0;
      length <= '0;
    end else if (handover) begin
      length_ok[handover_word] <= (next_order >= 0);
      length[handover_word] <= 3'((5'sd8 - next_order) >>> 1);
    end
  end

  // Chien search registers: locator terms and evaluator terms times x^8
  gf_t [4:0]  locator_term;
  gf_t [T-1:0] evaluator_term;
  logic [2:0] chien_step;
  logic       searching;

  assign searching = busy && step > LAST_ITERATION_0 && step < FIRST_DIVIDE_1;

  always_ff @(posedge gated_clk) begin
    if (handover) begin
      locator_term <= next_delta[2*T:T];
      evaluator_term <= next_delta[T-1:0];
    end else if (searching) begin
      for (int i = 0; i < 5; i++) begin
        locator_term[i] <= gf_mul_const(locator_term[i], LOCATOR_STEP[i]);
      end
      for (int i = 0; i < T; i++) begin
        evaluator_term[i] <= gf_mul_const(evaluator_term[i], EVALUATOR_STEP[i]);
      end
    end
  end

  assign chien_step = step[2:0];

  // Chien lanes
  logic [LANES-1:0] hit;
  gf_t [LANES-1:0]  numerator;
  gf_t [LANES-1:0]  denominator;
  gf_t              sum;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      sum = '0;
      denominator[j] = '0;
      numerator[j] = '0;
      for (int i = 0; i < 5; i++) begin
        sum = sum ^ gf_mul_const(locator_term[i], LOCATOR_POWER[j][i]);
      end
      for (int i = 1; i < 5; i += 2) begin
        denominator[j] = denominator[j] ^ gf_mul_const(locator_term[i], LOCATOR_POWER[j][i]);
      end
      for (int i = 0; i < T; i++) begin
        numerator[j] = numerator[j] ^ gf_mul_const(evaluator_term[i], EVALUATOR_POWER[j][i]);
      end
      hit[j] = (sum == 8'h00);
    end
  end

  // Root slots, filled in order of position
  logic                          search_word;
  logic [1:0][2:0]               roots;
  logic [1:0][SLOTS-1:0][5:0]    slot_symbol;
  logic [1:0][SLOTS-1:0][7:0]    slot_value;
  logic [1:0][SLOTS-1:0][7:0]    slot_denominator;
  logic [LANES-1:0][2:0]         rank;
  logic [2:0]                    found;

  assign search_word = (step > LAST_ITERATION_1);

  always_comb begin
    found = roots[search_word];
    for (int j = 0; j < LANES; j++) begin
      rank[j] = found;
      found = (hit[j] && found != 3'd7) ? found + 3'd1 : found;
    end
  end

  // Divider in three steps: pick a denominator, invert it, multiply its numerator
  logic       dividing;
  logic       divide_word;
  logic [2:0] divide_phase;
  logic [1:0] divide_slot;
  gf_t        divide_operand;
  gf_t        divide_inverse;

  assign divide_word = (step >= FIRST_DIVIDE_1);
  assign divide_phase = divide_word ? 3'(step - FIRST_DIVIDE_1) : 3'(step - FIRST_DIVIDE_0);
  assign divide_slot = divide_phase[1:0] - 2'd2;
  assign dividing = busy && step >= FIRST_DIVIDE_0 && (step < FIRST_DIVIDE_0 + 5'd6 || step >= FIRST_DIVIDE_1);

  always_ff @(posedge gated_clk) begin
    divide_operand <= slot_denominator[divide_word][divide_phase[1:0]];
    divide_inverse <= INVERSE[divide_operand];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n || accept) begin
      roots <= '0;
    end else if (searching) begin
      roots[search_word] <= found;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (searching) begin
      for (int j = 0; j < LANES; j++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (hit[j] && rank[j] == 3'(s)) begin
            slot_symbol[search_word][s] <= 6'(LANES * chien_step + j);
            slot_value[search_word][s] <= numerator[j];
            slot_denominator[search_word][s] <= denominator[j];
          end
        end
      end
    end
    if (dividing && divide_phase >= 3'd2) begin
      slot_value[divide_word][divide_slot] <= gf_mul(slot_value[divide_word][divide_slot], divide_inverse);
    end
  end

  // Result
  logic [1:0] word_ok;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      word_ok[c] = length_ok[c] && (roots[c] == length[c]);
    end
  end

  assign dec_done_ok = &word_ok;
  assign dec_done_count = dec_done_ok ? 4'(roots[0]) + 4'(roots[1]) : 4'd0;

  always_comb begin
    dec_done_corr = '0;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        dec_done_corr[(8*c + s)*15 +: 15] = {dec_done_ok && (3'(s) < roots[c]), slot_symbol[c][s], slot_value[c][s]};
      end
    end
  end

endmodule
