// Direct decoder for two symbol errors a codeword, one codeword a cycle in two stages. Stage 1
// forms Peterson's determinant D and the locator D x^2 + A x + B from S0..S3, searches the 40
// locators for its roots and checks that it also generates S4..S7. Stage 2 takes the lower root
// X and the values Y_high = (S1 + S0 X) D / A and Y_low = Y_high + S0, which hold because
// X_low + X_high = A / D. A single symbol error lies inside one device, where the caller's
// device test already corrects it, so we do not test for one here.

module kecc_fast_decoder
  import kecc_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] in_syndrome,
  output logic        found,
  output logic [3:0]  found_device,
  output logic [1:0]  out_count,
  output logic [29:0] out_corr
);

  // alpha^(2i) for the 40 symbols
  function automatic gf_t [NUM_SYMBOLS-1:0] locator_square_table();
    gf_t [NUM_SYMBOLS-1:0] squares;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      squares[i] = locator(2 * i);
    end
    return squares;
  endfunction

  localparam gf_t [NUM_SYMBOLS-1:0] LOCATOR = locator_table();
  localparam gf_t [NUM_SYMBOLS-1:0] LOCATOR_SQUARE = locator_square_table();
  localparam gf_t [255:0] INVERSE = gf_inv_table();

  gf_t [7:0] syndrome;

  assign syndrome = in_syndrome;

  // Determinant and locator terms
  gf_t determinant;
  gf_t term_a;
  gf_t term_b;

  always_comb begin
    determinant = gf_mul(syndrome[0], syndrome[2]) ^ gf_square(syndrome[1]);
    term_a = gf_mul(syndrome[0], syndrome[3]) ^ gf_mul(syndrome[1], syndrome[2]);
    term_b = gf_mul(syndrome[1], syndrome[3]) ^ gf_square(syndrome[2]);
  end

  // Roots of D x^2 + A x + B among the 40 locators
  logic [NUM_SYMBOLS-1:0] root;

  always_comb begin
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      root[i] = ((gf_mul_const(determinant, LOCATOR_SQUARE[i]) ^ gf_mul_const(term_a, LOCATOR[i]) ^ term_b) == 8'h00);
    end
  end

  // D S_(j+2) + A S_(j+1) + B S_j for j = 2..5, since j = 0, 1 hold by construction
  gf_t [5:2] residual;

  always_comb begin
    for (int j = 2; j < 6; j++) begin
      residual[j] = gf_mul(determinant, syndrome[j + 2]) ^ gf_mul(term_a, syndrome[j + 1]) ^ gf_mul(term_b, syndrome[j]);
    end
  end

  // Stage 1 registers
  gf_t [1:0]              syndrome_s1;
  gf_t                    determinant_s1;
  gf_t                    inverse_a_s1;
  gf_t [5:2]              residual_s1;
  logic [NUM_SYMBOLS-1:0] root_s1;

  always_ff @(posedge clk) begin
    syndrome_s1 <= syndrome[1:0];
    determinant_s1 <= determinant;
    inverse_a_s1 <= INVERSE[term_a];
    residual_s1 <= residual;
    root_s1 <= root;
  end

  // Lower and upper root
  logic [NUM_SYMBOLS-1:0] lower_hot;
  logic [NUM_SYMBOLS-1:0] upper_hot;
  logic                   below;
  logic                   above;
  gf_t                    lower_locator;
  logic [5:0]             lower_symbol;
  logic [5:0]             upper_symbol;

  always_comb begin
    below = 1'b0;
    above = 1'b0;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      lower_hot[i] = root_s1[i] && !below;
      below = below || root_s1[i];
      upper_hot[NUM_SYMBOLS - 1 - i] = root_s1[NUM_SYMBOLS - 1 - i] && !above;
      above = above || root_s1[NUM_SYMBOLS - 1 - i];
    end
    lower_locator = '0;
    lower_symbol = '0;
    upper_symbol = '0;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      lower_locator = lower_locator | (lower_hot[i] ? LOCATOR[i] : 8'h00);
      lower_symbol = lower_symbol | (lower_hot[i] ? 6'(i) : 6'd0);
      upper_symbol = upper_symbol | (upper_hot[i] ? 6'(i) : 6'd0);
    end
  end

  // Verdict
  // We leave the verdict unregistered so that the caller can register it with its own verdict.
  // A zero syndrome gives found = 0, because the caller treats clean codewords itself.
  logic double_ok;

  assign double_ok = (determinant_s1 != 8'h00) && (residual_s1 == 32'h0) && (lower_hot != upper_hot);
  assign found = double_ok;
  assign found_device = lower_symbol[5:2];

  // Values
  gf_t partial;
  gf_t reciprocal;
  gf_t upper_value;
  gf_t lower_value;

  always_comb begin
    partial = gf_mul(syndrome_s1[0], lower_locator) ^ syndrome_s1[1];
    reciprocal = gf_mul(determinant_s1, inverse_a_s1);
    upper_value = gf_mul(partial, reciprocal);
    lower_value = upper_value ^ syndrome_s1[0];
  end

  // Stage 2 registers
  logic        double_q;
  logic [13:0] lower_q;
  logic [13:0] upper_q;

  always_ff @(posedge clk) begin
    double_q <= double_ok;
    lower_q <= double_ok ? {lower_symbol, lower_value} : 14'h0;
    upper_q <= double_ok ? {upper_symbol, upper_value} : 14'h0;
  end

  assign out_count = {double_q, 1'b0};
  assign out_corr = {double_q, upper_q, double_q, lower_q};

endmodule
