// Trial bank, which searches the pattern table for the one pattern that explains a line
//
// We first move the line's syndromes so that the marked device sits at device 0. The lanes then
// walk all patterns over the nine other devices, in two slices that each read two of the four
// table memories, and a lane keeps one pattern for a block of cycles while the next read waits in
// its staging register. With two entries a row, a slice reads each row twice and takes the low
// halves in the first block and the high halves in the second. A single hit is read back from the tables after the walk and turned into
// a correction list with the marked device's erasure values, and a line with no hit or several
// hits is returned poisoned.

module kecc_trial_bank
  import kecc_pkg::*;
  import kecc_trial_pkg::*;
#(
  parameter int LANES = 4,
  parameter int ENTRIES = 1024,
  localparam int HALVES = ENTRIES / 1024,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int CONTRIB_BITS = 128 * HALVES,
  localparam int POS_BITS = 32 * HALVES
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  // Trial port
  input  logic                trial_req_valid,
  output logic                trial_req_ready,
  input  logic [5:0]          trial_req_entry,
  input  logic [127:0]        trial_req_syndrome,
  input  logic [3:0]          trial_req_mark_dev,
  output logic                trial_done_valid,
  output logic [5:0]          trial_done_entry,
  output logic                trial_done_hit,
  output logic                trial_done_multi,
  output logic [239:0]        trial_done_corr,
  output logic [INDEX_BITS-1:0] trial_done_pattern,
  output logic [3:0]          trial_done_device,
  input  logic                trial_abort,

  // Tables
  input  logic                tbl_write_waiting,
  output logic                search_active,
  output logic                search_ending,
  output logic                rd_en,
  output logic                rd_fetch,
  output logic [7:0]          rd_addr,
  input  logic [3:0][CONTRIB_BITS-1:0] rd_contrib,
  input  logic [3:0][POS_BITS-1:0]     rd_pos
);

  // Walk geometry
  // With three lanes a slice, the lanes share each pattern and take every third device. Otherwise
  // each lane walks one pattern over all nine devices in a block of nine cycles.
  localparam int SLICE_LANES = LANES / 2;
  localparam int STRIDE = (SLICE_LANES == 3) ? 3 : 1;
  localparam int BLOCK_PATTERNS = SLICE_LANES / STRIDE;
  localparam int BLOCK_CYCLES = 9 / STRIDE;
  localparam int BLOCKS = ENTRIES / 2 / BLOCK_PATTERNS;
  localparam int BLOCK_READS = (BLOCK_PATTERNS + 1) / 2;
  localparam int FIRST_READ = BLOCK_CYCLES - 2 - BLOCK_READS;
  localparam int SHIFT_CYCLES = 9;
  localparam int DRAIN_CYCLES = 3;
  localparam int FETCH_CYCLES = 3;
  localparam int SOLVE_CYCLES = 9;
  localparam gf_t [7:0] BACK_FACTORS = move_factors(-1);
  localparam gf_t [7:0] NEXT_FACTORS = move_factors(1);
  localparam gf_t [7:0] WRAP_FACTORS = move_factors(-9);

  typedef enum logic [2:0] {
    IDLE,
    SHIFT,
    WALK,
    DRAIN,
    FETCH,
    SOLVE,
    FINISH
  } state_t;

  state_t        state;
  logic [3:0]    count;
  logic [5:0]    entry;
  logic [3:0]    mark;
  logic          done_valid;
  logic          accept;

  logic [3:0]    position;
  logic [9:0]    fetch_block;
  logic          walk_read;
  logic          read_number;
  logic [7:0]    walk_address;
  logic          fetch_read;
  logic          read_walk;
  logic          read_number_q;

  logic          load_early;
  logic [STRIDE-1:0] wrap_early;

  logic          trial_valid;
  logic [2:0]    trace;
  logic          check_valid;
  logic [3:0]    check_position;
  logic [8:0]    check_block;
  logic [1:0][SLICE_LANES-1:0] lane_hits;
  logic          any_hit;
  logic          many_hits;
  logic          hit_code_slice;
  logic [1:0]    hit_code_lane;
  logic          hit_seen;
  logic          hit_multi;
  logic          hit_slice;
  logic [1:0]    hit_lane;
  logic [8:0]    hit_block;
  logic [3:0]    hit_position;
  logic [INDEX_BITS-2:0] hit_number;
  logic [INDEX_BITS-1:0] hit_pattern;
  logic [4:0]    hit_walk;
  logic [4:0]    hit_sum;
  logic [3:0]    hit_device;
  logic          hit_single;
  logic [3:0]    cycle_hits;
  logic [10:0]   hit_total;
  logic [9:0]    hit_count;
  logic [INDEX_BITS-1:0] result_pattern;
  logic [3:0]    result_device;

  logic [1:0][SLICE_LANES-1:0][127:0] lane_pattern;
  logic [127:0]  hit_contrib;
  logic [31:0]   hit_fields;
  logic [127:0]  shifted;
  logic [63:0]   check_target;
  logic [63:0]   fetched_low;
  logic [20:0]   fetched_fields;
  logic [63:0]   remainder;
  logic [63:0]   remainder_next;
  logic [63:0]   erasure;
  logic [20:0]   hit_pos;
  logic [3:0]    cursor;
  logic          data_select;
  logic          lane_clock_enable;
  logic          lane_clk;

  // Request and state
  assign trial_req_ready = (state == IDLE) & ~tbl_write_waiting & ~trial_abort;
  assign accept = trial_req_valid & trial_req_ready;
  assign search_active = (state != IDLE);
  assign search_ending = (state == FINISH);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      count <= '0;
      entry <= '0;
      mark <= '0;
      position <= '0;
      fetch_block <= '0;
      done_valid <= 1'b0;
    end else if (trial_abort) begin
      state <= IDLE;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      count <= count + 4'd1;
      case (state)
        IDLE: begin
          count <= '0;
          if (accept) begin
            state <= SHIFT;
            entry <= trial_req_entry;
            mark <= trial_req_mark_dev;
          end
        end
        SHIFT: begin
          if (count == 4'(SHIFT_CYCLES - 1)) begin
            state <= WALK;
            position <= 4'(FIRST_READ);
            fetch_block <= '0;
          end
        end
        WALK: begin
          count <= '0;
          if (position == 4'(BLOCK_CYCLES - 1)) begin
            position <= '0;
            fetch_block <= fetch_block + 10'd1;
            if (fetch_block == 10'(BLOCKS)) begin
              state <= DRAIN;
            end
          end else begin
            position <= position + 4'd1;
          end
        end
        DRAIN: begin
          if (count == 4'(DRAIN_CYCLES - 1)) begin
            state <= FETCH;
            count <= '0;
          end
        end
        FETCH: begin
          if (count == 4'(FETCH_CYCLES - 1)) begin
            state <= SOLVE;
            count <= '0;
          end
        end
        SOLVE: begin
          if (count == 4'(SOLVE_CYCLES - 1)) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done_valid <= 1'b1;
        end
      endcase
    end
  end

  // Table reads
  // A walk read fetches the patterns of the block after the current one. The prologue of the
  // walk (fetch_block 0) only fills the staging registers for block 0.
  assign walk_read = (state == WALK) & (fetch_block != 10'(BLOCKS))
                   & (position - 4'(FIRST_READ) < 4'(BLOCK_READS));
  assign read_number = (position != 4'(FIRST_READ));
  assign walk_address = 8'(fetch_block * BLOCK_PATTERNS / (2 * HALVES)) + {7'd0, read_number};
  assign fetch_read = (state == FETCH) & (count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_walk <= 1'b0;
      read_number_q <= 1'b0;
    end else begin
      rd_en <= ~trial_abort & (walk_read | fetch_read);
      rd_addr <= fetch_read ? hit_pattern[9:2] : walk_address;
      read_walk <= ~trial_abort & walk_read;
      read_number_q <= read_number;
    end
  end

  // The position words are read only for the hit, where the block's tables read them with
  // every walk read
  if (HALVES == 1) begin : g_fetch_shared
    assign rd_fetch = rd_en;
  end else begin : g_fetch_own
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        rd_fetch <= 1'b0;
      end else begin
        rd_fetch <= ~trial_abort & fetch_read;
      end
    end
  end

  // Lane control
  // The lanes register these, so they are decoded one cycle ahead. A move wraps when it passes
  // device 9, and a load wraps when the lane's first device lies below the marked one.
  assign load_early = (state == WALK) & (position == 4'(BLOCK_CYCLES - 1));

  always_comb begin
    logic [4:0] device;
    for (int b = 0; b < STRIDE; b++) begin
      device = 5'(mark) + 5'(b + 1) + 5'(STRIDE) * 5'(position);
      if (position == 4'(BLOCK_CYCLES - 1)) begin
        wrap_early[b] = (5'(mark) + 5'(b + 1) >= 5'd10);
      end else begin
        wrap_early[b] = (device <= 5'd9) & (device + 5'(STRIDE) >= 5'd10);
      end
    end
  end

  // Lanes
  assign lane_clock_enable = (state == SHIFT) | (state == WALK) | (state == DRAIN) | ~rst_sync_n;

  kecc_clk_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // With one pattern a block, a slice takes its two memories in turn
  generate
    if (BLOCK_PATTERNS == 1) begin : g_memory_select
      logic read_select;

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          read_select <= 1'b0;
          data_select <= 1'b0;
        end else begin
          read_select <= fetch_block[0];
          data_select <= read_select;
        end
      end
    end else begin : g_memory_fixed
      assign data_select = 1'b0;
    end
  endgenerate

  // Lane patterns
  // Each lane takes its slice's memory by its place in the block, and with two entries a row the
  // half by the block's parity.
  if (HALVES == 1) begin : g_full_rows
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < SLICE_LANES; l++) begin
          lane_pattern[s][l] = rd_contrib[2*s + 32'(1'(l / STRIDE % 2) ^ data_select)];
        end
      end
    end
  end else begin : g_half_rows
    logic half_read;
    logic data_half;

    if (BLOCK_PATTERNS != 2) begin : g_unsupported
      $error("kecc_trial_bank: two entries a row need two patterns a block (LANES = 4)");
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        half_read <= 1'b0;
        data_half <= 1'b0;
      end else begin
        half_read <= fetch_block[0];
        data_half <= half_read;
      end
    end

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < SLICE_LANES; l++) begin
          lane_pattern[s][l] = rd_contrib[2*s + l][128*data_half +: 128];
        end
      end
    end
  end

  generate
    for (genvar s = 0; s < 2; s++) begin : g_slice
      for (genvar l = 0; l < SLICE_LANES; l++) begin : g_lane
        localparam int OFFSET = l % STRIDE;
        localparam int GROUP = l / STRIDE;

        kecc_trial_lane #(
          .FIRST  (OFFSET + 1),
          .STRIDE (STRIDE)
        ) u_lane (
          .clk           (lane_clk),
          .rst_sync_n    (rst_sync_n),
          .stage_request (read_walk & (read_number_q == 1'(GROUP / 2))),
          .pattern       (lane_pattern[s][l]),
          .load_request  (load_early),
          .wrap_request  (wrap_early[OFFSET]),
          .check_target  (check_target),
          .hit           (lane_hits[s][l])
        );
      end
    end
  endgenerate

  // Hit collection
  // The hit of a trial comes back three cycles after the walk counters passed it, so a second
  // pair of counters follows three cycles behind to name it.
  assign trial_valid = (state == WALK) & (fetch_block != '0);
  assign check_valid = trace[2];
  assign any_hit = |lane_hits;
  assign many_hits = |(lane_hits & (lane_hits - 1'b1));

  // Hit count, saturating at 1023
  always_comb begin
    cycle_hits = '0;
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < SLICE_LANES; l++) begin
        cycle_hits = cycle_hits + 4'(lane_hits[s][l]);
      end
    end
  end

  assign hit_total = {1'b0, hit_count} + 11'(cycle_hits);

  // Of hits in the same cycle we keep the lowest lane, since the line is poisoned anyway
  always_comb begin
    hit_code_slice = 1'b0;
    hit_code_lane = '0;
    for (int s = 1; s >= 0; s--) begin
      for (int l = SLICE_LANES - 1; l >= 0; l--) begin
        if (lane_hits[s][l]) begin
          hit_code_slice = 1'(s);
          hit_code_lane = 2'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      trace <= '0;
      check_position <= '0;
      check_block <= '0;
      hit_seen <= 1'b0;
      hit_multi <= 1'b0;
      hit_count <= '0;
      hit_slice <= 1'b0;
      hit_lane <= '0;
      hit_block <= '0;
      hit_position <= '0;
    end else if (trial_abort) begin
      trace <= '0;
    end else begin
      trace <= {trace[1:0], trial_valid};
      if (accept) begin
        check_position <= '0;
        check_block <= '0;
        hit_seen <= 1'b0;
        hit_multi <= 1'b0;
        hit_count <= '0;
      end else if (check_valid) begin
        if (check_position == 4'(BLOCK_CYCLES - 1)) begin
          check_position <= '0;
          check_block <= check_block + 9'd1;
        end else begin
          check_position <= check_position + 4'd1;
        end
        if (any_hit) begin
          hit_seen <= 1'b1;
          hit_multi <= hit_multi | hit_seen | many_hits;
          hit_count <= hit_total[10] ? 10'h3FF : hit_total[9:0];
        end
        if (any_hit && !hit_seen) begin
          hit_slice <= hit_code_slice;
          hit_lane <= hit_code_lane;
          hit_block <= check_block;
          hit_position <= check_position;
        end
      end
    end
  end

  // Pattern and device of the hit
  // A block's patterns sit in one row of the slice's two pairs, and with two entries a row the
  // blocks take the low and the high half of each row in turn
  assign hit_number = (INDEX_BITS-1)'(hit_block * BLOCK_PATTERNS) + (INDEX_BITS-1)'(hit_lane / STRIDE);

  if (HALVES == 1) begin : g_full_index
    assign hit_pattern = {hit_number[8:1], hit_slice, hit_number[0]};
  end else begin : g_half_index
    assign hit_pattern = {hit_number[1], hit_number[9:2], hit_slice, hit_number[0]};
  end
  assign hit_walk = 5'(hit_lane % STRIDE) + 5'(STRIDE) * 5'(hit_position);
  assign hit_sum = 5'(mark) + 5'd1 + hit_walk;
  assign hit_device = (hit_sum >= 5'd10) ? 4'(hit_sum - 5'd10) : 4'(hit_sum);
  assign hit_single = hit_seen & ~hit_multi;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_pattern <= '0;
      result_device <= '0;
    end else if (fetch_read) begin
      result_pattern <= hit_seen ? hit_pattern : '0;
      result_device <= hit_seen ? hit_device : '0;
    end
  end

  // Line syndromes moved to the marked device
  // Moving by one device back per cycle takes at most nine cycles and only constant multipliers.
  always_ff @(posedge clk) begin
    if (accept) begin
      shifted <= trial_req_syndrome;
    end else if ((state == SHIFT) && (count < mark)) begin
      for (int c = 0; c < 2; c++) begin
        shifted[64*c +: 64] <= move_syndromes(shifted[64*c +: 64], BACK_FACTORS);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      check_target[32*c +: 32] <= locator_check(shifted[64*c +: 64]);
    end
  end

  // Erasure values of the hit
  // The hit's contribution is read back and moved from the marked device to the hit device,
  // one device per cycle, then added to the moved line syndromes S0..S3 of each codeword.
  if (HALVES == 1) begin : g_full_fetch
    assign hit_contrib = rd_contrib[result_pattern[1:0]];
    assign hit_fields = rd_pos[result_pattern[1:0]];
  end else begin : g_half_fetch
    assign hit_contrib = rd_contrib[result_pattern[1:0]][128*result_pattern[10] +: 128];
    assign hit_fields = rd_pos[result_pattern[1:0]][32*result_pattern[10] +: 32];
  end

  assign fetched_low = {hit_contrib[95:64], hit_contrib[31:0]};
  assign fetched_fields = hit_fields[20:0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (cursor == 4'd9) begin
        remainder_next[32*c +: 32] = move_low_syndromes(remainder[32*c +: 32], WRAP_FACTORS);
      end else begin
        remainder_next[32*c +: 32] = move_low_syndromes(remainder[32*c +: 32], NEXT_FACTORS);
      end
      erasure[32*c +: 32] = erasure_values(shifted[64*c +: 32] ^ remainder[32*c +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FETCH) && (count == 4'(FETCH_CYCLES - 1))) begin
      remainder <= fetched_low;
      hit_pos <= fetched_fields;
      cursor <= mark;
    end else if ((state == SOLVE) && (cursor != result_device)) begin
      remainder <= remainder_next;
      cursor <= (cursor == 4'd9) ? 4'd0 : cursor + 4'd1;
    end else if (state == FINISH) begin
      remainder <= erasure;
    end
  end

  // Result
  assign trial_done_valid = done_valid;
  assign trial_done_entry = entry;
  assign trial_done_hit = hit_single;
  assign trial_done_multi = hit_multi;
  // With several hits the pattern field carries the hit count instead, for the line's log entry
  assign trial_done_pattern = hit_multi ? INDEX_BITS'(hit_count) : result_pattern;
  assign trial_done_device = result_device;

  // Correction list
  // Entries 0 to 3 of a codeword erase the marked device and entries 4 to 6 flip the pattern bits.
  always_comb begin
    logic [7:0] value;
    logic [6:0] field;
    trial_done_corr = '0;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        value = remainder[32*c + 8*q +: 8];
        trial_done_corr[(8*c + q)*15 +: 15] = {hit_single & (|value), mark, 2'(q), value};
      end
      for (int f = 0; f < 3; f++) begin
        field = hit_pos[7*f +: 7];
        value = 8'h01 << field[4:2];
        trial_done_corr[(8*c + 4 + f)*15 +: 15] = {hit_single & field[6] & (field[5] == 1'(c)),
                                                   result_device, field[1:0], value};
      end
    end
  end

endmodule
