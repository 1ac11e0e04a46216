// Line decision, the 64-entry line buffer and the pending-poison vector.
// In the cycle that a line's second verdict arrives we send it in line if both codewords are
// fixable and two credits are free, else we allocate an entry and write the whole line one cycle
// later, or set its tag in the pending-poison vector. Held lines wait in arrival order for the
// decoder or the trial bank, are corrected in place, and then queue for the egress staging flops,
// which take held lines and pending-poison tags in turn.
//
// Entry layout (one address in each of the three memories):
//   memory 0  codeword 0 data beat (bit 32t + i = symbol i, bit t), raw or corrected
//   memory 1  codeword 1 data beat
//   memory 2  [63:0] codeword 0 syndromes, [127:64] codeword 1 syndromes, [131:128] marked
//             device, [156:132] outcome {info, device, source, status}, [255:157] zero
// The check symbols are not kept because nothing reads them once the syndromes are known. The
// outcome field is written one cycle after the line when the line was corrected in line, and
// otherwise together with the correction.

module kecc_line_buffer
  import kecc_pkg::HALF_BITS;
  import kecc_pkg::BEAT_BITS;
  import kecc_pkg::ST_CLEAN;
  import kecc_pkg::ST_CORRECTED;
  import kecc_pkg::ST_TRIAL;
  import kecc_pkg::ST_POISON;
#(
  parameter int PATTERN_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,

  // ingress
  input  logic                 orphan_valid,
  input  logic [7:0]           orphan_tag,
  input  logic                 drop_valid,
  input  logic [7:0]           drop_tag,
  input  logic [1:0]           drop_cause,

  // in-line corrector
  input  logic                 verdict_valid,
  input  logic                 verdict_half,
  input  logic                 verdict_error,
  input  logic [7:0]           verdict_tag,
  input  logic [1:0]           verdict_kind,
  input  logic [3:0]           verdict_device,
  input  logic [BEAT_BITS-1:0] fix_data,
  input  logic [HALF_BITS-1:0] raw_data,
  input  logic [63:0]          raw_syndrome,
  input  logic [3:0]           fix_count,
  input  logic                 fix_mark_en,
  input  logic [3:0]           fix_mark_dev,

  input  logic                 tables_valid,

  // egress
  input  logic [7:0]           credit_count,
  output logic                 inline_go,
  output logic [7:0]           inline_tag,
  output logic [1:0]           inline_status,
  output logic                 stage_load,
  output logic                 stage_load_held,
  output logic [7:0]           stage_load_tag,
  output logic [1:0]           stage_load_status,
  output logic [2:0]           stage_load_source,
  output logic [3:0]           stage_load_device,
  output logic [15:0]          stage_load_info,
  output logic [BEAT_BITS-1:0] stage_load_beat0,
  output logic [BEAT_BITS-1:0] stage_load_beat1,
  output logic                 stage_drop,
  input  logic                 stage_free,
  input  logic                 stage_unsent,
  input  logic                 stage_first_sent,

  // decoder
  output logic                 dec_req_valid,
  input  logic                 dec_req_ready,
  output logic [5:0]           dec_req_entry,
  output logic [127:0]         dec_req_syndrome,
  input  logic                 dec_done_valid,
  input  logic [5:0]           dec_done_entry,
  input  logic                 dec_done_ok,
  input  logic [239:0]         dec_done_corr,
  input  logic [3:0]           dec_done_count,

  // trial bank
  output logic                 trial_req_valid,
  input  logic                 trial_req_ready,
  output logic [5:0]           trial_req_entry,
  output logic [127:0]         trial_req_syndrome,
  output logic [3:0]           trial_req_mark_dev,
  input  logic                 trial_done_valid,
  input  logic [5:0]           trial_done_entry,
  input  logic                 trial_done_hit,
  input  logic                 trial_done_multi,
  input  logic [239:0]         trial_done_corr,
  input  logic [PATTERN_BITS-1:0] trial_done_pattern,
  input  logic [3:0]           trial_done_device,
  output logic                 trial_abort,

  // MBIST
  input  logic                 mbist_req,
  output logic                 mbist_grant,
  output logic                 mbist_hold,
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_value,
  input  logic                 bist_compare,
  input  logic                 bist_clear,
  output logic [2:0]           bist_fail,

  // events and status
  output logic                 ev_inline_valid,
  output logic [1:0]           ev_inline_status,
  output logic [2:0]           ev_inline_source,
  output logic [7:0]           ev_inline_tag,
  output logic [3:0]           ev_inline_device,
  output logic [15:0]          ev_inline_info,
  output logic                 ev_pending_set,
  output logic                 ev_search_start,
  output logic [6:0]           entries_used
);

  localparam logic [1:0] CAUSE_FULL = 2'd0;
  localparam logic [1:0] CAUSE_MBIST = 2'd1;
  localparam logic [1:0] CAUSE_PROTOCOL = 2'd2;
  localparam logic [1:0] CAUSE_TABLES = 2'd3;

  localparam logic [2:0] SRC_INLINE = 3'd0;
  localparam logic [2:0] SRC_INLINE_MARK = 3'd1;
  localparam logic [2:0] SRC_DECODER = 3'd2;
  localparam logic [2:0] SRC_TRIAL = 3'd3;
  localparam logic [2:0] SRC_DECODER_FAIL = 3'd4;
  localparam logic [2:0] SRC_TRIAL_NONE = 3'd5;
  localparam logic [2:0] SRC_TRIAL_MULTI = 3'd6;
  localparam logic [2:0] SRC_PENDING = 3'd7;

  localparam logic [3:0] NO_DEVICE = 4'hF;

  // Outcome field: {info[15:0], device[3:0], source[2:0], status[1:0]}
  localparam int OUTCOME_BITS = 25;
  localparam int TRIAL_OUTCOME_BITS = PATTERN_BITS + 9;

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_FLUSH,
    MODE_GRANT
  } mode_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WRITE,
    ENGINE_OUTCOME
  } engine_t;

  mode_t mode;
  logic  running;

  assign running = (mode == MODE_RUN);

  // Data beat of a raw codeword, without devices 8 and 9
  function automatic logic [BEAT_BITS-1:0] data_beat(logic [HALF_BITS-1:0] codeword);
    logic [BEAT_BITS-1:0] beat;
    for (int t = 0; t < 8; t++) begin
      beat[32*t +: 32] = codeword[40*t +: 32];
    end
    return beat;
  endfunction

  // Correction mask of one codeword from its eight list entries {en, sym[5:0], val[7:0]}
  function automatic logic [BEAT_BITS-1:0] correction_mask(logic [119:0] list);
    logic [BEAT_BITS-1:0] mask;
    mask = '0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 32; i++) begin
        if (list[15*n + 14] && (list[15*n + 8 +: 6] == 6'(i))) begin
          for (int t = 0; t < 8; t++) begin
            mask[32*t + i] = mask[32*t + i] ^ list[15*n + t];
          end
        end
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Line decision
  // ---------------------------------------------------------------------------------------

  logic [1:0] kind0_q;
  logic [3:0] device0_q;

  // Codeword 0's verdict, one cycle old when codeword 1's arrives
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      kind0_q <= '0;
      device0_q <= '0;
    end else begin
      kind0_q <= verdict_kind;
      device0_q <= verdict_device;
    end
  end

  logic       line_now;
  logic       needs_engine;
  logic       corrected;
  logic       marked_plus_one;
  logic       tables_missing;
  logic       store_wanted;
  logic       store;
  logic       poison_line;
  logic [1:0] poison_cause;
  logic       free_valid;
  logic [5:0] free_entry;
  logic       store_valid;
  logic [5:0] staged_entry_q;
  logic       release_entry;
  logic       store_q;

  assign line_now = verdict_valid && verdict_half && !verdict_error;
  assign needs_engine = (kind0_q == 2'd3) || (verdict_kind == 2'd3);
  assign corrected = (kind0_q != 2'd0) || (verdict_kind != 2'd0);
  assign marked_plus_one = (kind0_q == 2'd2) || (verdict_kind == 2'd2);
  assign tables_missing = needs_engine && fix_mark_en && !tables_valid;

  assign inline_go = line_now && !needs_engine && (credit_count >= 8'd2);
  assign inline_tag = verdict_tag;
  assign inline_status = corrected ? ST_CORRECTED : ST_CLEAN;

  // The free pick is one cycle stale after an allocation, so two stores need a cycle between
  // them. Lines arrive two cycles apart at the closest.
  assign store_wanted = line_now && !inline_go && !tables_missing;
  assign store = store_wanted && running && store_valid && !store_q;

  // In the cycle after a staged line's first beat leaves, its entry is free but the registered
  // pick does not show it yet. With no other entry free, the pick then holds that entry, which
  // is taken.
  logic release_q;

  always_ff @(posedge clk) begin
    release_q <= release_entry;
  end

  assign store_valid = free_valid || release_q;
  assign poison_line = line_now && !inline_go && !store;

  always_comb begin
    if (!running) begin
      poison_cause = CAUSE_MBIST;
    end else if (tables_missing) begin
      poison_cause = CAUSE_TABLES;
    end else begin
      poison_cause = CAUSE_FULL;
    end
  end

  // In-line outcome
  // A line corrected in line reports the symbols corrected in both codewords. Codeword 1's count
  // comes with its beat a cycle after the decision, so the report and the outcome write of a held
  // line follow one cycle later still.
  logic       note_go_q;
  logic       note_held_q;
  logic [7:0] note_tag_q;
  logic       note_corrected_q;
  logic       note_marked_q;
  logic [3:0] note_device_q;
  logic [3:0] note_count0_q;
  logic [5:0] note_entry_q;
  logic [3:0] note_device;

  logic       outcome_go_q;
  logic       outcome_write_q;
  logic [7:0] outcome_tag_q;
  logic       outcome_corrected_q;
  logic       outcome_marked_q;
  logic [3:0] outcome_device_q;
  logic [3:0] outcome_count0_q;
  logic [3:0] outcome_count1_q;
  logic [5:0] outcome_entry_q;
  logic [1:0] outcome_status;
  logic [2:0] outcome_source;
  logic [4:0] outcome_count;
  logic [15:0] outcome_info;
  logic       ev_inline_corrected;
  logic       ev_inline_marked;
  logic [4:0] ev_inline_count;

  always_comb begin
    if (kind0_q != 2'd0) begin
      note_device = device0_q;
    end else if (verdict_kind != 2'd0) begin
      note_device = verdict_device;
    end else begin
      note_device = NO_DEVICE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      note_go_q <= 1'b0;
      note_held_q <= 1'b0;
      outcome_go_q <= 1'b0;
      outcome_write_q <= 1'b0;
    end else begin
      note_go_q <= inline_go;
      note_held_q <= store && !needs_engine;
      outcome_go_q <= note_go_q;
      outcome_write_q <= note_held_q;
    end
  end

  always_ff @(posedge clk) begin
    note_tag_q <= verdict_tag;
    note_corrected_q <= corrected;
    note_marked_q <= marked_plus_one;
    note_device_q <= note_device;
    note_count0_q <= fix_count;
    note_entry_q <= free_entry;
    outcome_tag_q <= note_tag_q;
    outcome_corrected_q <= note_corrected_q;
    outcome_marked_q <= note_marked_q;
    outcome_device_q <= note_device_q;
    outcome_count0_q <= note_count0_q;
    outcome_count1_q <= fix_count;
    outcome_entry_q <= note_entry_q;
  end

  // A line sent in line is clean or corrected, by the corrector alone or with the mark, so its
  // status and source keep one register bit each
  assign outcome_status = outcome_corrected_q ? ST_CORRECTED : ST_CLEAN;
  assign outcome_source = outcome_marked_q ? SRC_INLINE_MARK : SRC_INLINE;
  assign outcome_count = {1'b0, outcome_count0_q} + {1'b0, outcome_count1_q};
  assign outcome_info = {11'd0, outcome_count};

  // A held line reports from the egress when it leaves, so only lines sent now report here
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ev_inline_valid <= 1'b0;
      ev_inline_corrected <= 1'b0;
      ev_inline_marked <= 1'b0;
      ev_inline_tag <= '0;
      ev_inline_device <= '0;
      ev_inline_count <= '0;
    end else begin
      ev_inline_valid <= outcome_go_q;
      ev_inline_corrected <= outcome_corrected_q;
      ev_inline_marked <= outcome_marked_q;
      ev_inline_tag <= outcome_tag_q;
      ev_inline_device <= outcome_device_q;
      ev_inline_count <= outcome_count;
    end
  end

  assign ev_inline_status = ev_inline_corrected ? ST_CORRECTED : ST_CLEAN;
  assign ev_inline_source = ev_inline_marked ? SRC_INLINE_MARK : SRC_INLINE;
  assign ev_inline_info = {11'd0, ev_inline_count};

  // Codeword 0 held for the line write
  logic                 write_q;
  logic                 line_busy;
  logic                 write_engine_q;
  logic                 write_marked_q;
  logic [3:0]           write_mark_dev_q;
  logic [5:0]           write_entry_q;
  logic [63:0]          hold_syndrome0_q;
  logic                 beat_raw;
  logic [BEAT_BITS-1:0] line_beat;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_q <= 1'b0;
      store_q <= 1'b0;
    end else begin
      write_q <= store;
      store_q <= store;
    end
  end

  // The line write and, for a line corrected in line, its outcome write a cycle later
  assign line_busy = write_q || outcome_write_q;

  // One beat select serves codeword 0 in the store cycle and codeword 1 in the line write, which
  // never fall in the same cycle
  assign beat_raw = write_q ? write_engine_q : needs_engine;
  assign line_beat = beat_raw ? data_beat(raw_data) : fix_data;

  always_ff @(posedge clk) begin
    write_engine_q <= needs_engine;
    write_marked_q <= fix_mark_en;
    write_mark_dev_q <= fix_mark_dev;
    write_entry_q <= free_entry;
    hold_syndrome0_q <= raw_syndrome;
  end

  // ---------------------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------------------

  logic [63:0]      held;
  logic [63:0][7:0] entry_tag;
  logic [5:0]       tag_index;
  logic [5:0]       release_index;
  logic             flush_clear;
  logic [6:0]       walk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      held <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (store && (free_entry == 6'(e))) begin
          held[e] <= 1'b1;
        end else if (release_entry && (release_index == 6'(e))) begin
          held[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry_tag[free_entry] <= verdict_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      entries_used <= '0;
    end else begin
      entries_used <= entries_used + {6'd0, store} - {6'd0, release_entry};
    end
  end

  // Free pick, lowest free entry, in groups of eight
  logic [7:0]      group_free;
  logic [7:0][2:0] group_low;
  logic            pick_any;
  logic [5:0]      pick_entry;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = !(&held[8*g +: 8]);
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (!held[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    pick_any = |group_free;
    pick_entry = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        pick_entry = {3'(g), group_low[g]};
      end
    end
  end

  // With no entry free, the pick holds the staged line's entry instead. If that line's first
  // beat leaves in this cycle, its entry is then offered in the next, see store_valid.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && pick_any) begin
      free_entry <= pick_entry;
    end else begin
      free_entry <= staged_entry_q;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------------------

  logic       decoder_push;
  logic       decoder_pop;
  logic       decoder_empty;
  logic [5:0] decoder_head;
  logic       trial_push;
  logic       trial_pop;
  logic       trial_empty;
  logic [5:0] trial_head;
  logic       ready_push;
  logic [5:0] ready_push_entry;
  logic       ready_pop;
  logic       ready_empty;
  logic [5:0] ready_head;

  assign decoder_push = write_q && write_engine_q && !write_marked_q;
  assign trial_push = write_q && write_engine_q && write_marked_q;

  kecc_entry_lists #(
    .LISTS (3)
  ) u_queues (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .clear      (flush_clear),
    .push       ({ready_push, trial_push, decoder_push}),
    .push_entry ({ready_push_entry, write_entry_q, write_entry_q}),
    .pop        ({ready_pop, trial_pop, decoder_pop}),
    .empty      ({ready_empty, trial_empty, decoder_empty}),
    .head       ({ready_head, trial_head, decoder_head})
  );

  // ---------------------------------------------------------------------------------------
  // Result slots and the correction engine
  // ---------------------------------------------------------------------------------------

  logic                    decoder_busy;
  logic                    decoder_running;
  logic                    decoder_slot;
  logic [5:0]              decoder_slot_entry;
  logic                    decoder_slot_fix;
  logic [239:0]            decoder_slot_corr;
  logic [3:0]              decoder_slot_count;
  logic [OUTCOME_BITS-1:0] decoder_slot_outcome;
  logic                    trial_busy;
  logic                    trial_slot;
  logic [5:0]              trial_slot_entry;
  logic                    trial_slot_fix;
  logic [239:0]            trial_slot_corr;
  logic [TRIAL_OUTCOME_BITS-1:0] trial_slot_outcome;

  engine_t                 engine;
  logic                    engine_trial;
  logic [5:0]              engine_entry;
  logic [239:0]            engine_corr;
  logic [OUTCOME_BITS-1:0] engine_outcome;
  logic                    engine_grant;
  logic                    engine_done;
  logic                    engine_write;

  logic                    dispatch_decoder;
  logic                    dispatch_trial;
  logic                    dispatch_tables_missing;
  logic                    decoder_read_q;
  logic                    trial_read_q;
  logic                    fetch;
  logic                    fetch_q;
  logic [5:0]              fetch_entry_q;

  logic [BEAT_BITS-1:0]    rdata0;
  logic [BEAT_BITS-1:0]    rdata1;
  // Memory 2 holds nothing above the outcome field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BEAT_BITS-1:0]    rdata2;
  /* verilator lint_on UNUSEDSIGNAL */

  // Slot fill
  // Each engine has at most one job between dispatch and the end of its correction, so a slot
  // is always free when its done pulse comes.
  // The decoder's outcome is rebuilt from the slot's fix bit and count. No trial outcome uses the
  // info bits above the pattern index, so the trial slot leaves them out.
  logic                          trial_tables_fill;
  logic [TRIAL_OUTCOME_BITS-1:0] trial_outcome;

  always_comb begin
    if (decoder_slot_fix) begin
      decoder_slot_outcome = {12'd0, decoder_slot_count, NO_DEVICE, SRC_DECODER, ST_CORRECTED};
    end else begin
      decoder_slot_outcome = {16'd0, NO_DEVICE, SRC_DECODER_FAIL, ST_POISON};
    end
    if (trial_tables_fill) begin
      trial_outcome = {(PATTERN_BITS-2)'(0), CAUSE_TABLES, NO_DEVICE, SRC_PENDING, ST_POISON};
    end else if (trial_done_multi) begin
      trial_outcome = {trial_done_pattern, NO_DEVICE, SRC_TRIAL_MULTI, ST_POISON};
    end else if (trial_done_hit) begin
      trial_outcome = {trial_done_pattern, trial_done_device, SRC_TRIAL, ST_TRIAL};
    end else begin
      trial_outcome = {PATTERN_BITS'(0), NO_DEVICE, SRC_TRIAL_NONE, ST_POISON};
    end
  end

  assign trial_tables_fill = dispatch_trial && dispatch_tables_missing;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !running) begin
      decoder_slot <= 1'b0;
      trial_slot <= 1'b0;
    end else begin
      if (dec_done_valid) begin
        decoder_slot <= 1'b1;
      end else if (engine_done && !engine_trial) begin
        decoder_slot <= 1'b0;
      end
      if (trial_done_valid || trial_tables_fill) begin
        trial_slot <= 1'b1;
      end else if (engine_done && engine_trial) begin
        trial_slot <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_done_valid) begin
      decoder_slot_entry <= dec_done_entry;
      decoder_slot_fix <= dec_done_ok;
      decoder_slot_corr <= dec_done_corr;
      decoder_slot_count <= dec_done_count;
    end
    if (trial_tables_fill) begin
      trial_slot_entry <= trial_head;
      trial_slot_fix <= 1'b0;
      trial_slot_corr <= trial_done_corr;
      trial_slot_outcome <= trial_outcome;
    end else if (trial_done_valid) begin
      trial_slot_entry <= trial_done_entry;
      trial_slot_fix <= trial_done_hit && !trial_done_multi;
      trial_slot_corr <= trial_done_corr;
      trial_slot_outcome <= trial_outcome;
    end
  end

  // Engine
  // A correction reads codeword 0's beat and writes it back corrected, then does the same for
  // codeword 1 and writes the outcome with it. The mask of the codeword is registered while its
  // beat is read. A read is not issued while a line write is due, and if a line write takes the
  // next cycle after all, the read is repeated. A line that leaves poisoned only has its outcome
  // written.
  logic                 engine_second;
  logic [BEAT_BITS-1:0] hold_q;

  assign engine_corr = engine_trial ? trial_slot_corr : decoder_slot_corr;
  assign engine_outcome = engine_trial ? OUTCOME_BITS'(trial_slot_outcome) : decoder_slot_outcome;
  assign engine_entry = engine_trial ? trial_slot_entry : decoder_slot_entry;

  assign engine_write = (engine == ENGINE_WRITE) && !line_busy;
  assign engine_grant = ((engine == ENGINE_READ) || (engine == ENGINE_OUTCOME)) && !line_busy;
  assign engine_done = (engine_write && engine_second) || ((engine == ENGINE_OUTCOME) && !line_busy);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !running) begin
      engine <= ENGINE_IDLE;
      engine_trial <= 1'b0;
      engine_second <= 1'b0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          engine_second <= 1'b0;
          if (decoder_slot) begin
            engine <= decoder_slot_fix ? ENGINE_READ : ENGINE_OUTCOME;
            engine_trial <= 1'b0;
          end else if (trial_slot) begin
            engine <= trial_slot_fix ? ENGINE_READ : ENGINE_OUTCOME;
            engine_trial <= 1'b1;
          end
        end
        ENGINE_READ: begin
          if (engine_grant) begin
            engine <= ENGINE_WRITE;
          end
        end
        ENGINE_WRITE: begin
          if (line_busy) begin
            engine <= ENGINE_READ;
          end else if (!engine_second) begin
            engine <= ENGINE_READ;
            engine_second <= 1'b1;
          end else begin
            engine <= ENGINE_IDLE;
          end
        end
        default: begin
          if (engine_grant) begin
            engine <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // One register holds codeword 0's beat for the line write that follows a store, and otherwise
  // the mask. An engine write never falls in the cycle of a line write, so the beat and the mask
  // are never needed together.
  always_ff @(posedge clk) begin
    if (store) begin
      hold_q <= line_beat;
    end else begin
      hold_q <= correction_mask(engine_second ? engine_corr[239:120] : engine_corr[119:0]);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Dispatch to the decoder and the trial bank
  // ---------------------------------------------------------------------------------------

  logic engine_uses;

  assign engine_uses = engine_write || engine_grant;
  assign dispatch_tables_missing = !tables_valid;
  assign dispatch_decoder = running && !decoder_busy && !decoder_empty && !line_busy && !engine_uses;
  assign dispatch_trial = running && !trial_busy && !trial_empty && !line_busy && !engine_uses && !dispatch_decoder;
  assign decoder_pop = dispatch_decoder;
  assign trial_pop = dispatch_trial;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decoder_read_q <= 1'b0;
      trial_read_q <= 1'b0;
    end else begin
      decoder_read_q <= dispatch_decoder;
      trial_read_q <= dispatch_trial && !dispatch_tables_missing;
    end
  end

  // Decoder job
  // A request once raised stays up until the decoder takes it, also through an MBIST entry,
  // and the grant waits for that job's done pulse.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decoder_busy <= 1'b0;
      decoder_running <= 1'b0;
      dec_req_valid <= 1'b0;
    end else begin
      if (dispatch_decoder) begin
        decoder_busy <= 1'b1;
      end else if ((engine_done && !engine_trial) || flush_clear) begin
        decoder_busy <= 1'b0;
      end
      if (decoder_read_q && running) begin
        dec_req_valid <= 1'b1;
      end else if (dec_req_ready) begin
        dec_req_valid <= 1'b0;
      end
      if (dec_req_valid && dec_req_ready) begin
        decoder_running <= 1'b1;
      end else if (dec_done_valid) begin
        decoder_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_decoder) begin
      dec_req_entry <= decoder_head;
    end
    if (decoder_read_q) begin
      dec_req_syndrome <= rdata2[127:0];
    end
  end

  // Trial job
  // trial_abort also withdraws a request that the bank has not taken, in the abort cycle itself.
  logic trial_request;

  assign trial_req_valid = trial_request && running;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      trial_busy <= 1'b0;
      trial_request <= 1'b0;
    end else if (!running) begin
      trial_request <= 1'b0;
      if (flush_clear) begin
        trial_busy <= 1'b0;
      end
    end else begin
      if (dispatch_trial) begin
        trial_busy <= 1'b1;
      end else if (engine_done && engine_trial) begin
        trial_busy <= 1'b0;
      end
      if (trial_read_q) begin
        trial_request <= 1'b1;
      end else if (trial_req_ready) begin
        trial_request <= 1'b0;
      end
    end
  end

  // Every job the bank accepts is one search of the whole table
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ev_search_start <= 1'b0;
    end else begin
      ev_search_start <= trial_req_valid && trial_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_trial) begin
      trial_req_entry <= trial_head;
    end
    if (trial_read_q) begin
      trial_req_syndrome <= rdata2[127:0];
      trial_req_mark_dev <= rdata2[131:128];
    end
  end

  // ---------------------------------------------------------------------------------------
  // Egress staging: held lines and pending-poison tags in turn
  // ---------------------------------------------------------------------------------------

  logic       poison_pick_valid;
  logic [7:0] poison_pick_tag;
  logic [1:0] poison_pick_cause;
  logic       poison_take;
  logic       fetch_wanted;
  logic       fetch_possible;
  logic       last_poison;
  logic       stage_open;

  // After a pending-poison line we hold the next one back until a ready held line has been
  // fetched, even while the memories are busy, so the two kinds strictly alternate. The wait is
  // bounded because line writes stop once the buffer is full and every correction ends.
  assign stage_open = stage_free && !fetch_q;
  assign fetch_wanted = running && stage_open && !ready_empty;
  assign fetch_possible = fetch_wanted && !line_busy && !engine_uses && !dispatch_decoder && !dispatch_trial;
  assign poison_take = stage_open && poison_pick_valid && (!last_poison || !fetch_wanted);
  assign fetch = fetch_possible && !poison_take;
  assign ready_pop = fetch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fetch_q <= 1'b0;
      last_poison <= 1'b0;
    end else begin
      fetch_q <= fetch;
      if (poison_take) begin
        last_poison <= 1'b1;
      end else if (fetch) begin
        last_poison <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_entry_q <= ready_head;
    end
  end

  // A staged held line keeps its entry until its first beat leaves, so the buffer holds exactly
  // 64 lines and the MBIST walk below also finds a staged line that has not started. A fetch in
  // flight when MBIST entry starts is dropped here, and its entry is poisoned by the walk.
  logic       fetch_arrives;

  assign fetch_arrives = fetch_q && running;
  assign release_entry = stage_first_sent;
  assign release_index = staged_entry_q;

  always_ff @(posedge clk) begin
    if (fetch_arrives) begin
      staged_entry_q <= fetch_entry_q;
    end
  end

  // One tag read serves both, because a fetch arrives only while running and the walk steps
  // only in the flush
  assign tag_index = running ? fetch_entry_q : walk[5:0] - 6'd1;

  assign stage_load = fetch_arrives || poison_take;
  assign stage_load_held = fetch_arrives;
  assign stage_load_tag = fetch_arrives ? entry_tag[tag_index] : poison_pick_tag;
  assign stage_load_status = fetch_arrives ? rdata2[133:132] : ST_POISON;
  assign stage_load_source = fetch_arrives ? rdata2[136:134] : SRC_PENDING;
  assign stage_load_device = fetch_arrives ? rdata2[140:137] : NO_DEVICE;
  assign stage_load_info = fetch_arrives ? rdata2[156:141] : {14'd0, poison_pick_cause};
  assign stage_load_beat0 = rdata0;
  assign stage_load_beat1 = rdata1;

  // ---------------------------------------------------------------------------------------
  // MBIST entry
  // ---------------------------------------------------------------------------------------

  // Step 0 aborts the trial bank and drops a staged line that has not started. Steps 1 to 64
  // move the tag of each held entry, the dropped line's too, to the pending-poison vector. The grant then waits for a
  // decoder job still out and for a line write still due.
  logic       walk_set;
  logic [7:0] walk_tag;
  logic       walk_done;

  assign walk_done = (walk == 7'd65);
  assign flush_clear = (mode == MODE_FLUSH) && walk_done && !dec_req_valid && !decoder_running && !line_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mode <= MODE_RUN;
      walk <= '0;
    end else begin
      case (mode)
        MODE_RUN: begin
          walk <= '0;
          if (mbist_req) begin
            mode <= MODE_FLUSH;
          end
        end
        MODE_FLUSH: begin
          if (!walk_done) begin
            walk <= walk + 7'd1;
          end
          if (flush_clear) begin
            mode <= MODE_GRANT;
          end
        end
        default: begin
          if (!mbist_req) begin
            mode <= MODE_RUN;
          end
        end
      endcase
    end
  end

  assign trial_abort = (mode == MODE_FLUSH) && (walk == 7'd0);
  assign stage_drop = trial_abort && stage_unsent;

  assign walk_set = (mode == MODE_FLUSH) && (walk != 7'd0) && !walk_done && held[walk[5:0] - 6'd1];
  assign walk_tag = entry_tag[tag_index];

  assign mbist_grant = (mode == MODE_GRANT);
  assign mbist_hold = !running;

  // ---------------------------------------------------------------------------------------
  // Pending-poison vector
  // ---------------------------------------------------------------------------------------

  logic [3:0]      poison_set_valid;
  logic [3:0][7:0] poison_set_tag;
  logic [3:0][1:0] poison_set_cause;

  assign poison_set_valid = {walk_set, poison_line, drop_valid, orphan_valid};
  assign poison_set_tag = {walk_tag, verdict_tag, drop_tag, orphan_tag};
  assign poison_set_cause = {CAUSE_MBIST, poison_cause, drop_cause, CAUSE_PROTOCOL};

  kecc_poison_vector u_poison (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .set_valid  (poison_set_valid),
    .set_tag    (poison_set_tag),
    .set_cause  (poison_set_cause),
    .pick_valid (poison_pick_valid),
    .pick_tag   (poison_pick_tag),
    .pick_cause (poison_pick_cause),
    .take       (poison_take),
    .set_seen   (ev_pending_set)
  );

  // ---------------------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------------------

  // One operation a cycle, in this order: line write, outcome write, engine, dispatch read, fetch
  logic                 engine_read;
  logic                 dispatch_read;
  logic                 mem0_ce;
  logic                 mem0_we;
  logic                 mem1_ce;
  logic                 mem1_we;
  logic                 mem2_ce;
  logic                 mem2_we;
  logic [5:0]           address;
  logic [BEAT_BITS-1:0] wdata0;
  logic [BEAT_BITS-1:0] wdata1;
  logic [BEAT_BITS-1:0] wdata2;
  logic [OUTCOME_BITS-1:0] write_outcome;

  assign engine_read = (engine == ENGINE_READ) && !line_busy;
  assign dispatch_read = dispatch_decoder || (dispatch_trial && !dispatch_tables_missing);

  assign mem0_ce = write_q || ((engine_read || engine_write) && !engine_second) || fetch;
  assign mem0_we = write_q || (engine_write && !engine_second);
  assign mem1_ce = write_q || ((engine_read || engine_write) && engine_second) || fetch;
  assign mem1_we = write_q || (engine_write && engine_second);
  assign mem2_ce = (write_q && write_engine_q) || outcome_write_q || engine_done || dispatch_read || fetch;
  assign mem2_we = (write_q && write_engine_q) || outcome_write_q || engine_done;

  always_comb begin
    if (write_q) begin
      address = write_entry_q;
    end else if (outcome_write_q) begin
      address = outcome_entry_q;
    end else if (engine_uses) begin
      address = engine_entry;
    end else if (dispatch_decoder) begin
      address = decoder_head;
    end else if (dispatch_trial) begin
      address = trial_head;
    end else begin
      address = ready_head;
    end
  end

  assign write_outcome = {outcome_info, outcome_device_q, outcome_source, outcome_status};

  always_comb begin
    if (write_q) begin
      wdata0 = hold_q;
      wdata1 = line_beat;
      wdata2 = {124'd0, write_mark_dev_q, raw_syndrome, hold_syndrome0_q};
    end else begin
      wdata0 = rdata0 ^ hold_q;
      wdata1 = rdata1 ^ hold_q;
      wdata2 = {99'd0, outcome_write_q ? write_outcome : engine_outcome, 132'd0};
    end
  end

  assign ready_push = (write_q && !write_engine_q) || engine_done;
  assign ready_push_entry = write_q ? write_entry_q : engine_entry;

  kecc_sram_64x256 u_mem0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem0_ce),
    .we           (mem0_we),
    .addr         (address),
    .wdata        (wdata0),
    .rdata        (rdata0),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  kecc_sram_64x256 u_mem1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem1_ce),
    .we           (mem1_we),
    .addr         (address),
    .wdata        (wdata1),
    .rdata        (rdata1),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  kecc_sram_64x256 u_mem2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem2_ce),
    .we           (mem2_we),
    .addr         (address),
    .wdata        (wdata2),
    .rdata        (rdata2),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

endmodule
