// Register file on the core clock: configuration, injection, counters, logs and table staging
//
// The AXI slave on clk_ctrl hands us one access at a time over a four-phase
// level handshake (req up, ack up, req down, ack down). Line outcomes arrive as
// records on two event ports, one for lines decided in line and one for
// lines that leave from behind the line buffer, and feed the counters, the
// two logs and the interrupt status in the same cycle. A write of TBL_POS raises tbl_commit and
// holds its ack back until the tables report the entry written.

module kecc_regs #(
  parameter logic [31:0] ID_VALUE = 32'h4B45_0100,
  parameter int          INDEX_BITS = 10
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,

  // slave handshake
  input  logic              req,
  input  logic              req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       ack_rdata,
  output logic              ack_error,
  output logic              regs_busy,
  output logic              core_reset_active,
  output logic              irq_level,

  // configuration
  output logic              mark_en,
  output logic [3:0]        mark_dev,
  output logic              tables_valid,

  // fault injection
  output logic              inj_arm,
  output logic              inj_repeat,
  output logic [3:0]        inj_bit_en,
  output logic [3:0][9:0]   inj_bit_pos,
  input  logic              inj_done,

  // table staging
  output logic              tbl_commit,
  output logic [INDEX_BITS-1:0] tbl_index,
  output logic [127:0]      tbl_contrib,
  output logic [31:0]       tbl_pos,
  input  logic              tbl_done,

  // status
  input  logic [6:0]        buffer_entries,
  input  logic              search_active,
  input  logic              tbl_write_waiting,
  input  logic [7:0]        credits_held,
  input  logic              mbist_active,
  input  logic              mbist_start,

  // line outcomes decided in line
  input  logic              ev_inline_valid,
  input  logic [1:0]        ev_inline_status,
  input  logic [2:0]        ev_inline_source,
  input  logic [7:0]        ev_inline_tag,
  input  logic [3:0]        ev_inline_device,
  input  logic [15:0]       ev_inline_info,

  // line outcomes decided behind the line buffer
  input  logic              ev_buffer_valid,
  input  logic [1:0]        ev_buffer_status,
  input  logic [2:0]        ev_buffer_source,
  input  logic [7:0]        ev_buffer_tag,
  input  logic [3:0]        ev_buffer_device,
  input  logic [15:0]       ev_buffer_info,

  // other events
  input  logic              ev_pending_set,
  input  logic              ev_held_poisoned,
  input  logic [1:0]        ev_protocol_count,
  input  logic              ev_credit_overflow,
  input  logic              ev_search_start
);

  // Word addresses (byte address / 4)
  localparam logic [13:0] A_ID           = 14'h000;
  localparam logic [13:0] A_CONFIG       = 14'h001;
  localparam logic [13:0] A_STATUS       = 14'h002;
  localparam logic [13:0] A_IRQ_STATUS   = 14'h003;
  localparam logic [13:0] A_IRQ_ENABLE   = 14'h004;
  localparam logic [13:0] A_INJECT_CTRL  = 14'h005;
  localparam logic [13:0] A_INJECT_BIT0  = 14'h006;
  localparam logic [13:0] A_COUNTER0     = 14'h010;
  localparam logic [13:0] A_CLOG_STATUS  = 14'h020;
  localparam logic [13:0] A_CLOG_DATA    = 14'h021;
  localparam logic [13:0] A_ULOG_STATUS  = 14'h022;
  localparam logic [13:0] A_ULOG_DATA    = 14'h023;
  localparam logic [13:0] A_TBL_INDEX    = 14'h040;
  localparam logic [13:0] A_TBL_CONTRIB0 = 14'h041;
  localparam logic [13:0] A_TBL_POS      = 14'h045;


  // Counter numbers, in address order
  localparam int C_CLEAN    = 0;
  localparam int C_INLINE   = 1;
  localparam int C_DECODER  = 2;
  localparam int C_TRIAL    = 3;
  localparam int C_POISON   = 4;
  localparam int C_PENDING  = 5;
  localparam int C_PROTOCOL = 6;
  localparam int C_SEARCH   = 7;

  localparam int RECORDS = 2;
  localparam int LOG_DEPTH = 8;

  typedef enum logic [1:0] {
    H_IDLE,
    H_COMMIT,
    H_ACK,
    H_DRAIN
  } handshake_t;

  handshake_t state;

  logic [13:0]     word_addr;
  logic [1:0]      inject_select;
  logic [1:0]      contrib_select;
  logic            access_start;
  logic            write_strobe;
  logic            read_strobe;
  logic            commit_start;
  logic            commit_end;
  logic [31:0]     read_value;
  logic            mapped;

  logic [6:0]      irq_status;
  logic [6:0]      irq_enable;
  logic [6:0]      irq_set;

  logic [31:0]     counter [8];
  logic [1:0]      counter_step [8];
  logic [32:0]     counter_sum [8];

  logic            record_valid [RECORDS];
  logic [1:0]      record_status [RECORDS];
  logic [2:0]      record_source [RECORDS];
  logic [30:0]     record_entry [RECORDS];

  logic [1:0][LOG_DEPTH-1:0][30:0] log_entry;
  logic [2:0]      log_head [2];
  logic [3:0]      log_count [2];
  logic            log_overflow [2];
  logic            log_pop [2];
  logic            log_offered [2];
  logic            log_dropped [2];

  // Byte offset bits are ignored, so every access is a full word
  assign word_addr = req_addr[15:2];
  assign inject_select = 2'(word_addr - A_INJECT_BIT0);
  assign contrib_select = 2'(word_addr - A_TBL_CONTRIB0);

  // Handshake
  // After a core reset we first wait for req to fall, so that a request
  // from before the reset is never served once the slave has answered it.
  assign access_start = (state == H_IDLE) && req;
  assign write_strobe = access_start && req_write;
  assign read_strobe = access_start && !req_write;
  assign commit_start = write_strobe && (word_addr == A_TBL_POS);
  assign commit_end = (state == H_COMMIT) && tbl_done;

  handshake_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      H_IDLE: begin
        if (commit_start) begin
          state_next = H_COMMIT;
        end else if (req) begin
          state_next = H_ACK;
        end
      end
      H_COMMIT: begin
        if (tbl_done) begin
          state_next = H_ACK;
        end
      end
      default: begin
        if (!req) begin
          state_next = H_IDLE;
        end
      end
    endcase
  end

  // The slave on clk_ctrl reads ack and regs_busy, so each is a flop of its
  // own: the core reset, which asserts at any moment, can only clear ack and
  // set regs_busy, and never shows the slave a state in between.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= H_DRAIN;
      ack <= 1'b0;
      regs_busy <= 1'b1;
    end else begin
      state <= state_next;
      ack <= (state_next == H_ACK);
      regs_busy <= (state_next != H_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_reset_active <= 1'b1;
    end else begin
      core_reset_active <= 1'b0;
    end
  end

  // Read with ack alone, so they take no reset
  always_ff @(posedge clk) begin
    if (access_start) begin
      ack_rdata <= req_write ? 32'h0 : read_value;
      ack_error <= !mapped;
    end
  end

  // Address decode
  // A write to a read-only register is ignored and answered OKAY
  always_comb begin
    read_value = 32'h0;
    mapped = 1'b1;
    case (word_addr)
      A_ID:           read_value = ID_VALUE;
      A_CONFIG:       read_value = {23'h0, tables_valid, mark_dev, 3'h0, mark_en};
      A_STATUS:       read_value = {8'h0, credits_held, 5'h0, tbl_write_waiting, mbist_active, search_active, 1'b0, buffer_entries};
      A_IRQ_STATUS:   read_value = {25'h0, irq_status};
      A_IRQ_ENABLE:   read_value = {25'h0, irq_enable};
      A_INJECT_CTRL:  read_value = {30'h0, inj_repeat, inj_arm};
      A_CLOG_STATUS:  read_value = {23'h0, log_overflow[0], 4'h0, log_count[0]};
      A_CLOG_DATA:    read_value = (log_count[0] != 4'd0) ? {1'b1, log_entry[0][log_head[0]]} : 32'h0;
      A_ULOG_STATUS:  read_value = {23'h0, log_overflow[1], 4'h0, log_count[1]};
      A_ULOG_DATA:    read_value = (log_count[1] != 4'd0) ? {1'b1, log_entry[1][log_head[1]]} : 32'h0;
      A_TBL_INDEX:    read_value = 32'(tbl_index);
      A_TBL_POS:      read_value = tbl_pos;
      A_INJECT_BIT0,
      A_INJECT_BIT0 + 14'd1,
      A_INJECT_BIT0 + 14'd2,
      A_INJECT_BIT0 + 14'd3: read_value = {16'h0, inj_bit_en[inject_select], 5'h0, inj_bit_pos[inject_select]};
      A_COUNTER0,
      A_COUNTER0 + 14'd1,
      A_COUNTER0 + 14'd2,
      A_COUNTER0 + 14'd3,
      A_COUNTER0 + 14'd4,
      A_COUNTER0 + 14'd5,
      A_COUNTER0 + 14'd6,
      A_COUNTER0 + 14'd7: read_value = counter[word_addr[2:0]];
      A_TBL_CONTRIB0,
      A_TBL_CONTRIB0 + 14'd1,
      A_TBL_CONTRIB0 + 14'd2,
      A_TBL_CONTRIB0 + 14'd3: read_value = tbl_contrib[32 * contrib_select +: 32];
      default:        mapped = 1'b0;
    endcase
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mark_en <= 1'b0;
      mark_dev <= 4'h0;
      tables_valid <= 1'b0;
    end else begin
      if (write_strobe && word_addr == A_CONFIG) begin
        mark_en <= req_wdata[0] && (req_wdata[7:4] <= 4'd9);
        mark_dev <= req_wdata[7:4];
        tables_valid <= req_wdata[8];
      end
      if (mbist_start) begin
        tables_valid <= 1'b0;
      end
    end
  end

  // Fault injection
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inj_arm <= 1'b0;
      inj_repeat <= 1'b0;
      inj_bit_en <= '0;
      inj_bit_pos <= '0;
    end else begin
      if (write_strobe && word_addr == A_INJECT_CTRL) begin
        inj_arm <= req_wdata[0];
        inj_repeat <= req_wdata[1];
      end else if (inj_done) begin
        inj_arm <= 1'b0;
      end
      for (int n = 0; n < 4; n++) begin
        if (write_strobe && word_addr == A_INJECT_BIT0 + 14'(n)) begin
          inj_bit_en[n] <= req_wdata[15];
          inj_bit_pos[n] <= req_wdata[9:0];
        end
      end
    end
  end

  // Table staging and commit
  // The tables write the staged entry from a flop that the core reset clears,
  // and that reset asserts at any moment. The staging registers clear from a
  // registered copy of it, one edge later at the earliest, so a write that
  // escapes the reset still writes the entry as staged.
  logic staging_rst_n;

  always_ff @(posedge clk) begin
    staging_rst_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tbl_commit <= 1'b0;
    end else begin
      if (commit_start) begin
        tbl_commit <= 1'b1;
      end else if (commit_end) begin
        tbl_commit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!staging_rst_n) begin
      tbl_index <= '0;
      tbl_contrib <= '0;
      tbl_pos <= '0;
    end else begin
      if (write_strobe && word_addr == A_TBL_INDEX) begin
        tbl_index <= req_wdata[INDEX_BITS-1:0];
      end else if (commit_end) begin
        tbl_index <= tbl_index + 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        if (write_strobe && word_addr == A_TBL_CONTRIB0 + 14'(n)) begin
          tbl_contrib[32 * n +: 32] <= req_wdata;
        end
      end
      if (commit_start) begin
        tbl_pos <= req_wdata;
      end
    end
  end

  // Event records
  always_comb begin
    record_valid[0] = ev_inline_valid;
    record_status[0] = ev_inline_status;
    record_source[0] = ev_inline_source;
    record_entry[0] = {ev_inline_source, ev_inline_device, ev_inline_tag, ev_inline_info};
    record_valid[1] = ev_buffer_valid;
    record_status[1] = ev_buffer_status;
    record_source[1] = ev_buffer_source;
    record_entry[1] = {ev_buffer_source, ev_buffer_device, ev_buffer_tag, ev_buffer_info};
  end

  // Counter steps
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counter_step[c] = 2'd0;
    end
    for (int k = 0; k < RECORDS; k++) begin
      if (record_valid[k]) begin
        case (record_status[k])
          2'd0: counter_step[C_CLEAN] = counter_step[C_CLEAN] + 2'd1;
          2'd1: begin
            if (record_source[k] == 3'd2) begin
              counter_step[C_DECODER] = counter_step[C_DECODER] + 2'd1;
            end else begin
              counter_step[C_INLINE] = counter_step[C_INLINE] + 2'd1;
            end
          end
          2'd2: counter_step[C_TRIAL] = counter_step[C_TRIAL] + 2'd1;
          default: begin
            counter_step[C_POISON] = counter_step[C_POISON] + 2'd1;
            if (record_source[k] == 3'd7) begin
              counter_step[C_PENDING] = counter_step[C_PENDING] + 2'd1;
            end
          end
        endcase
      end
    end
    counter_step[C_PROTOCOL] = ev_protocol_count + {1'b0, ev_credit_overflow};
    counter_step[C_SEARCH] = {1'b0, ev_search_start};
  end

  // Counters
  // A write clears a counter but keeps the events of the same cycle
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counter_sum[c] = {1'b0, counter[c]} + {31'h0, counter_step[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_sync_n) begin
        counter[c] <= '0;
      end else if (write_strobe && word_addr == A_COUNTER0 + 14'(c)) begin
        counter[c] <= {30'h0, counter_step[c]};
      end else if (counter_step[c] != 2'd0) begin
        counter[c] <= counter_sum[c][32] ? 32'hFFFF_FFFF : counter_sum[c][31:0];
      end
    end
  end

  // Logs
  // Log 0 takes corrected outcomes and log 1 poisoned ones. Both records of
  // a cycle are appended in port order, and one that finds the log full is
  // dropped and sets its overflow bit.
  for (genvar l = 0; l < 2; l++) begin : g_log
    logic [RECORDS-1:0] offer;
    logic [RECORDS-1:0] accept;
    logic               rank [RECORDS];
    logic [2:0]         slot [RECORDS];
    logic [3:0]         space;
    logic [3:0]         pushed;
    logic [13:0]        status_addr;

    assign status_addr = (l == 0) ? A_CLOG_STATUS : A_ULOG_STATUS;
    assign log_pop[l] = read_strobe && (word_addr == status_addr + 14'd1) && (log_count[l] != 4'd0);
    assign space = 4'(LOG_DEPTH) - log_count[l] + {3'h0, log_pop[l]};

    always_comb begin
      pushed = 4'd0;
      for (int k = 0; k < RECORDS; k++) begin
        if (l == 0) begin
          offer[k] = record_valid[k] && (record_status[k] == 2'd1 || record_status[k] == 2'd2);
        end else begin
          offer[k] = record_valid[k] && (record_status[k] == 2'd3);
        end
        rank[k] = pushed[0];
        slot[k] = log_head[l] + log_count[l][2:0] + {2'b00, rank[k]};
        accept[k] = offer[k] && ({3'b000, rank[k]} < space);
        pushed = pushed + {3'h0, accept[k]};
      end
    end

    assign log_offered[l] = |offer;
    assign log_dropped[l] = |(offer & ~accept);

    // Each entry has a clock gate of its own, since synthesis keeps the
    // hold muxes of a word written at a run-time address
    for (genvar e = 0; e < LOG_DEPTH; e++) begin : g_entry
      logic [RECORDS-1:0] hit;
      logic               entry_clk;
      logic [30:0]        value;

      for (genvar k = 0; k < RECORDS; k++) begin : g_hit
        assign hit[k] = accept[k] && (slot[k] == 3'(e));
      end

      kecc_clk_gate u_entry_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        for (int k = 0; k < RECORDS; k++) begin
          if (hit[k]) begin
            value <= record_entry[k];
          end
        end
      end

      assign log_entry[l][e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        log_head[l] <= '0;
        log_count[l] <= '0;
        log_overflow[l] <= 1'b0;
      end else begin
        log_head[l] <= log_head[l] + {2'b00, log_pop[l]};
        log_count[l] <= log_count[l] - {3'h0, log_pop[l]} + pushed;
        if (log_dropped[l]) begin
          log_overflow[l] <= 1'b1;
        end else if (write_strobe && word_addr == status_addr) begin
          log_overflow[l] <= 1'b0;
        end
      end
    end
  end

  // Interrupt status and level
  assign irq_set = {inj_done,
                    (ev_protocol_count != 2'd0) || ev_credit_overflow,
                    ev_pending_set || ev_held_poisoned,
                    log_dropped[1],
                    log_dropped[0],
                    log_offered[1],
                    log_offered[0]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_strobe && word_addr == A_IRQ_STATUS) begin
        irq_status <= (irq_status & ~req_wdata[6:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_strobe && word_addr == A_IRQ_ENABLE) begin
        irq_enable <= req_wdata[6:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

endmodule
