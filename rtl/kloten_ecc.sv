// Kloten-ECC top level: one flat level of the units, clock muxes and reset synchronizers

module kloten_ecc #(
  parameter int          LANES = 2,
  parameter int          ENTRIES = 1024,
  parameter logic [31:0] ID_VALUE = 32'h4B45_0100,
  parameter logic [31:0] IDCODE_VALUE = 32'h04B4_5001,
  localparam int         HALVES = ENTRIES / 1024,
  localparam int         INDEX_BITS = $clog2(ENTRIES)
) (
  // clocks and resets
  input  logic         clk,
  input  logic         clk_ctrl,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  // read return
  input  logic         rd_valid,
  input  logic         rd_half,
  input  logic [7:0]   rd_tag,
  input  logic [319:0] rd_data,

  // read data out and credit return
  output logic         rdo_valid,
  output logic         rdo_last,
  output logic [7:0]   rdo_tag,
  output logic [1:0]   rdo_status,
  output logic [255:0] rdo_data,
  output logic         rdo_ready,
  input  logic         rdo_credit,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // scan, stitched in layout
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // Clock roots and resets
  logic core_clk;
  logic ctrl_clk;
  logic rst_sync_n;
  logic ctrl_rst_sync_n;

  kecc_clk_mux u_clk_mux_core (
    .clk_functional (clk),
    .clk_test       (tck),
    .select_test    (scan_mode),
    .clk_out        (core_clk)
  );

  kecc_clk_mux u_clk_mux_ctrl (
    .clk_functional (clk_ctrl),
    .clk_test       (tck),
    .select_test    (scan_mode),
    .clk_out        (ctrl_clk)
  );

  kecc_rst_sync u_rst_sync_core (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  kecc_rst_sync u_rst_sync_ctrl (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ctrl_rst_sync_n)
  );

  // Configuration from the registers
  logic            mark_en;
  logic [3:0]      mark_dev;
  logic            tables_valid;
  logic            inj_arm;
  logic            inj_repeat;
  logic [3:0]      inj_bit_en;
  logic [3:0][9:0] inj_bit_pos;

  // Ingress
  logic         cw_valid;
  logic         cw_half;
  logic         cw_error;
  logic [7:0]   cw_tag;
  logic [319:0] cw_data;
  logic         inj_done;
  logic         orphan_valid;
  logic [7:0]   orphan_tag;
  logic         drop_valid;
  logic [7:0]   drop_tag;
  logic [1:0]   drop_cause;
  logic [1:0]   protocol_count;
  logic         mbist_hold;

  kecc_ingress u_ingress (
    .clk            (core_clk),
    .rst_sync_n     (rst_sync_n),
    .rd_valid       (rd_valid),
    .rd_half        (rd_half),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .inj_arm        (inj_arm),
    .inj_repeat     (inj_repeat),
    .inj_bit_en     (inj_bit_en),
    .inj_bit_pos    (inj_bit_pos),
    .mbist_active   (mbist_hold),
    .cw_valid       (cw_valid),
    .cw_half        (cw_half),
    .cw_error       (cw_error),
    .cw_tag         (cw_tag),
    .cw_data        (cw_data),
    .inj_done       (inj_done),
    .orphan_valid   (orphan_valid),
    .orphan_tag     (orphan_tag),
    .drop_valid     (drop_valid),
    .drop_tag       (drop_tag),
    .drop_cause     (drop_cause),
    .protocol_count (protocol_count)
  );

  // Syndromes
  logic         syn_valid;
  logic         syn_half;
  logic         syn_error;
  logic [7:0]   syn_tag;
  logic [319:0] syn_data;
  logic [63:0]  syn_syndrome;
  logic         syn_zero;

  kecc_syndrome u_syndrome (
    .clk          (core_clk),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (cw_valid),
    .in_half      (cw_half),
    .in_error     (cw_error),
    .in_tag       (cw_tag),
    .in_data      (cw_data),
    .out_valid    (syn_valid),
    .out_half     (syn_half),
    .out_error    (syn_error),
    .out_tag      (syn_tag),
    .out_data     (syn_data),
    .out_syndrome (syn_syndrome),
    .out_zero     (syn_zero)
  );

  // In-line corrector
  logic         verdict_valid;
  logic         verdict_half;
  logic [7:0]   verdict_tag;
  logic         verdict_error;
  logic [1:0]   verdict_kind;
  logic [3:0]   verdict_device;
  logic [255:0] fix_data;
  logic [319:0] raw_data;
  logic [63:0]  raw_syndrome;
  logic [3:0]   fix_count;
  logic         fix_mark_en;
  logic [3:0]   fix_mark_dev;

  // The line buffer times codeword data from the verdicts, so these copies go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic         fix_valid;
  logic         fix_half;
  logic [7:0]   fix_tag;
  logic [1:0]   fix_kind;
  /* verilator lint_on UNUSEDSIGNAL */

  kecc_inline_fix u_inline_fix (
    .clk            (core_clk),
    .rst_sync_n     (rst_sync_n),
    .in_valid       (syn_valid),
    .in_half        (syn_half),
    .in_error       (syn_error),
    .in_tag         (syn_tag),
    .in_data        (syn_data),
    .in_syndrome    (syn_syndrome),
    .in_zero        (syn_zero),
    .mark_en        (mark_en),
    .mark_dev       (mark_dev),
    .verdict_valid  (verdict_valid),
    .verdict_half   (verdict_half),
    .verdict_tag    (verdict_tag),
    .verdict_error  (verdict_error),
    .verdict_kind   (verdict_kind),
    .verdict_device (verdict_device),
    .fix_valid      (fix_valid),
    .fix_half       (fix_half),
    .fix_tag        (fix_tag),
    .fix_data       (fix_data),
    .raw_data       (raw_data),
    .raw_syndrome   (raw_syndrome),
    .fix_kind       (fix_kind),
    .fix_count      (fix_count),
    .fix_mark_en    (fix_mark_en),
    .fix_mark_dev   (fix_mark_dev)
  );

  // Line buffer
  logic [7:0]   credit_count;
  logic         inline_go;
  logic [7:0]   inline_tag;
  logic [1:0]   inline_status;
  logic         stage_load;
  logic         stage_load_held;
  logic [7:0]   stage_load_tag;
  logic [1:0]   stage_load_status;
  logic [2:0]   stage_load_source;
  logic [3:0]   stage_load_device;
  logic [15:0]  stage_load_info;
  logic [255:0] stage_load_beat0;
  logic [255:0] stage_load_beat1;
  logic         stage_drop;
  logic         stage_free;
  logic         stage_unsent;
  logic         stage_first_sent;

  logic         dec_req_valid;
  logic         dec_req_ready;
  logic [5:0]   dec_req_entry;
  logic [127:0] dec_req_syndrome;
  logic         dec_done_valid;
  logic [5:0]   dec_done_entry;
  logic         dec_done_ok;
  logic [239:0] dec_done_corr;
  logic [3:0]   dec_done_count;

  logic         trial_req_valid;
  logic         trial_req_ready;
  logic [5:0]   trial_req_entry;
  logic [127:0] trial_req_syndrome;
  logic [3:0]   trial_req_mark_dev;
  logic         trial_done_valid;
  logic [5:0]   trial_done_entry;
  logic         trial_done_hit;
  logic         trial_done_multi;
  logic [239:0] trial_done_corr;
  logic [INDEX_BITS-1:0] trial_done_pattern;
  logic [3:0]   trial_done_device;
  logic         trial_abort;

  logic         mbist_req;
  logic         mbist_grant;
  logic         mbist_start;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_value;
  logic         bist_compare;
  logic         bist_clear;
  logic [2:0]   buffer_bist_fail;
  logic [7:0]   tables_bist_fail;

  logic         ev_inline_valid;
  logic [1:0]   ev_inline_status;
  logic [2:0]   ev_inline_source;
  logic [7:0]   ev_inline_tag;
  logic [3:0]   ev_inline_device;
  logic [15:0]  ev_inline_info;
  logic         ev_buffer_valid;
  logic [1:0]   ev_buffer_status;
  logic [2:0]   ev_buffer_source;
  logic [7:0]   ev_buffer_tag;
  logic [3:0]   ev_buffer_device;
  logic [15:0]  ev_buffer_info;
  logic         ev_pending_set;
  logic         ev_held_poisoned;
  logic         ev_search_start;
  logic         ev_credit_overflow;
  logic [6:0]   entries_used;

  kecc_line_buffer #(
    .PATTERN_BITS (INDEX_BITS)
  ) u_line_buffer (
    .clk                (core_clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .orphan_valid       (orphan_valid),
    .orphan_tag         (orphan_tag),
    .drop_valid         (drop_valid),
    .drop_tag           (drop_tag),
    .drop_cause         (drop_cause),
    .verdict_valid      (verdict_valid),
    .verdict_half       (verdict_half),
    .verdict_error      (verdict_error),
    .verdict_tag        (verdict_tag),
    .verdict_kind       (verdict_kind),
    .verdict_device     (verdict_device),
    .fix_data           (fix_data),
    .raw_data           (raw_data),
    .raw_syndrome       (raw_syndrome),
    .fix_count          (fix_count),
    .fix_mark_en        (fix_mark_en),
    .fix_mark_dev       (fix_mark_dev),
    .tables_valid       (tables_valid),
    .credit_count       (credit_count),
    .inline_go          (inline_go),
    .inline_tag         (inline_tag),
    .inline_status      (inline_status),
    .stage_load         (stage_load),
    .stage_load_held    (stage_load_held),
    .stage_load_tag     (stage_load_tag),
    .stage_load_status  (stage_load_status),
    .stage_load_source  (stage_load_source),
    .stage_load_device  (stage_load_device),
    .stage_load_info    (stage_load_info),
    .stage_load_beat0   (stage_load_beat0),
    .stage_load_beat1   (stage_load_beat1),
    .stage_drop         (stage_drop),
    .stage_free         (stage_free),
    .stage_unsent       (stage_unsent),
    .stage_first_sent   (stage_first_sent),
    .dec_req_valid      (dec_req_valid),
    .dec_req_ready      (dec_req_ready),
    .dec_req_entry      (dec_req_entry),
    .dec_req_syndrome   (dec_req_syndrome),
    .dec_done_valid     (dec_done_valid),
    .dec_done_entry     (dec_done_entry),
    .dec_done_ok        (dec_done_ok),
    .dec_done_corr      (dec_done_corr),
    .dec_done_count     (dec_done_count),
    .trial_req_valid    (trial_req_valid),
    .trial_req_ready    (trial_req_ready),
    .trial_req_entry    (trial_req_entry),
    .trial_req_syndrome (trial_req_syndrome),
    .trial_req_mark_dev (trial_req_mark_dev),
    .trial_done_valid   (trial_done_valid),
    .trial_done_entry   (trial_done_entry),
    .trial_done_hit     (trial_done_hit),
    .trial_done_multi   (trial_done_multi),
    .trial_done_corr    (trial_done_corr),
    .trial_done_pattern (trial_done_pattern),
    .trial_done_device  (trial_done_device),
    .trial_abort        (trial_abort),
    .mbist_req          (mbist_req),
    .mbist_grant        (mbist_grant),
    .mbist_hold         (mbist_hold),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .bist_fail          (buffer_bist_fail),
    .ev_inline_valid    (ev_inline_valid),
    .ev_inline_status   (ev_inline_status),
    .ev_inline_source   (ev_inline_source),
    .ev_inline_tag      (ev_inline_tag),
    .ev_inline_device   (ev_inline_device),
    .ev_inline_info     (ev_inline_info),
    .ev_pending_set     (ev_pending_set),
    .ev_search_start    (ev_search_start),
    .entries_used       (entries_used)
  );

  // Egress
  kecc_egress u_egress (
    .clk                (core_clk),
    .rst_sync_n         (rst_sync_n),
    .rdo_valid          (rdo_valid),
    .rdo_last           (rdo_last),
    .rdo_tag            (rdo_tag),
    .rdo_status         (rdo_status),
    .rdo_data           (rdo_data),
    .rdo_ready          (rdo_ready),
    .rdo_credit         (rdo_credit),
    .inline_go          (inline_go),
    .inline_tag         (inline_tag),
    .inline_status      (inline_status),
    .fix_data           (fix_data),
    .stage_load         (stage_load),
    .stage_load_held    (stage_load_held),
    .stage_load_tag     (stage_load_tag),
    .stage_load_status  (stage_load_status),
    .stage_load_source  (stage_load_source),
    .stage_load_device  (stage_load_device),
    .stage_load_info    (stage_load_info),
    .stage_load_beat0   (stage_load_beat0),
    .stage_load_beat1   (stage_load_beat1),
    .stage_drop         (stage_drop),
    .stage_free         (stage_free),
    .stage_unsent       (stage_unsent),
    .stage_first_sent   (stage_first_sent),
    .credit_count       (credit_count),
    .ev_buffer_valid    (ev_buffer_valid),
    .ev_held_poisoned   (ev_held_poisoned),
    .ev_buffer_status   (ev_buffer_status),
    .ev_buffer_source   (ev_buffer_source),
    .ev_buffer_tag      (ev_buffer_tag),
    .ev_buffer_device   (ev_buffer_device),
    .ev_buffer_info     (ev_buffer_info),
    .ev_credit_overflow (ev_credit_overflow)
  );

  // Decoder
  kecc_decoder u_decoder (
    .clk              (core_clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .dec_req_valid    (dec_req_valid),
    .dec_req_ready    (dec_req_ready),
    .dec_req_entry    (dec_req_entry),
    .dec_req_syndrome (dec_req_syndrome),
    .dec_done_valid   (dec_done_valid),
    .dec_done_entry   (dec_done_entry),
    .dec_done_ok      (dec_done_ok),
    .dec_done_corr    (dec_done_corr),
    .dec_done_count   (dec_done_count)
  );

  // Trial bank and tables
  logic               tbl_write_waiting;
  logic               search_active;
  logic               search_ending;
  logic               table_rd_en;
  logic               table_rd_fetch;
  logic [7:0]         table_rd_addr;
  logic [3:0][128*HALVES-1:0] table_rd_contrib;
  logic [3:0][32*HALVES-1:0]  table_rd_pos;
  logic               tbl_commit;
  logic [INDEX_BITS-1:0] tbl_index;
  logic [127:0]       tbl_contrib;
  logic [31:0]        tbl_pos;
  logic               tbl_done;

  kecc_trial_bank #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_trial_bank (
    .clk                (core_clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .trial_req_valid    (trial_req_valid),
    .trial_req_ready    (trial_req_ready),
    .trial_req_entry    (trial_req_entry),
    .trial_req_syndrome (trial_req_syndrome),
    .trial_req_mark_dev (trial_req_mark_dev),
    .trial_done_valid   (trial_done_valid),
    .trial_done_entry   (trial_done_entry),
    .trial_done_hit     (trial_done_hit),
    .trial_done_multi   (trial_done_multi),
    .trial_done_corr    (trial_done_corr),
    .trial_done_pattern (trial_done_pattern),
    .trial_done_device  (trial_done_device),
    .trial_abort        (trial_abort),
    .tbl_write_waiting  (tbl_write_waiting),
    .search_active      (search_active),
    .search_ending      (search_ending),
    .rd_en              (table_rd_en),
    .rd_fetch           (table_rd_fetch),
    .rd_addr            (table_rd_addr),
    .rd_contrib         (table_rd_contrib),
    .rd_pos             (table_rd_pos)
  );

  kecc_tables #(
    .ENTRIES (ENTRIES)
  ) u_tables (
    .clk               (core_clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tbl_commit        (tbl_commit),
    .tbl_index         (tbl_index),
    .tbl_contrib       (tbl_contrib),
    .tbl_pos           (tbl_pos),
    .tbl_done          (tbl_done),
    .search_active     (search_active),
    .search_ending     (search_ending),
    .tbl_write_waiting (tbl_write_waiting),
    .rd_en             (table_rd_en),
    .rd_fetch          (table_rd_fetch),
    .rd_addr           (table_rd_addr),
    .rd_contrib        (table_rd_contrib),
    .rd_pos            (table_rd_pos),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_value        (bist_value),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .bist_fail         (tables_bist_fail)
  );

  // Registers and the AXI slave
  logic        reg_req;
  logic        reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_ack;
  logic [31:0] reg_ack_rdata;
  logic        reg_ack_error;
  logic        regs_busy;
  logic        core_reset_active;
  logic        irq_level;

  kecc_regs #(
    .ID_VALUE   (ID_VALUE),
    .INDEX_BITS (INDEX_BITS)
  ) u_regs (
    .clk                (core_clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .req                (reg_req),
    .req_write          (reg_req_write),
    .req_addr           (reg_req_addr),
    .req_wdata          (reg_req_wdata),
    .ack                (reg_ack),
    .ack_rdata          (reg_ack_rdata),
    .ack_error          (reg_ack_error),
    .regs_busy          (regs_busy),
    .core_reset_active  (core_reset_active),
    .irq_level          (irq_level),
    .mark_en            (mark_en),
    .mark_dev           (mark_dev),
    .tables_valid       (tables_valid),
    .inj_arm            (inj_arm),
    .inj_repeat         (inj_repeat),
    .inj_bit_en         (inj_bit_en),
    .inj_bit_pos        (inj_bit_pos),
    .inj_done           (inj_done),
    .tbl_commit         (tbl_commit),
    .tbl_index          (tbl_index),
    .tbl_contrib        (tbl_contrib),
    .tbl_pos            (tbl_pos),
    .tbl_done           (tbl_done),
    .buffer_entries     (entries_used),
    .search_active      (search_active),
    .tbl_write_waiting  (tbl_write_waiting),
    .credits_held       (credit_count),
    .mbist_active       (mbist_req),
    .mbist_start        (mbist_start),
    .ev_inline_valid    (ev_inline_valid),
    .ev_inline_status   (ev_inline_status),
    .ev_inline_source   (ev_inline_source),
    .ev_inline_tag      (ev_inline_tag),
    .ev_inline_device   (ev_inline_device),
    .ev_inline_info     (ev_inline_info),
    .ev_buffer_valid    (ev_buffer_valid),
    .ev_held_poisoned   (ev_held_poisoned),
    .ev_buffer_status   (ev_buffer_status),
    .ev_buffer_source   (ev_buffer_source),
    .ev_buffer_tag      (ev_buffer_tag),
    .ev_buffer_device   (ev_buffer_device),
    .ev_buffer_info     (ev_buffer_info),
    .ev_pending_set     (ev_pending_set),
    .ev_protocol_count  (protocol_count),
    .ev_credit_overflow (ev_credit_overflow),
    .ev_search_start    (ev_search_start)
  );

  kecc_axi_slave u_axi_slave (
    .clk_ctrl          (ctrl_clk),
    .ctrl_rst_sync_n   (ctrl_rst_sync_n),
    .core_rst_sync_n   (rst_sync_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .req               (reg_req),
    .req_write         (reg_req_write),
    .req_addr          (reg_req_addr),
    .req_wdata         (reg_req_wdata),
    .ack               (reg_ack),
    .ack_rdata         (reg_ack_rdata),
    .ack_error         (reg_ack_error),
    .regs_busy         (regs_busy),
    .core_reset_active (core_reset_active),
    .irq_level         (irq_level)
  );

  // Memory BIST and TAP
  logic        tap_run;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_pass;
  logic [10:0] mbist_fail;

  kecc_mbist u_mbist (
    .clk           (core_clk),
    .rst_sync_n    (rst_sync_n),
    .tap_run       (tap_run),
    .mbist_req     (mbist_req),
    .mbist_grant   (mbist_grant),
    .mbist_start   (mbist_start),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_compare  (bist_compare),
    .bist_clear    (bist_clear),
    .bist_fail     ({buffer_bist_fail, tables_bist_fail}),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail)
  );

  kecc_tap #(
    .IDCODE_VALUE (IDCODE_VALUE)
  ) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_run     (tap_run),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail)
  );

endmodule
