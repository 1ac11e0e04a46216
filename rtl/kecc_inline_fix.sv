// In-line corrector for an error within one device, else the marked device plus one symbol,
// else (with no mark) up to two symbol errors found by the fast decoder beside it. With a mark,
// a codeword that fits one unmarked device and also the marked device plus one symbol outside
// that device is not corrected here: a codeword of weight nine joins the two fits, and either
// may be wrong. With the extra symbol inside the fitting device the two fits are one word,
// since two codewords that differ only within two devices are equal, and it is corrected.
// Stage 1 tests the syndromes against all ten devices and forms the marked device's modified
// syndromes T0..T3. Stage 2 gives the verdict, finds the extra symbol i where T1 = alpha^i T0
// and solves the erasure values, and stage 3 adds the extra symbol's share or the two decoded
// symbols to the beat. The stage 3 constants depend only on the offset of i from the marked
// device, so we move T0 onto device 0 (T0 alpha^(-16m)) before it is used there. The raw copy
// for the line buffer is taken only around a codeword that the buffer may need uncorrected.

module kecc_inline_fix
  import kecc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 in_valid,
  input  logic                 in_half,
  input  logic                 in_error,
  input  logic [7:0]           in_tag,
  input  logic [HALF_BITS-1:0] in_data,
  input  logic [63:0]          in_syndrome,
  input  logic                 in_zero,
  input  logic                 mark_en,
  input  logic [3:0]           mark_dev,
  output logic                 verdict_valid,
  output logic                 verdict_half,
  output logic [7:0]           verdict_tag,
  output logic                 verdict_error,
  output logic [1:0]           verdict_kind,
  output logic [3:0]           verdict_device,
  output logic                 fix_valid,
  output logic                 fix_half,
  output logic [7:0]           fix_tag,
  output logic [BEAT_BITS-1:0] fix_data,
  output logic [HALF_BITS-1:0] raw_data,
  output logic [63:0]          raw_syndrome,
  output logic [1:0]           fix_kind,
  output logic [3:0]           fix_count,
  output logic                 fix_mark_en,
  output logic [3:0]           fix_mark_dev
);

  localparam int OFFSETS = EXTRA_OFFSETS;

  localparam bit_mat32_t SOLVE = gf_mat4_bits(erasure_matrix(0));
  localparam bit_mat32_t [NUM_DEVICES-1:0] CHECK = device_check_set();
  localparam gf_t [NUM_DEVICES-1:0][3:0] POLY = erasure_polynomial_table();
  localparam gf_t [NUM_DEVICES-1:0][7:0] SCALE = device_scale_table();
  localparam gf_t [NUM_SYMBOLS-1:0] LOCATOR = locator_table();
  localparam gf_t [OFFSETS-1:0] VALUE_FACTOR = extra_value_table();
  localparam gf_t [OFFSETS-1:0][3:0] ERASURE_FACTOR = extra_erasure_table();

  localparam logic [1:0] KIND_CLEAN = 2'd0;
  localparam logic [1:0] KIND_DEVICE = 2'd1;
  localparam logic [1:0] KIND_BEYOND = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  // Mark for the line
  // The mark is sampled a cycle ahead and held while a first codeword enters, so that both
  // codewords of a line are judged with the same mark.
  logic       mark_live_en;
  logic       mark_en_q;
  logic [3:0] mark_dev_q;
  logic       pair_off_q;

  assign mark_live_en = mark_en && (mark_dev < 4'(NUM_DEVICES));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mark_en_q <= 1'b0;
      mark_dev_q <= '0;
      pair_off_q <= 1'b0;
    end else if (!(in_valid && !in_half)) begin
      mark_en_q <= mark_live_en;
      mark_dev_q <= mark_dev;
      pair_off_q <= mark_live_en;
    end
  end

  // The erasure polynomial is looked up from the held device number. Its value only matters
  // for a codeword judged with the mark on, and then the device number is a live one.
  gf_t [3:0] mark_poly;

  always_comb begin
    mark_poly = '0;
    for (int d = 0; d < NUM_DEVICES; d++) begin
      mark_poly = mark_poly | ((mark_dev_q == 4'(d)) ? POLY[d] : 32'h0);
    end
  end

  // Stage 1: single-device fits
  logic [NUM_DEVICES-1:0] fit;

  always_comb begin
    for (int d = 0; d < NUM_DEVICES; d++) begin
      fit[d] = (bit_mat32_apply(CHECK[d], in_syndrome[31:0]) == in_syndrome[63:32]);
    end
  end

  // Stage 1: modified syndromes of the marked device
  gf_t [3:0] modified;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      modified[k] = in_syndrome[8*(k+4) +: 8];
      for (int j = 0; j < 4; j++) begin
        modified[k] = modified[k] ^ gf_mul(in_syndrome[8*(k+j) +: 8], mark_poly[j]);
      end
    end
  end

  // Two symbol errors, for a codeword judged with no mark
  // The decoder's answer is read only for a codeword judged with no mark. While the mark is on,
  // S0..S3 reach it as zeros, which clears D, A and B and holds its logic still. The mark enable
  // has a copy of its own for this, so that its fanout stays off the decoder's path.
  logic [63:0] pair_syndrome;
  logic        pair_found;
  logic [3:0]  pair_device;
  logic [1:0]  pair_count_s2;
  logic [29:0] pair_corr_s2;

  assign pair_syndrome = {in_syndrome[63:32], pair_off_q ? 32'h0 : in_syndrome[31:0]};

  kecc_fast_decoder u_fast_decoder (
    .clk          (clk),
    .in_syndrome  (pair_syndrome),
    .found        (pair_found),
    .found_device (pair_device),
    .out_count    (pair_count_s2),
    .out_corr     (pair_corr_s2)
  );

  // Stage 1 registers
  logic                   valid_s1;
  logic                   half_s1;
  logic                   error_s1;
  logic [7:0]             tag_s1;
  logic                   zero_s1;
  logic                   mark_en_s1;
  logic [3:0]             mark_dev_s1;
  logic [NUM_DEVICES-1:0] fit_s1;
  gf_t [3:0]              modified_s1;
  logic [63:0]            syndrome_s1;
  logic [BEAT_BITS-1:0]   data_s1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_s1 <= 1'b0;
      half_s1 <= 1'b0;
      error_s1 <= 1'b0;
      tag_s1 <= '0;
      zero_s1 <= 1'b0;
      mark_en_s1 <= 1'b0;
      mark_dev_s1 <= '0;
    end else begin
      valid_s1 <= in_valid;
      half_s1 <= in_half;
      error_s1 <= in_error;
      tag_s1 <= in_tag;
      zero_s1 <= in_zero;
      mark_en_s1 <= mark_en_q;
      mark_dev_s1 <= mark_dev_q;
    end
  end

  always_ff @(posedge clk) begin
    fit_s1 <= fit;
    modified_s1 <= modified;
    syndrome_s1 <= in_syndrome;
  end

  // Data symbols only, since nothing reads the check symbols once the syndromes are known
  always_ff @(posedge clk) begin
    for (int t = 0; t < BEATS; t++) begin
      data_s1[DATA_SYMBOLS*t +: DATA_SYMBOLS] <= in_data[NUM_SYMBOLS*t +: DATA_SYMBOLS];
    end
  end

  // Stage 2: one extra symbol outside the marked device
  // T0 is nonzero for a fit, so at most one symbol matches and its index can be ORed together.
  logic                   single_extra;
  logic [NUM_SYMBOLS-1:0] symbol_hot;
  logic [5:0]             extra_symbol;
  logic                   position_ok;

  always_comb begin
    single_extra = (modified_s1[0] != 8'h00)
        && (gf_square(modified_s1[1]) == gf_mul(modified_s1[0], modified_s1[2]))
        && (gf_square(modified_s1[2]) == gf_mul(modified_s1[1], modified_s1[3]));
    extra_symbol = '0;
    for (int i = 0; i < NUM_SYMBOLS; i++) begin
      symbol_hot[i] = (modified_s1[1] == gf_mul_const(modified_s1[0], LOCATOR[i])) && (mark_dev_s1 != 4'(i / 4));
      extra_symbol = extra_symbol | (symbol_hot[i] ? 6'(i) : 6'd0);
    end
    position_ok = |symbol_hot;
  end

  // Stage 2: verdict
  logic       any_fit;
  logic [3:0] fit_device;
  logic       marked_fix;
  logic       pair_fix;
  logic [1:0] kind;
  logic [3:0] device;

  always_comb begin
    any_fit = |fit_s1;
    fit_device = '0;
    for (int d = 0; d < NUM_DEVICES; d++) begin
      fit_device = fit_device | (fit_s1[d] ? 4'(d) : 4'd0);
    end
    marked_fix = mark_en_s1 && single_extra && position_ok;
    pair_fix = !mark_en_s1 && pair_found;
    if (zero_s1) begin
      kind = KIND_CLEAN;
      device = '0;
    end else if (any_fit && marked_fix && (fit_device != extra_symbol[5:2])) begin
      kind = KIND_NONE;
      device = '0;
    end else if (any_fit) begin
      kind = KIND_DEVICE;
      device = fit_device;
    end else if (marked_fix) begin
      kind = KIND_BEYOND;
      device = extra_symbol[5:2];
    end else if (pair_fix) begin
      kind = KIND_BEYOND;
      device = pair_device;
    end else begin
      kind = KIND_NONE;
      device = '0;
    end
  end

  // Stage 2: erasure values of the fitting device, else of the marked one
  gf_t [4:1]   mark_scale;
  gf_t [3:0]   solve_factor;
  logic [31:0] solve_input;
  logic [31:0] erasure;
  logic [3:0]  solve_device;
  gf_t         moved_modified;

  always_comb begin
    mark_scale = '0;
    solve_factor = '0;
    for (int d = 0; d < NUM_DEVICES; d++) begin
      for (int j = 1; j < 5; j++) begin
        mark_scale[j] = mark_scale[j] | ((mark_dev_s1 == 4'(d)) ? SCALE[d][j] : 8'h00);
      end
      for (int j = 1; j < 4; j++) begin
        solve_factor[j] = solve_factor[j] | (fit_s1[d] ? SCALE[d][j] : 8'h00);
      end
    end
    solve_input[7:0] = syndrome_s1[7:0];
    for (int j = 1; j < 4; j++) begin
      solve_input[8*j +: 8] = gf_mul(syndrome_s1[8*j +: 8], any_fit ? solve_factor[j] : mark_scale[j]);
    end
    erasure = bit_mat32_apply(SOLVE, solve_input);
    solve_device = any_fit ? fit_device : mark_dev_s1;
    moved_modified = gf_mul(modified_s1[0], mark_scale[4]);
  end

  // Stage 2 register loads
  // Stage 3 reads the erasure values only for a device fit or a marked fix, and the extra
  // symbol only for a marked fix. The loads are wider than that but come from flops alone.
  logic solve_load;
  logic extra_load;

  assign solve_load = !zero_s1 && (any_fit || mark_en_s1);
  assign extra_load = !zero_s1 && !any_fit && mark_en_s1;

  // Stage 2 registers
  logic [1:0]           kind_s2;
  logic                 mark_en_s2;
  logic [3:0]           mark_dev_s2;
  logic [3:0]           solve_device_s2;
  logic [31:0]          erasure_s2;
  gf_t                  moved_modified_s2;
  logic [5:0]           extra_symbol_s2;
  logic [63:0]          syndrome_s2;
  logic [BEAT_BITS-1:0] data_s2;
  // Stage 2 holds the complement of stage 1, as the syndrome unit's output
  // stage does, so that stages 1, 2 and the raw copy each load from the QN
  // output of the stage before without an inverter.
  logic [63:0]          syndrome_s2_n;
  logic [BEAT_BITS-1:0] data_s2_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      kind_s2 <= KIND_CLEAN;
      mark_en_s2 <= 1'b0;
      mark_dev_s2 <= '0;
      verdict_valid <= 1'b0;
      verdict_half <= 1'b0;
      verdict_tag <= '0;
      verdict_error <= 1'b0;
      verdict_kind <= KIND_CLEAN;
      verdict_device <= '0;
    end else begin
      kind_s2 <= kind;
      mark_en_s2 <= mark_en_s1;
      mark_dev_s2 <= mark_dev_s1;
      verdict_valid <= valid_s1;
      verdict_half <= half_s1;
      verdict_tag <= tag_s1;
      verdict_error <= error_s1;
      verdict_kind <= kind;
      verdict_device <= device;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_load) begin
      solve_device_s2 <= solve_device;
      erasure_s2 <= erasure;
    end
  end

  always_ff @(posedge clk) begin
    if (extra_load) begin
      moved_modified_s2 <= moved_modified;
      extra_symbol_s2 <= extra_symbol;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_s2_n <= ~syndrome_s1;
    data_s2_n <= ~data_s1;
  end

  assign syndrome_s2 = ~syndrome_s2_n;
  assign data_s2 = ~data_s2_n;

  // Stage 3: share of the extra symbol
  // The tables are indexed by the extra symbol's offset from the marked device (r + 36).
  logic [6:0]  offset;
  gf_t         value_factor;
  gf_t [3:0]   erasure_factor;
  logic        marked_s2;
  logic        pair_s2;
  gf_t         extra_value;
  logic [31:0] device_value;

  always_comb begin
    offset = 7'(extra_symbol_s2) + 7'(-EXTRA_FIRST) - {1'b0, mark_dev_s2, 2'b00};
    value_factor = '0;
    erasure_factor = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      value_factor = value_factor | ((offset == 7'(k)) ? VALUE_FACTOR[k] : 8'h00);
      erasure_factor = erasure_factor | ((offset == 7'(k)) ? ERASURE_FACTOR[k] : 32'h0);
    end
    marked_s2 = (kind_s2 == KIND_BEYOND) && mark_en_s2;
    pair_s2 = (kind_s2 == KIND_BEYOND) && !mark_en_s2;
    extra_value = marked_s2 ? gf_mul(moved_modified_s2, value_factor) : 8'h00;
    for (int q = 0; q < 4; q++) begin
      device_value[8*q +: 8] = erasure_s2[8*q +: 8] ^ (marked_s2 ? gf_mul(moved_modified_s2, erasure_factor[q]) : 8'h00);
    end
  end

  // Stage 3: corrected data beat
  logic                 fix_enable;
  logic [1:0]           pair_enable;
  gf_t                  correction;
  logic [BEAT_BITS-1:0] corrected;

  always_comb begin
    fix_enable = (kind_s2 == KIND_DEVICE) || marked_s2;
    for (int n = 0; n < 2; n++) begin
      pair_enable[n] = pair_s2 && pair_corr_s2[15 * n + 14];
    end
    for (int i = 0; i < DATA_SYMBOLS; i++) begin
      correction = (fix_enable && solve_device_s2 == 4'(i / 4)) ? device_value[8 * (i % 4) +: 8] : 8'h00;
      correction = correction ^ ((extra_symbol_s2 == 6'(i)) ? extra_value : 8'h00);
      for (int n = 0; n < 2; n++) begin
        correction = correction ^ ((pair_enable[n] && pair_corr_s2[15 * n + 8 +: 6] == 6'(i)) ? pair_corr_s2[15 * n +: 8] : 8'h00);
      end
      for (int t = 0; t < BEATS; t++) begin
        corrected[DATA_SYMBOLS * t + i] = data_s2[DATA_SYMBOLS * t + i] ^ correction[t];
      end
    end
  end

  // Stage 3: symbols corrected, check symbols included
  logic [3:0] count;

  always_comb begin
    count = '0;
    if (fix_enable) begin
      for (int q = 0; q < 4; q++) begin
        count = count + 4'(device_value[8*q +: 8] != 8'h00);
      end
      count = count + 4'(marked_s2);
    end else if (pair_s2) begin
      count = 4'(pair_count_s2);
    end
  end

  // Stage 3 registers
  // The line buffer takes codeword data by the verdicts, so the stage 3 copies of valid, half
  // and tag are left at zero.
  assign fix_valid = 1'b0;
  assign fix_half = 1'b0;
  assign fix_tag = '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fix_kind <= KIND_CLEAN;
      fix_count <= '0;
      fix_mark_en <= 1'b0;
      fix_mark_dev <= '0;
    end else begin
      fix_kind <= kind_s2;
      fix_count <= count;
      fix_mark_en <= mark_en_s2;
      fix_mark_dev <= mark_dev_s2;
    end
  end

  always_ff @(posedge clk) begin
    fix_data <= corrected;
  end

  // Raw copy for the line buffer
  // The buffer reads the raw beat and syndromes of a codeword only when its line needs the
  // decoder or the bank, that is when the codeword or the one before or after it is judged
  // uncorrectable. The codeword after it is still in stage 2, where a nonzero syndrome without
  // a device fit, or any nonzero syndrome with a mark, stands in for its verdict. The check
  // symbols are never read and stay zero.
  logic                 raw_load;
  logic [BEAT_BITS-1:0] raw_beat;

  assign raw_load = (fix_kind == KIND_NONE) || (kind_s2 == KIND_NONE) || (!zero_s1 && (!any_fit || mark_en_s1));

  always_ff @(posedge clk) begin
    if (raw_load) begin
      raw_beat <= data_s2;
      raw_syndrome <= syndrome_s2;
    end
  end

  always_comb begin
    raw_data = '0;
    for (int t = 0; t < BEATS; t++) begin
      raw_data[NUM_SYMBOLS*t +: DATA_SYMBOLS] = raw_beat[DATA_SYMBOLS*t +: DATA_SYMBOLS];
    end
  end

endmodule
