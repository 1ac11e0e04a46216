// Syndrome moves, locator check and erasure values for the trial bank

package kecc_trial_pkg;

  import kecc_pkg::*;

  // Device 0's erasure locator and the inverse of its Vandermonde matrix
  localparam gf_t [4:0] LOCATOR = erasure_locator(0);
  localparam bit_mat32_t ERASURE_BITS = gf_mat4_bits(erasure_matrix(0));

  // Factors alpha^(4*shift*j) that move the syndromes S_j of a codeword by `shift` devices
  function automatic gf_t [7:0] move_factors(int shift);
    gf_t [7:0] factors;
    for (int j = 0; j < 8; j++) begin
      factors[j] = gf_alpha_pow(4 * shift * j);
    end
    return factors;
  endfunction

  function automatic logic [63:0] move_syndromes(logic [63:0] syndromes, gf_t [7:0] factors);
    logic [63:0] moved;
    for (int j = 0; j < 8; j++) begin
      moved[8*j +: 8] = gf_mul_const(syndromes[8*j +: 8], factors[j]);
    end
    return moved;
  endfunction

  // The same for S0..S3 alone
  function automatic logic [31:0] move_low_syndromes(logic [31:0] syndromes, gf_t [7:0] factors);
    logic [31:0] moved;
    for (int j = 0; j < 4; j++) begin
      moved[8*j +: 8] = gf_mul_const(syndromes[8*j +: 8], factors[j]);
    end
    return moved;
  endfunction

  // Modified syndromes T0..T3 of a codeword for an erasure of device 0
  function automatic logic [31:0] locator_check(logic [63:0] syndromes);
    logic [31:0] check;
    gf_t term;
    for (int i = 0; i < 4; i++) begin
      term = syndromes[8*(i+4) +: 8];
      for (int k = 1; k < 5; k++) begin
        term = term ^ gf_mul_const(syndromes[8*(i+4-k) +: 8], LOCATOR[k]);
      end
      check[8*i +: 8] = term;
    end
    return check;
  endfunction

  // Error values of device 0's four symbols from S0..S3
  function automatic logic [31:0] erasure_values(logic [31:0] syndromes);
    return bit_mat32_apply(ERASURE_BITS, syndromes);
  endfunction

endpackage
