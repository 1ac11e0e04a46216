// Testbench of Kloten-ECC: stimulus, controller model and checks

package kecc_bench_pkg;
  import kecc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_INJECT_CTRL = 16'h0014;
  localparam logic [15:0] REG_INJECT_BIT0 = 16'h0018;
  localparam logic [15:0] REG_CNT_CLEAN = 16'h0040;
  localparam logic [15:0] REG_CNT_INLINE = 16'h0044;
  localparam logic [15:0] REG_CNT_DECODER = 16'h0048;
  localparam logic [15:0] REG_CNT_TRIAL = 16'h004C;
  localparam logic [15:0] REG_CNT_POISON = 16'h0050;
  localparam logic [15:0] REG_CNT_PENDING = 16'h0054;
  localparam logic [15:0] REG_CNT_PROTOCOL = 16'h0058;
  localparam logic [15:0] REG_CNT_SEARCH = 16'h005C;
  localparam logic [15:0] REG_CLOG_STATUS = 16'h0080;
  localparam logic [15:0] REG_CLOG_DATA = 16'h0084;
  localparam logic [15:0] REG_ULOG_STATUS = 16'h0088;
  localparam logic [15:0] REG_ULOG_DATA = 16'h008C;
  localparam logic [15:0] REG_TBL_INDEX = 16'h0100;
  localparam logic [15:0] REG_TBL_CONTRIB0 = 16'h0104;
  localparam logic [15:0] REG_TBL_POS = 16'h0114;

  localparam logic [31:0] ID_VALUE = 32'h4B45_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h04B4_5001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int TAKEN_BEFORE_RESET = 0;
  localparam int TAKEN_IN_RESET = 1;
  localparam int TAKEN_AFTER_RESET = 2;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Pins as the bench sees them; the top copies outputs in and inputs out
  typedef struct {
    logic clk_ctrl;
    logic rst_n;
    logic ctrl_rst_n;
    logic rd_valid;
    logic rd_half;
    logic [7:0] rd_tag;
    logic [319:0] rd_data;
    logic rdo_valid;
    logic rdo_last;
    logic [7:0] rdo_tag;
    logic [1:0] rdo_status;
    logic [255:0] rdo_data;
    logic rdo_ready;
    logic rdo_credit;
    logic s_axi_awvalid;
    logic s_axi_awready;
    logic [15:0] s_axi_awaddr;
    logic s_axi_wvalid;
    logic s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic s_axi_bvalid;
    logic s_axi_bready;
    logic [1:0] s_axi_bresp;
    logic s_axi_arvalid;
    logic s_axi_arready;
    logic [15:0] s_axi_araddr;
    logic s_axi_rvalid;
    logic s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    logic irq;
    logic tms;
    logic tdi;
    logic tdo;
    logic trst_n;
    logic scan_mode;
    logic scan_en;
    logic [15:0] scan_in;
  } pins_t;

  class kecc_bench;

    pins_t pins;

    // Run options
    string test_name = "smoke";
    real period_ns = 0.889;
    int lanes = 4;
    int errors = 0;

    function void note(string message);
      $display("%0.1f ns: %s", $realtime, message);
    endfunction

    function void fail(string message);
      errors++;
      $error("%0.3f ns: %s", $realtime, message);
    endfunction

    longint cycle = 0;
    event tick;
    event tck_fell;
    event tck_rose;
    bit tck_enable = 1'b0;

    kecc_model model;

    // Line bookkeeping by tag
    bit line_open [256];
    bit line_may_poison [256];
    verdict_t line_expect [256];
    int line_beats [256];
    logic [1:0] line_first_status [256];
    longint line_sent [256];
    longint line_done [256];
    logic [1:0] line_got_status [256];
    bit line_in_line [256];
    int held_sending = -1;
    int done_order [$];
    int next_tag = 0;
    bit tag_reserved [256];
    int lines_open = 0;
    int lines_done = 0;
    int path_done [9];
    int status_done [4];
    longint beat_first_cycle = -1;
    longint beat_last_cycle = -1;
    longint beats_seen = 0;

    // Controller model: read buffer credits, one pulse a beat
    bit monitor_on = 1'b0;
    bit core_reset = 1'b0;
    int reset_age = 0;
    bit ready_seen = 1'b0;
    longint ready_cycle = 0;
    int credit_budget = 32;
    int credit_delay = 2;
    int credit_owed = 0;
    longint credit_due [$];
    bit credit_hold = 1'b0;
    int credit_release = 0;
    int credit_extra = 0;
    bit credit_in_reset = 1'b0;
    int cut_after_tag = -1;
    int cut_lines = 0;
    longint credits_given = 0;
    longint beats_taken = 0;

    // AXI response expectations
    bit axi_busy = 1'b0;
    bit axi_expect_b = 1'b0;
    bit axi_expect_r = 1'b0;
    bit ctrl_reset = 1'b0;
    int ctrl_reset_age = 0;

    // Handshakes counted at the rising edges of clk_ctrl while edge_watch is
    // set. A request taken before rst_n falls may be answered either way, one
    // taken while rst_n is low only SLVERR, and one taken after the reset OKAY.
    bit edge_watch = 1'b0;
    bit edge_seen = 1'b0;
    string edge_case = "";
    bit reset_released = 1'b0;
    int aw_taken = 0;
    int w_taken = 0;
    int ar_taken = 0;
    int writes_answered = 0;
    int reads_answered = 0;
    int write_taken_at = TAKEN_BEFORE_RESET;
    int read_taken_at = TAKEN_BEFORE_RESET;
    logic [2:0] ready_before = '0;
    bit reset_before = 1'b0;

    // Set by a configuration write that runs beside the stimulus
    int mark_stage = 0;

    // Read-return link, one slot a cycle
    typedef struct packed {
      logic valid;
      logic half;
      logic [7:0] tag;
      logic [319:0] data;
    } slot_t;

    slot_t rd_queue [$];
    bit gate_on_ready = 1'b0;
    longint first_after_ready = -1;

    function void start_line_checks();
      for (int t = 0; t < 256; t++) begin
        line_open[t] = 1'b0;
        tag_reserved[t] = 1'b0;
        line_may_poison[t] = 1'b0;
        line_beats[t] = 0;
        line_sent[t] = 0;
        line_done[t] = 0;
      end
      for (int p = 0; p < 9; p++)
        path_done[p] = 0;
      for (int s = 0; s < 4; s++)
        status_done[s] = 0;
      held_sending = -1;
      done_order.delete();
    endfunction

    function void take_beat();
      int tag = int'(pins.rdo_tag);
      verdict_t wanted = line_expect[tag];
      logic [255:0] want;

      if (pins.rdo_ready !== 1'b1)
        fail($sformatf("beat for tag %0d while rdo_ready is low", tag));
      beats_taken++;
      if (beats_taken > credits_given)
        fail($sformatf("beat for tag %0d without credit (%0d beats, %0d credits)", tag, beats_taken, credits_given));
      credit_due.push_back(cycle + longint'(credit_delay));
      if (beat_first_cycle < 0)
        beat_first_cycle = cycle;
      beat_last_cycle = cycle;
      beats_seen++;

      if ($isunknown({pins.rdo_last, pins.rdo_tag, pins.rdo_status})) begin
        fail($sformatf("unknown beat control %b %h %b", pins.rdo_last, pins.rdo_tag, pins.rdo_status));
        return;
      end
      if (!line_open[tag]) begin
        fail($sformatf("beat for tag %0d, which is not outstanding", tag));
        return;
      end

      // Beats of two held lines never interleave; in-line beats leave in
      // cycles 6 and 7 after the second half-burst
      if (line_beats[tag] == 0) begin
        if (pins.rdo_last)
          fail($sformatf("tag %0d: first beat carries rdo_last", tag));
        line_first_status[tag] = pins.rdo_status;
        line_in_line[tag] = (cycle == line_sent[tag] + 6);
        if (tag == cut_after_tag) begin
          credit_hold = 1'b1;
          credit_release = 0;
          credit_extra = int'((credits_given - beats_taken) & 1);
        end
        if (!line_in_line[tag]) begin
          if (held_sending >= 0)
            fail($sformatf("held tag %0d starts while held tag %0d is half sent", tag, held_sending));
          held_sending = tag;
        end
        want = wanted.beat0;
      end else begin
        if (!pins.rdo_last)
          fail($sformatf("tag %0d: second beat without rdo_last", tag));
        if (pins.rdo_status != line_first_status[tag])
          fail($sformatf("tag %0d: status %0d on the second beat, %0d on the first", tag, pins.rdo_status, line_first_status[tag]));
        if (line_in_line[tag] && cycle != line_sent[tag] + 7)
          fail($sformatf("tag %0d: second in-line beat %0d cycles after the first", tag, cycle - line_sent[tag] - 6));
        if (!line_in_line[tag]) begin
          if (held_sending != tag)
            fail($sformatf("held tag %0d ends while held tag %0d is half sent", tag, held_sending));
          held_sending = -1;
        end
        want = wanted.beat1;
      end

      if (pins.rdo_status == ST_POISON) begin
        if (wanted.status != ST_POISON && !line_may_poison[tag])
          fail($sformatf("tag %0d beat %0d: poisoned, expected status %0d (path %0d), second half sent in cycle %0d, now %0d", tag, line_beats[tag], wanted.status, wanted.path, line_sent[tag], cycle));
        if (pins.rdo_data !== '0)
          fail($sformatf("tag %0d beat %0d: poisoned beat with data %h", tag, line_beats[tag], pins.rdo_data));
      end else if (wanted.status == ST_POISON) begin
        fail($sformatf("tag %0d beat %0d: status %0d, expected poisoned (path %0d)", tag, line_beats[tag], pins.rdo_status, wanted.path));
      end else if (pins.rdo_status != wanted.status) begin
        fail($sformatf("tag %0d beat %0d: status %0d, expected %0d (path %0d)", tag, line_beats[tag], pins.rdo_status, wanted.status, wanted.path));
      end else if (pins.rdo_data !== want) begin
        fail($sformatf("tag %0d beat %0d status %0d: data %h, expected %h", tag, line_beats[tag], pins.rdo_status, pins.rdo_data, want));
      end

      line_beats[tag]++;
      if (line_beats[tag] == 2) begin
        line_open[tag] = 1'b0;
        line_done[tag] = cycle;
        line_got_status[tag] = pins.rdo_status;
        lines_open--;
        lines_done++;
        done_order.push_back(tag);
        status_done[pins.rdo_status]++;
        if (pins.rdo_status == ST_POISON && wanted.status != ST_POISON)
          path_done[PATH_PENDING]++;
        else
          path_done[wanted.path]++;
      end
    endfunction

    function void return_credits();
      pins.rdo_credit = 1'b0;
      if (core_reset) begin
        ready_seen = 1'b0;
        if (credit_in_reset)
          pins.rdo_credit = 1'b1;
        return;
      end
      if (pins.rdo_ready !== 1'b1)
        return;
      if (!ready_seen) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
        credit_owed += credit_budget;
      end
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_owed++;
      end
      if (credit_extra > 0) begin
        pins.rdo_credit = 1'b1;
        credit_extra--;
        credits_given++;
      end else if (credit_owed > 0 && (!credit_hold || credit_release > 0)) begin
        pins.rdo_credit = 1'b1;
        credit_owed--;
        credits_given++;
        if (credit_hold)
          credit_release--;
      end
    endfunction

    function void check_outputs();
      if (core_reset) begin
        reset_age++;
        if (reset_age > 2 && (pins.rdo_valid !== 1'b0 || pins.rdo_ready !== 1'b0))
          fail($sformatf("rdo_valid %b rdo_ready %b while rst_n is low", pins.rdo_valid, pins.rdo_ready));
        return;
      end
      if ($isunknown({pins.rdo_valid, pins.rdo_ready}))
        fail($sformatf("unknown rdo_valid %b or rdo_ready %b", pins.rdo_valid, pins.rdo_ready));
      if (ready_seen && pins.rdo_ready !== 1'b1)
        fail("rdo_ready fell without a reset");
      if (pins.rdo_valid === 1'b1)
        take_beat();

      // AXI outputs at the control sample point
      if (pins.clk_ctrl == 1'b0) begin
        if (ctrl_reset) begin
          ctrl_reset_age++;
          if (ctrl_reset_age > 2 && (pins.s_axi_bvalid !== 1'b0 || pins.s_axi_rvalid !== 1'b0 || pins.irq !== 1'b0))
            fail("AXI response or irq while ctrl_rst_n is low");
        end else begin
          if ($isunknown({pins.s_axi_awready, pins.s_axi_wready, pins.s_axi_bvalid, pins.s_axi_arready, pins.s_axi_rvalid, pins.irq}))
            fail("unknown AXI handshake or irq");
          if (pins.s_axi_bvalid === 1'b1 && !axi_expect_b)
            fail("write response with no write outstanding");
          if (pins.s_axi_rvalid === 1'b1 && !axi_expect_r)
            fail($sformatf("read response with no read outstanding (%h, %b)", pins.s_axi_rdata, pins.s_axi_rresp));
        end
      end
    endfunction

    function void drive_read();
      if (gate_on_ready && !ready_seen) begin
        pins.rd_valid = 1'b0;
      end else if (rd_queue.size() > 0) begin
        slot_t slot = rd_queue.pop_front();
        pins.rd_valid = slot.valid;
        pins.rd_half = slot.half;
        pins.rd_tag = slot.tag;
        if (slot.valid) begin
          pins.rd_data = slot.data;
          if (slot.half)
            line_sent[slot.tag] = cycle;
          else if (gate_on_ready)
            first_after_ready = cycle;
        end
        gate_on_ready = 1'b0;
      end else begin
        pins.rd_valid = 1'b0;
      end
    endfunction

    // Called by the top at every falling edge of clk, with the outputs copied
    // in: sample them, return credits, choose the next read-return slot
    function void step();
      cycle++;
      if (monitor_on) begin
        check_outputs();
        return_credits();
      end
      drive_read();
      -> tick;
    endfunction

    // Called by the top at every rising edge of clk_ctrl with the pins as the
    // slave sees them at that edge
    function void ctrl_edge(input logic rst_n_pin,
                            input logic aw_valid, input logic aw_ready, input logic w_valid, input logic w_ready,
                            input logic ar_valid, input logic ar_ready,
                            input logic b_valid, input logic b_ready, input logic [1:0] b_resp,
                            input logic r_valid, input logic r_ready, input logic [31:0] r_data, input logic [1:0] r_resp);
      int writes_before = (aw_taken < w_taken) ? aw_taken : w_taken;
      int reads_before = ar_taken;
      int taken_at;
      logic [2:0] ready_now = {aw_ready === 1'b1, w_ready === 1'b1, ar_ready === 1'b1};
      if (!edge_watch)
        return;
      if (rst_n_pin !== 1'b1)
        taken_at = TAKEN_IN_RESET;
      else if (reset_released)
        taken_at = TAKEN_AFTER_RESET;
      else
        taken_at = TAKEN_BEFORE_RESET;

      // The readies are registered, so one that rose at the last edge shows now
      if (edge_seen && reset_before && (ready_now & ~ready_before) != 3'b000)
        fail($sformatf("%s: AXI ready rose at a clk_ctrl edge while rst_n was low, awready %b wready %b arready %b, valid %b %b %b",
                       edge_case, aw_ready, w_ready, ar_ready, aw_valid, w_valid, ar_valid));
      ready_before = ready_now;
      reset_before = (rst_n_pin !== 1'b1);
      edge_seen = 1'b1;

      // Exactly one response for each request taken at an earlier edge
      if (b_valid === 1'b1 && b_ready === 1'b1) begin
        writes_answered++;
        if (writes_answered > writes_before)
          fail($sformatf("%s: write response %b with no write accepted", edge_case, b_resp));
        else if (write_taken_at == TAKEN_IN_RESET && b_resp !== RESP_SLVERR)
          fail($sformatf("%s: write taken while rst_n was low answered %b", edge_case, b_resp));
        else if (write_taken_at == TAKEN_AFTER_RESET && b_resp !== RESP_OKAY)
          fail($sformatf("%s: write taken after rst_n answered %b", edge_case, b_resp));
      end
      if (r_valid === 1'b1 && r_ready === 1'b1) begin
        reads_answered++;
        if (reads_answered > reads_before)
          fail($sformatf("%s: read response %b with no read accepted", edge_case, r_resp));
        else if (!((r_resp === RESP_OKAY && r_data === ID_VALUE) || (r_resp === RESP_SLVERR && r_data === 32'd0)))
          fail($sformatf("%s: read of ID answered %b with %h", edge_case, r_resp, r_data));
        else if (read_taken_at == TAKEN_IN_RESET && r_resp !== RESP_SLVERR)
          fail($sformatf("%s: read taken while rst_n was low answered %b", edge_case, r_resp));
        else if (read_taken_at == TAKEN_AFTER_RESET && r_resp !== RESP_OKAY)
          fail($sformatf("%s: read taken after rst_n answered %b", edge_case, r_resp));
      end

      // Requests taken at this edge
      if (aw_valid === 1'b1 && aw_ready === 1'b1)
        aw_taken++;
      if (w_valid === 1'b1 && w_ready === 1'b1)
        w_taken++;
      if (((aw_taken < w_taken) ? aw_taken : w_taken) != writes_before)
        write_taken_at = taken_at;
      if (ar_valid === 1'b1 && ar_ready === 1'b1) begin
        ar_taken++;
        read_taken_at = taken_at;
      end
    endfunction

    int tck_falls = 0;
    function void tck_fall();
      tck_falls++;
      -> tck_fell;
    endfunction

    int tck_rises = 0;
    function void tck_rise();
      tck_rises++;
      -> tck_rose;
    endfunction

    task cycles(int count);
      repeat (count) @(tick);
    endtask

    function int free_tag();
      for (int n = 0; n < 256; n++) begin
        int tag = (next_tag + n) % 256;
        if (!line_open[tag] && !tag_reserved[tag]) begin
          next_tag = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    // Queues a line and records its expectation; got0/got1 are what the design
    // sees, drive0/drive1 what the pins carry (they differ under injection)
    task push_driven(input line_t line, input logic [319:0] drive0, input logic [319:0] drive1,
                               input int gap, input bit may_poison, input int force_path, output int tag);
      verdict_t v = model.judge(line);
      tag = free_tag();
      while (tag < 0) begin
        @(tick);
        tag = free_tag();
      end
      if (force_path == PATH_PENDING) begin
        v.status = ST_POISON;
        v.path = PATH_PENDING;
        v.source = 7;
      end
      line_expect[tag] = v;
      line_may_poison[tag] = may_poison;
      line_beats[tag] = 0;
      line_open[tag] = 1'b1;
      lines_open++;
      repeat (gap)
        rd_queue.push_back('0);
      rd_queue.push_back({1'b1, 1'b0, 8'(tag), drive0});
      rd_queue.push_back({1'b1, 1'b1, 8'(tag), drive1});
    endtask

    task push_line(input line_t line, input int gap = 0, input bit may_poison = 1'b0,
                             input int force_path = -1);
      int tag;
      push_driven(line, kecc_code::to_half(line.got0), kecc_code::to_half(line.got1), gap, may_poison, force_path, tag);
    endtask

    task push_tagged(input line_t line, output int tag, input int gap = 0,
                               input bit may_poison = 1'b0, input int force_path = -1);
      push_driven(line, kecc_code::to_half(line.got0), kecc_code::to_half(line.got1), gap, may_poison, force_path, tag);
    endtask

    // Queues a line under the tag given, which must be free
    task push_as(input line_t line, input int wanted, input int force_path = -1);
      int tag;
      tag_reserved[wanted] = 1'b0;
      if (line_open[wanted])
        fail($sformatf("tag %0d is still outstanding", wanted));
      next_tag = wanted;
      push_tagged(line, tag, 0, 1'b0, force_path);
      if (tag != wanted)
        fail($sformatf("line queued under tag %0d, not %0d", tag, wanted));
    endtask

    // A half-burst with no partner, followed by an idle cycle, which is a
    // protocol error whichever half it is
    task push_lone(input int tag, input bit half);
      if (line_open[tag])
        fail($sformatf("tag %0d is still outstanding", tag));
      line_expect[tag].status = ST_POISON;
      line_expect[tag].path = PATH_PENDING;
      line_expect[tag].source = 7;
      line_may_poison[tag] = 1'b0;
      line_beats[tag] = 0;
      line_sent[tag] = 0;
      line_open[tag] = 1'b1;
      lines_open++;
      rd_queue.push_back({1'b1, half, 8'(tag), kecc_code::to_half(kecc_code::random_codeword())});
      rd_queue.push_back('0);
    endtask

    // Keeps the link busy without running far ahead of the design
    task wait_queue(int slots);
      while (rd_queue.size() > slots)
        @(tick);
    endtask

    task drain(int limit_cycles = 20000);
      int waited = 0;
      while ((lines_open > 0 || rd_queue.size() > 0) && waited < limit_cycles) begin
        @(tick);
        waited++;
      end
      if (lines_open > 0) begin
        for (int t = 0; t < 256; t++)
          if (line_open[t])
            fail($sformatf("tag %0d never returned (%0d beats, path %0d)", t, line_beats[t], line_expect[t].path));
      end
    endtask

    task wait_line(int tag, int limit_cycles = 20000);
      int waited = 0;
      while (line_open[tag] && waited < limit_cycles) begin
        @(tick);
        waited++;
      end
      if (line_open[tag])
        fail($sformatf("tag %0d not returned within %0d cycles", tag, limit_cycles));
    endtask

    function int line_wanted_path(int tag);
      return line_expect[tag].path;
    endfunction

    function int latency(int tag);
      return int'(line_done[tag] - line_sent[tag]);
    endfunction

    // AXI4-Lite master on the control clock: drive after a rising edge of
    // clk_ctrl, sample just before the next one
    task ctrl_drive();
      do @(tick); while (pins.clk_ctrl !== 1'b1);
    endtask

    task ctrl_sample();
      do @(tick); while (pins.clk_ctrl !== 1'b0);
    endtask

    // Address and data handshakes of a write already driven; returns at a
    // drive point with both valids low
    task axi_write_handshake(input int limit, output bit done);
      bit aw_done = 1'b0;
      bit w_done = 1'b0;
      int waited = 0;
      while (!(aw_done && w_done) && waited < limit) begin
        ctrl_sample();
        if (pins.s_axi_awready === 1'b1)
          aw_done = 1'b1;
        if (pins.s_axi_wready === 1'b1)
          w_done = 1'b1;
        ctrl_drive();
        if (aw_done)
          pins.s_axi_awvalid = 1'b0;
        if (w_done)
          pins.s_axi_wvalid = 1'b0;
        waited++;
      end
      pins.s_axi_awvalid = 1'b0;
      pins.s_axi_wvalid = 1'b0;
      done = aw_done && w_done;
    endtask

    // Two-state simulation turns x into a value, so a missing response is
    // flagged in axi_answered and given as DECERR, which this slave never sends
    bit axi_answered = 1'b0;

    task axi_write_response(input int limit, output logic [1:0] resp);
      resp = 2'b11;
      axi_answered = 1'b0;
      for (int waited = 0; waited < limit; waited++) begin
        ctrl_sample();
        if (pins.s_axi_bvalid === 1'b1) begin
          resp = pins.s_axi_bresp;
          axi_answered = 1'b1;
          break;
        end
      end
      ctrl_drive();
      pins.s_axi_bready = 1'b0;
      axi_expect_b = 1'b0;
    endtask

    task axi_write_begin(input logic [15:0] addr, input logic [31:0] data);
      while (axi_busy)
        @(tick);
      axi_busy = 1'b1;
      ctrl_drive();
      pins.s_axi_awvalid = 1'b1;
      pins.s_axi_awaddr = addr;
      pins.s_axi_wvalid = 1'b1;
      pins.s_axi_wdata = data;
      pins.s_axi_bready = 1'b1;
      axi_expect_b = 1'b1;
    endtask

    task axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                             input int limit = 20000);
      bit done;
      axi_write_begin(addr, data);
      axi_write_handshake(limit, done);
      if (!done) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        resp = 2'b11;
        pins.s_axi_bready = 1'b0;
        axi_expect_b = 1'b0;
      end else begin
        axi_write_response(limit, resp);
        if (!axi_answered)
          fail($sformatf("no response to the AXI write to %h", addr));
      end
      axi_busy = 1'b0;
    endtask

    // Read with arvalid already driven, from a drive point
    task axi_read_finish(input int limit, output logic [31:0] data, output logic [1:0] resp);
      bit accepted = 1'b0;
      data = 'x;
      resp = 2'b11;
      axi_answered = 1'b0;
      for (int waited = 0; waited < limit && !accepted; waited++) begin
        ctrl_sample();
        accepted = (pins.s_axi_arready === 1'b1);
      end
      ctrl_drive();
      pins.s_axi_arvalid = 1'b0;
      if (accepted) begin
        for (int waited = 0; waited < limit; waited++) begin
          ctrl_sample();
          if (pins.s_axi_rvalid === 1'b1) begin
            data = pins.s_axi_rdata;
            resp = pins.s_axi_rresp;
            axi_answered = 1'b1;
            break;
          end
        end
        ctrl_drive();
      end
      pins.s_axi_rready = 1'b0;
      axi_expect_r = 1'b0;
      if (!axi_answered)
        fail($sformatf("AXI read of %h not answered", pins.s_axi_araddr));
    endtask

    task axi_read_begin(input logic [15:0] addr);
      pins.s_axi_arvalid = 1'b1;
      pins.s_axi_araddr = addr;
      pins.s_axi_rready = 1'b1;
      axi_expect_r = 1'b1;
    endtask

    task axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            input int limit = 20000);
      while (axi_busy)
        @(tick);
      axi_busy = 1'b1;
      ctrl_drive();
      axi_read_begin(addr);
      axi_read_finish(limit, data, resp);
      axi_busy = 1'b0;
    endtask

    // Write and read with the response channel held off for some cycles
    task axi_write_late(input logic [15:0] addr, input logic [31:0] data, input int hold,
                                  output logic [1:0] resp);
      bit done;
      bit seen = 1'b0;
      logic [1:0] first;
      axi_write_begin(addr, data);
      pins.s_axi_bready = 1'b0;
      axi_write_handshake(50, done);
      if (!done)
        fail($sformatf("AXI write to %h not accepted", addr));
      repeat (hold) begin
        ctrl_sample();
        if (seen && pins.s_axi_bvalid !== 1'b1)
          fail("write response dropped before bready");
        if (seen && pins.s_axi_bresp !== first)
          fail("write response changed before bready");
        if (pins.s_axi_bvalid === 1'b1 && !seen) begin
          seen = 1'b1;
          first = pins.s_axi_bresp;
        end
        ctrl_drive();
      end
      if (!seen)
        fail($sformatf("no write response within %0d cycles", hold));
      pins.s_axi_bready = 1'b1;
      axi_write_response(50, resp);
      ctrl_sample();
      if (pins.s_axi_bvalid !== 1'b0)
        fail("write response stays up after its handshake");
      ctrl_drive();
      axi_busy = 1'b0;
    endtask

    task axi_read_late(input logic [15:0] addr, input int hold, output logic [31:0] data,
                                 output logic [1:0] resp);
      bit accepted = 1'b0;
      bit seen = 1'b0;
      logic [31:0] first;
      while (axi_busy)
        @(tick);
      axi_busy = 1'b1;
      ctrl_drive();
      axi_read_begin(addr);
      pins.s_axi_rready = 1'b0;
      for (int waited = 0; waited < 50 && !accepted; waited++) begin
        ctrl_sample();
        accepted = (pins.s_axi_arready === 1'b1);
      end
      ctrl_drive();
      pins.s_axi_arvalid = 1'b0;
      repeat (hold) begin
        ctrl_sample();
        if (seen && (pins.s_axi_rvalid !== 1'b1 || pins.s_axi_rdata !== first))
          fail("read response dropped or changed before rready");
        if (pins.s_axi_rvalid === 1'b1 && !seen) begin
          seen = 1'b1;
          first = pins.s_axi_rdata;
        end
        ctrl_drive();
      end
      if (!seen)
        fail($sformatf("no read response within %0d cycles", hold));
      pins.s_axi_rready = 1'b1;
      data = first;
      resp = pins.s_axi_rresp;
      ctrl_sample();
      ctrl_drive();
      pins.s_axi_rready = 1'b0;
      axi_expect_r = 1'b0;
      ctrl_sample();
      if (pins.s_axi_rvalid !== 1'b0)
        fail("read response stays up after its handshake");
      ctrl_drive();
      axi_busy = 1'b0;
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [1:0] resp;
      axi_write(addr, data, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("write of %h to %h answered %b", data, addr, resp));
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      axi_read(addr, data, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("read of %h answered %b", addr, resp));
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] want,
                              input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, want, mask));
    endtask

    task set_config(input bit mark_en, input int mark_dev, input bit tables_valid);
      reg_write(REG_CONFIG, {23'd0, tables_valid, 4'(mark_dev), 3'd0, mark_en});
      model.mark_en = mark_en;
      model.mark_dev = mark_dev;
      model.tables_valid = tables_valid;
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] want, input string what,
                               input int limit = 40);
      logic [31:0] data;
      int polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
        if ((data & mask) != want)
          cycles(40);
      end while ((data & mask) != want && polls < limit);
      if ((data & mask) != want)
        fail($sformatf("%s: STATUS stays %h", what, data));
    endtask

    // The design's credit count against the pulses it took and the beats it sent
    task check_credits(input string what);
      logic [31:0] data;
      cycles(credit_delay + 4);
      reg_read(REG_STATUS, data);
      if (longint'(data[23:16]) != credits_given - beats_taken)
        fail($sformatf("%s: design holds %0d credits, controller gave %0d for %0d beats", what, data[23:16], credits_given, beats_taken));
    endtask

    // Counters against the lines that came back
    task check_counters(input string what, input int protocol = 0);
      int want [8];
      logic [31:0] data;
      check_credits(what);
      want[0] = path_done[PATH_CLEAN];
      want[1] = path_done[PATH_INLINE];
      want[2] = path_done[PATH_DECODER];
      want[3] = path_done[PATH_TRIAL];
      want[4] = status_done[ST_POISON];
      want[5] = path_done[PATH_PENDING];
      want[6] = protocol;
      want[7] = path_done[PATH_TRIAL] + path_done[PATH_TRIAL_MISS] + path_done[PATH_TRIAL_MULTI];
      for (int n = 0; n < 8; n++) begin
        reg_read(REG_CNT_CLEAN + 16'(4*n), data);
        if (data !== 32'(want[n]))
          fail($sformatf("%s: counter at %h reads %0d, expected %0d", what, REG_CNT_CLEAN + 16'(4*n), data, want[n]));
      end
    endtask

    task read_log(input logic [15:0] status_addr, output int held, output bit overflow,
                            output logic [31:0] entry [$]);
      logic [31:0] data;
      reg_read(status_addr, data);
      held = int'(data[3:0]);
      overflow = data[8];
      entry.delete();
      for (int n = 0; n < held; n++) begin
        reg_read(status_addr + 16'd4, data);
        entry.push_back(data);
      end
      reg_read(status_addr + 16'd4, data);
      if (data !== 32'd0)
        fail($sformatf("empty log at %h reads %h", status_addr + 16'd4, data));
    endtask

    function void check_entry(logic [31:0] entry, int source, int device, int tag, int info,
                                        bit check_info, string what);
      if (entry[31] !== 1'b1 || int'(entry[30:28]) != source || int'(entry[23:16]) != tag)
        fail($sformatf("%s: log entry %h, expected source %0d tag %0d", what, entry, source, tag));
      if (device >= 0 && int'(entry[27:24]) != device)
        fail($sformatf("%s: log entry %h, expected device %0d", what, entry, device));
      if (check_info && int'(entry[15:0]) != info)
        fail($sformatf("%s: log entry %h, expected info %0d", what, entry, info));
    endfunction

    task clear_logs();
      int held;
      bit overflow;
      logic [31:0] entry [$];
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      reg_write(REG_CLOG_STATUS, 32'd0);
      reg_write(REG_ULOG_STATUS, 32'd0);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    endtask

    task write_entry(input logic [127:0] contrib, input logic [31:0] position);
      for (int n = 0; n < 4; n++)
        reg_write(REG_TBL_CONTRIB0 + 16'(4*n), contrib[32*n +: 32]);
      reg_write(REG_TBL_POS, position);
    endtask

    // Loads `real_count` real patterns, those that need the bank first, and
    // zero contributions in every other entry. A zero entry never hits: a
    // line whose remainder already fits the marked device is corrected in line
    // and never searched. Writing a zero entry costs one write, not six.
    task load_tables(input int real_count);
      bit staged_zero = 1'b0;
      int loaded = 0;
      reg_write(REG_TBL_INDEX, 32'd0);
      for (int k = 0; k < 1024; k++) begin
        if (real_count >= 1024 || (loaded < real_count && model.needs_bank(model.pattern[k]))) begin
          model.table_mask[k] = model.pattern[k];
          model.table_contrib[k] = kecc_code::contribution(model.pattern[k]);
          write_entry(model.table_contrib[k], model.pattern_position[k]);
          staged_zero = 1'b0;
          loaded++;
        end else begin
          model.table_mask[k] = '0;
          model.table_contrib[k] = '0;
          if (!staged_zero)
            for (int n = 0; n < 4; n++)
              reg_write(REG_TBL_CONTRIB0 + 16'(4*n), 32'd0);
          staged_zero = 1'b1;
          reg_write(REG_TBL_POS, 32'd0);
        end
      end
      model.hits_dirty = 1'b1;
      reg_expect(REG_TBL_INDEX, 32'h3FF, 32'd0, "index after a full load");
    endtask

    // IEEE 1149.1 access: drive on the falling edge of tck, sample on the rising
    task tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
      begin
        int falls;
        falls = tck_falls;
        wait (tck_falls != falls);
      end
      pins.tms = tms_value;
      pins.tdi = tdi_value;
      begin
        int rises;
        rises = tck_rises;
        wait (tck_rises != rises);
      end
      tdo_value = pins.tdo;
    endtask

    task tap_idle(input int count);
      bit unused;
      repeat (count)
        tap_clock(1'b0, 1'b0, unused);
    endtask

    task tap_reset();
      bit unused;
      repeat (5)
        tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
    endtask

    task tap_shift(input logic [63:0] data, input int length, output logic [63:0] captured);
      bit bit_out;
      captured = '0;
      for (int n = 0; n < length; n++) begin
        tap_clock(n == length - 1, data[n], bit_out);
        captured[n] = bit_out;
      end
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
    endtask

    task tap_ir(input logic [3:0] ir, output logic [3:0] captured);
      bit unused;
      logic [63:0] value;
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_shift({28'd0, ir}, 4, value);
      captured = value[3:0];
    endtask

    task tap_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
      bit unused;
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_shift(data, length, captured);
    endtask

    // IR and IDCODE through Pause-IR and Pause-DR, with a DR scan that skips
    // Shift-DR on its way in
    task tap_paused(output logic [3:0] ir_captured, output logic [31:0] idcode);
      bit bit_out;
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      for (int n = 0; n < 4; n++) begin
        tap_clock(n == 3, IR_IDCODE[n], bit_out);
        ir_captured[n] = bit_out;
      end
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);

      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      for (int n = 0; n < 32; n++) begin
        tap_clock(n == 15 || n == 31, 1'b0, bit_out);
        idcode[n] = bit_out;
        if (n == 15) begin
          tap_clock(1'b0, 1'b0, bit_out);
          tap_clock(1'b1, 1'b0, bit_out);
          tap_clock(1'b0, 1'b0, bit_out);
        end
      end
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
    endtask

    task read_idcode(output logic [31:0] idcode);
      logic [63:0] value;
      tap_dr(64'd0, 32, value);
      idcode = value[31:0];
      if (idcode !== IDCODE_VALUE)
        fail($sformatf("IDCODE reads %h", idcode));
    endtask

    // MBIST data register: capture {fail[10:0], pass, done, running, 0, run}
    task mbist_start();
      logic [3:0] captured;
      logic [63:0] value;
      tap_ir(IR_MBIST, captured);
      tap_dr(64'h1, 16, value);
      model.tables_valid = 1'b0;
    endtask

    task mbist_stop();
      logic [63:0] value;
      tap_dr(64'h0, 16, value);
    endtask

    task mbist_wait_done(output logic [15:0] result);
      logic [63:0] value;
      int polls = 0;
      do begin
        #1000.0;
        tap_dr(64'h1, 16, value);
        polls++;
      end while (value[3] !== 1'b1 && polls < 20);
      result = value[15:0];
      if (value[3] !== 1'b1)
        fail($sformatf("MBIST not done after %0d polls, status %h", polls, value[15:0]));
    endtask

    // Reset of every domain at the start; TAP stays in reset with tck stopped
    // unless the run uses it
    task power_on(input bit use_tap);
      pins.rst_n = 1'b0;
      pins.ctrl_rst_n = 1'b0;
      pins.trst_n = 1'b0;
      core_reset = 1'b1;
      ctrl_reset = 1'b1;
      reset_age = 0;
      ctrl_reset_age = 0;
      pins.rd_valid = 1'b0;
      pins.rd_half = 1'b0;
      pins.rd_tag = '0;
      pins.rd_data = '0;
      pins.rdo_credit = 1'b0;
      pins.s_axi_awvalid = 1'b0;
      pins.s_axi_awaddr = '0;
      pins.s_axi_wvalid = 1'b0;
      pins.s_axi_wdata = '0;
      pins.s_axi_bready = 1'b0;
      pins.s_axi_arvalid = 1'b0;
      pins.s_axi_araddr = '0;
      pins.s_axi_rready = 1'b0;
      pins.tms = 1'b1;
      pins.tdi = 1'b0;
      pins.scan_mode = 1'b0;
      pins.scan_en = 1'b0;
      pins.scan_in = '0;
      start_line_checks();
      cycles(3);
      monitor_on = 1'b1;
      cycles(8);
      pins.rst_n = 1'b1;
      pins.ctrl_rst_n = 1'b1;
      core_reset = 1'b0;
      ctrl_reset = 1'b0;
      if (use_tap) begin
        #7.3;
        pins.trst_n = 1'b1;
        tck_enable = 1'b1;
      end
      while (!ready_seen)
        @(tick);
    endtask

    // Runs

    task run_smoke();
      int tag;
      power_on(1'b0);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      for (int n = 0; n < 8; n++)
        push_line(model.clean_line(), 1);
      for (int d = 0; d < 10; d += 3)
        push_line(model.single_device_line(d), 2);
      push_line(model.decoder_line(1'b1));
      push_line(model.decoder_line(1'b0));
      push_line(model.clean_line());
      drain();
      check_counters("smoke");
    endtask

    task run_latency();
      int worst = 0;
      int clean_latency = -1;
      int tag;
      line_t line;
      power_on(1'b0);
      cycles(10);

      // Clean lines, one at a time
      for (int n = 0; n < 12; n++) begin
        push_tagged(model.clean_line(), tag);
        wait_line(tag, 200);
        if (latency(tag) > worst)
          worst = latency(tag);
        cycles(n % 3);
      end
      $display("FIGURE clean_latency_cycles %0d", worst);
      if (worst > 7)
        fail($sformatf("clean line latency %0d cycles, more than 7", worst));
      clean_latency = worst;

      // Every in-line line leaves at the same latency
      for (int n = 0; n < 10; n++) begin
        push_tagged(model.single_device_line(n), tag);
        wait_line(tag, 200);
        if (latency(tag) != clean_latency)
          fail($sformatf("line corrected in device %0d left after %0d cycles, clean lines after %0d", n, latency(tag), clean_latency));
      end
      set_config(1'b1, 6, 1'b0);
      for (int n = 0; n < 6; n++) begin
        push_tagged(model.marked_line(6, n % 2), tag);
        wait_line(tag, 200);
        if (latency(tag) != clean_latency)
          fail($sformatf("marked-device line left after %0d cycles, clean lines after %0d", latency(tag), clean_latency));
      end
      drain();
      check_counters("latency");
    endtask

    // Full-rate in-line correction (design review R3, R5)
    task run_inline();
      int tag;
      int tags [$];
      int fixed_latency;
      line_t line;
      verdict_t v;
      power_on(1'b0);
      cycles(10);

      push_tagged(model.clean_line(), tag);
      wait_line(tag, 200);
      fixed_latency = latency(tag);

      // Errors in one device at a time, every device, back to back
      for (int d = 0; d < 10; d++) begin
        for (int n = 0; n < 24; n++) begin
          wait_queue(8);
          push_tagged(model.single_device_line(d), tag);
          tags.push_back(tag);
        end
      end
      drain();
      foreach (tags[n])
        if (latency(tags[n]) != fixed_latency)
          fail($sformatf("tag %0d left after %0d cycles at full rate, %0d uncontended", tags[n], latency(tags[n]), fixed_latency));
      tags.delete();

      // Device 2 dead and marked, DQ1 of device 6 stuck at one
      set_config(1'b1, 2, 1'b0);
      for (int n = 0; n < 300; n++) begin
        line = model.marked_line(2, 1'b0);
        line.got0[25] = 8'hFF;
        line.got1[25] = 8'hFF;
        if (n % 16 == 5)
          line = model.single_device_line(model.other_device(2));
        v = model.judge(line);
        if (v.status == ST_POISON)
          fail("model: marked device with one stuck DQ is not correctable in line");
        wait_queue(8);
        push_tagged(line, tag);
        tags.push_back(tag);
      end
      drain();
      foreach (tags[n])
        if (latency(tags[n]) != fixed_latency)
          fail($sformatf("tag %0d left after %0d cycles with a marked dead device, %0d uncontended", tags[n], latency(tags[n]), fixed_latency));
      if (status_done[ST_POISON] != 0)
        fail($sformatf("%0d lines poisoned at full rate", status_done[ST_POISON]));
      tags.delete();

      // No mark, DQ1 of device 3 and DQ2 of device 6 stuck (design review S2)
      set_config(1'b0, 0, 1'b0);
      wait_queue(0);
      cycles(20);
      beat_first_cycle = -1;
      beats_seen = 0;
      for (int n = 0; n < 400; n++) begin
        line = model.stuck_pair_line();
        v = model.judge(line);
        if (v.path != PATH_INLINE && v.path != PATH_CLEAN)
          fail($sformatf("model: two stuck DQs in two devices go down path %0d", v.path));
        wait_queue(8);
        push_tagged(line, tag);
        tags.push_back(tag);
      end
      drain();
      foreach (tags[n]) begin
        if (latency(tags[n]) != fixed_latency)
          fail($sformatf("tag %0d with two stuck DQs left after %0d cycles, %0d uncontended", tags[n], latency(tags[n]), fixed_latency));
        if (line_got_status[tags[n]] != line_expect[tags[n]].status)
          fail($sformatf("tag %0d with two stuck DQs returned status %0d", tags[n], line_got_status[tags[n]]));
      end
      if (beats_seen != 800 || beat_last_cycle - beat_first_cycle + 1 > 800)
        fail($sformatf("%0d beats over %0d cycles for 400 lines with two stuck DQs", beats_seen, beat_last_cycle - beat_first_cycle + 1));
      if (status_done[ST_POISON] != 0)
        fail($sformatf("%0d lines poisoned with two stuck DQs", status_done[ST_POISON]));
      tags.delete();

      // No mark, two symbol errors in two devices of every codeword, at
      // random places and values
      for (int n = 0; n < 400; n++) begin
        line = model.pair_line();
        v = model.judge(line);
        if (v.path != PATH_INLINE || v.wrong)
          fail($sformatf("model: two symbol errors go down path %0d", v.path));
        wait_queue(8);
        push_tagged(line, tag);
        tags.push_back(tag);
      end
      drain();
      foreach (tags[n])
        if (latency(tags[n]) != fixed_latency)
          fail($sformatf("tag %0d with two symbol errors left after %0d cycles, %0d uncontended", tags[n], latency(tags[n]), fixed_latency));
      tags.delete();

      // Every mark, the marked device dead and one more symbol error at
      // each place outside it, in both codewords
      for (int mark = 0; mark < 10; mark++) begin
        int places [$];
        set_config(1'b1, mark, 1'b0);
        places.delete();
        for (int i = 0; i < 40; i++)
          if (i / 4 != mark)
            places.push_back(i);
        places.shuffle();
        foreach (places[n]) begin
          line = model.marked_line(mark, 1'b0);
          line.got0[places[n]] ^= model.nonzero();
          line.got1[places[35 - n]] ^= model.nonzero();
          v = model.judge(line);
          if (v.path != PATH_INLINE || v.wrong)
            fail($sformatf("model: marked device %0d plus one symbol goes down path %0d", mark, v.path));
          wait_queue(8);
          push_tagged(line, tag);
          tags.push_back(tag);
        end
        drain();
      end
      foreach (tags[n])
        if (latency(tags[n]) != fixed_latency)
          fail($sformatf("tag %0d with a marked device plus one symbol left after %0d cycles, %0d uncontended", tags[n], latency(tags[n]), fixed_latency));
      if (status_done[ST_POISON] != 0)
        fail($sformatf("%0d lines poisoned with a marked device plus one symbol", status_done[ST_POISON]));
      check_counters("inline");
    endtask

    // Multi-device errors without a mark
    task run_decoder();
      int tag;
      int worst = 0;
      power_on(1'b0);
      cycles(10);

      // Uncontended, both outcomes
      for (int n = 0; n < 6; n++) begin
        push_tagged(model.decoder_line(n % 3 != 2), tag);
        wait_line(tag, 400);
        if (latency(tag) > worst)
          worst = latency(tag);
      end
      $display("decoder latency %0d cycles", worst);
      if (worst > 60)
        fail($sformatf("decoder line took %0d cycles uncontended, more than 60", worst));

      for (int n = 0; n < 24; n++) begin
        push_line(model.decoder_line(1'b1), $urandom_range(0, 3));
        if (n % 3 == 0)
          push_line(model.clean_line());
        if (n % 4 == 1)
          push_line(model.decoder_line(1'b0));
        if (n % 5 == 2)
          push_line(model.single_device_line($urandom_range(0, 9)));
      end
      drain();
      for (int n = 0; n < 8; n++) begin
        line_t line = model.clean_line();
        line.got0 = model.symbol_errors(line.sent0, 4, -1);
        line.got1 = model.symbol_errors(line.sent1, 4, -1);
        push_line(line);
      end
      drain();
      check_counters("decoder");
    endtask

    // Trial bank (design review R1, R9)
    task run_search();
      int tag;
      int hit_tag;
      int multi_tag;
      int device;
      int index;
      int worst = 0;
      int mark = 5;
      int held;
      bit overflow;
      logic [31:0] entry [$];
      logic [31:0] data;
      line_t line;
      verdict_t v;
      int duplicate = 1023;
      int expected_trial [$];

      power_on(1'b0);
      $display("FIGURE trial_lanes %0d", lanes);
      model.load_patterns("tests/cases/tables.hex");
      load_tables(1024);
      set_config(1'b1, mark, 1'b1);
      clear_logs();

      // One hit, alone
      line = model.trial_line(mark, 1'b1, device, index);
      push_tagged(line, hit_tag);
      wait_line(hit_tag, 12000);
      worst = latency(hit_tag);
      note($sformatf("hit line took %0d cycles", latency(hit_tag)));
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d corrected-log entries after one trial hit", held));
      else
        check_entry(entry[0], 3, device, hit_tag, index, 1'b1, "trial hit");

      // One miss, alone
      line = model.trial_line(mark, 1'b0, device, index);
      push_tagged(line, tag);
      wait_line(tag, 12000);
      note($sformatf("miss line took %0d cycles", latency(tag)));
      if (latency(tag) > worst)
        worst = latency(tag);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after one trial miss", held));
      else
        check_entry(entry[0], 5, -1, tag, 0, 1'b0, "trial miss");
      $display("FIGURE search_cycles %0d", worst);
      if (worst > 9216 / lanes + 150)
        fail($sformatf("search took %0d cycles, more than %0d", worst, 9216 / lanes + 150));

      // A table write waits for the running search; the next search sees it
      line = model.trial_line(mark, 1'b1, device, index);
      push_tagged(line, hit_tag);
      wait_status(32'h100, 32'h100, "search start");
      model.table_mask[duplicate] = model.table_mask[index];
      model.table_contrib[duplicate] = model.table_contrib[index];
      model.hits_dirty = 1'b1;
      line = model.alias_line(mark, model.other_device(mark), model.pattern[index]);
      push_tagged(line, multi_tag);
      reg_write(REG_TBL_INDEX, 32'(duplicate));
      write_entry(model.table_contrib[index], model.pattern_position[index]);
      wait_line(multi_tag, 20000);
      if (line_expect[multi_tag].path != PATH_TRIAL_MULTI)
        fail("model: duplicate entry does not give several hits");
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after several hits", held));
      else
        check_entry(entry[0], 6, -1, multi_tag, 2, 1'b1, "several hits");
      read_log(REG_CLOG_STATUS, held, overflow, entry);

      // The same two hits with the bank idle
      line = model.alias_line(mark, model.other_device(mark), model.pattern[index]);
      push_tagged(line, multi_tag);
      wait_line(multi_tag, 20000);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after several hits with the bank idle", held));
      else
        check_entry(entry[0], 6, -1, multi_tag, 2, 1'b1, "several hits, bank idle");
      read_log(REG_CLOG_STATUS, held, overflow, entry);

      // Marked dead device plus three-bit alias patterns, back to back
      for (int n = 0; n < 12; n++) begin
        device = model.other_device(mark);
        line = model.alias_line(mark, device, (n % 2 == 0) ? model.pattern[$urandom_range(0, 1022)] : model.random_triple());
        v = model.judge(line);
        if (v.wrong)
          fail("model: an alias pattern is corrected to wrong data");
        push_line(line);
      end
      drain(16 * (9216 / lanes + 200));
      check_counters("search");
    endtask

    // A hit line for the search traffic that neither the old nor the new
    // pattern of the replaced entry can change
    task bank_line(input int mark, input int entry, input logic [63:0] new_mask, output line_t line);
      logic [63:0] old_mask = model.table_mask[entry];
      logic [127:0] old_contrib = model.table_contrib[entry];
      int device;
      int index;
      verdict_t old_verdict;
      verdict_t new_verdict;
      do begin
        line = model.trial_line(mark, 1'b1, device, index);
        old_verdict = model.judge(line);
        model.table_mask[entry] = new_mask;
        model.table_contrib[entry] = kecc_code::contribution(new_mask);
        model.hits_dirty = 1'b1;
        new_verdict = model.judge(line);
        model.table_mask[entry] = old_mask;
        model.table_contrib[entry] = old_contrib;
        model.hits_dirty = 1'b1;
      end while (index == entry || new_verdict.path != old_verdict.path || new_verdict.info != old_verdict.info);
    endtask

    // rst_n in the cycle before a table write that waited for a search lands.
    // The interface puts that cycle 9 cycles before the searched line's last
    // beat, so we time the reset from the line's latency, measured first with
    // the same write waiting.
    localparam int COMMIT_LEAD = 9;

    task commit_reset(input int mark);
      int entries [3] = '{900, 901, 902};
      int leads [3];
      int free_pattern = 1023;
      int search_cycles;
      int tag;
      int device;
      int index;
      int held;
      bit overflow;
      bit done;
      logic [63:0] mask;
      logic [127:0] contrib;
      logic [31:0] entry_log [$];
      logic [1:0] resp;
      line_t search_line;
      line_t line;
      verdict_t v;

      set_config(1'b1, mark, 1'b1);
      while (!model.needs_bank(model.pattern[free_pattern]))
        free_pattern--;
      mask = model.pattern[free_pattern];
      for (int k = 0; k < 1024; k++)
        if (model.table_mask[k] == mask)
          fail($sformatf("model: pattern %0d is already in entry %0d", free_pattern, k));
      contrib = kecc_code::contribution(mask);
      search_line = model.trial_line(mark, 1'b1, device, index);

      // The searched line's latency, with a write of zeros waiting
      push_tagged(search_line, tag);
      wait_status(32'h100, 32'h100, "search before the timed table write");
      reg_write(REG_TBL_INDEX, 32'(entries[0]));
      for (int n = 0; n < 4; n++)
        reg_write(REG_TBL_CONTRIB0 + 16'(4*n), 32'd0);
      axi_write_begin(REG_TBL_POS, 32'd0);
      axi_write_handshake(50, done);
      axi_write_response(9216 / lanes + 400, resp);
      axi_busy = 1'b0;
      if (!done || !axi_answered || resp !== RESP_OKAY)
        fail($sformatf("table write during a search answered %b", resp));
      wait_line(tag, 2 * (9216 / lanes + 200));
      search_cycles = latency(tag);

      // The same search three times, with rst_n in mid-search before a write
      // into entry 900, one cycle before the write into entry 901 lands, and
      // one cycle after the write into entry 902 has landed
      leads = '{search_cycles / 2, COMMIT_LEAD + 1, COMMIT_LEAD};
      for (int n = 0; n < 3; n++) begin
        int lead = leads[n];
        push_tagged(search_line, tag);
        wait_status(32'h100, 32'h100, "search before rst_n");
        reg_write(REG_TBL_INDEX, 32'(entries[n]));
        for (int k = 0; k < 4; k++)
          reg_write(REG_TBL_CONTRIB0 + 16'(4*k), contrib[32*k +: 32]);
        axi_write_begin(REG_TBL_POS, model.pattern_position[free_pattern]);
        axi_write_handshake(50, done);
        if (!done)
          fail("table write not accepted during a search");
        pins.s_axi_bready = 1'b0;
        while (cycle < line_sent[tag] + longint'(search_cycles - lead))
          @(tick);
        if (line_beats[tag] != 0)
          fail($sformatf("tag %0d: searched line left before rst_n, %0d cycles sooner than with no reset", tag, lead));
        core_reset_now();
        pins.s_axi_bready = 1'b1;
        axi_write_response(200, resp);
        axi_busy = 1'b0;
        if (!axi_answered || resp !== RESP_SLVERR)
          fail($sformatf("table write cut by rst_n %0d cycles before its line's last beat answered %b", lead, resp));
        cycles(8);
        pins.rst_n = 1'b1;
        core_reset = 1'b0;
        while (!ready_seen)
          @(tick);
        set_config(1'b1, mark, 1'b1);
      end

      // One hit in entry 902 alone; several if a write went ahead in reset,
      // none if the bench's timing no longer fits the design
      model.table_mask[entries[2]] = mask;
      model.table_contrib[entries[2]] = contrib;
      model.hits_dirty = 1'b1;
      line = model.alias_line(mark, model.other_device(mark), mask);
      v = model.judge(line);
      if (v.path != PATH_TRIAL || v.info != entries[2])
        fail($sformatf("model: the probe line gives path %0d, entry %0d", v.path, v.info));
      push_tagged(line, tag, 0, 1'b1);
      wait_line(tag, 2 * (9216 / lanes + 200));
      read_log(REG_ULOG_STATUS, held, overflow, entry_log);
      foreach (entry_log[n])
        if (int'(entry_log[n][30:28]) == 6)
          fail($sformatf("probe of entries 900 to 902 hits %0d of them: a table write went ahead in reset", entry_log[n][15:0]));
        else
          fail($sformatf("probe of entries 900 to 902: uncorrectable-log entry %h, so the write into entry 902 did not land %0d cycles before its line's last beat", entry_log[n], COMMIT_LEAD));
      read_log(REG_CLOG_STATUS, held, overflow, entry_log);
      if (held != 1)
        fail($sformatf("%0d corrected-log entries after the probe of entries 900 to 902", held));
      else
        check_entry(entry_log[0], 3, v.device, tag, entries[2], 1'b1, "probe of entries 900 to 902");
      if (line_got_status[tag] != ST_TRIAL)
        fail($sformatf("probe of entries 900 to 902 returned status %0d", line_got_status[tag]));
    endtask

    // Table entry replaced between back-to-back searches (design review S1)
    task run_tables();
      int mark = 2;
      int entry = 5;
      int spare = 600;
      int tag;
      int q_tag;
      int p_tag;
      int queued_tag;
      int device;
      int index;
      int held;
      bit overflow;
      bit done;
      bit found;
      longint accepted;
      logic [31:0] pending_before;
      logic [63:0] old_mask;
      logic [63:0] new_mask;
      logic [127:0] contrib;
      logic [31:0] entry_log [$];
      logic [31:0] data;
      logic [1:0] resp;
      line_t line;
      verdict_t v;

      power_on(1'b0);
      model.load_patterns("tests/cases/tables.hex");
      load_tables(16);
      set_config(1'b1, mark, 1'b1);
      clear_logs();
      old_mask = model.table_mask[entry];
      if (old_mask == '0)
        fail("model: entry 5 holds no pattern");
      while (!model.needs_bank(model.pattern[spare]))
        spare++;
      new_mask = model.pattern[spare];
      for (int k = 0; k < 1024; k++)
        if (model.table_mask[k] == new_mask)
          fail($sformatf("model: pattern %0d is already in entry %0d", spare, k));

      // Three searches queued back to back, then the entry is replaced
      for (int n = 0; n < 3; n++) begin
        bank_line(mark, entry, new_mask, line);
        push_line(line);
      end
      wait_status(32'h100, 32'h100, "search before the entry is replaced");
      reg_write(REG_TBL_INDEX, 32'(entry));
      contrib = kecc_code::contribution(new_mask);
      for (int n = 0; n < 4; n++)
        reg_write(REG_TBL_CONTRIB0 + 16'(4*n), contrib[32*n +: 32]);
      axi_write_begin(REG_TBL_POS, model.pattern_position[spare]);
      axi_write_handshake(50, done);
      accepted = cycle;
      if (!done)
        fail("table write not accepted during a search");

      axi_write_response(9216 / lanes + 400, resp);
      axi_busy = 1'b0;
      if (!axi_answered || resp !== RESP_OKAY)
        fail($sformatf("table write during a search answered %b", resp));
      if (cycle - accepted < 1000)
        fail($sformatf("table write answered %0d cycles after it was accepted, inside the search", cycle - accepted));
      model.table_mask[entry] = new_mask;
      model.table_contrib[entry] = kecc_code::contribution(new_mask);
      model.hits_dirty = 1'b1;
      reg_expect(REG_TBL_INDEX, 32'h3FF, 32'(entry + 1), "index after the replacement");

      // Q's error is fixed by entry 5, and P's error no longer is
      device = model.other_device(mark);
      line = model.alias_line(mark, device, new_mask);
      v = model.judge(line);
      if (v.path != PATH_TRIAL || v.info != entry || v.wrong)
        fail($sformatf("model: the new pattern gives path %0d, entry %0d", v.path, v.info));
      push_tagged(line, q_tag);
      line = model.alias_line(mark, model.other_device(mark), old_mask);
      v = model.judge(line);
      if (v.path == PATH_TRIAL && v.info == entry)
        fail("model: the old pattern still hits entry 5");
      push_tagged(line, p_tag);
      wait_line(q_tag, 6 * (9216 / lanes + 200));
      wait_line(p_tag, 2 * (9216 / lanes + 200));
      if (line_got_status[q_tag] != ST_TRIAL)
        fail($sformatf("tag %0d with the new pattern of entry 5 returned status %0d", q_tag, line_got_status[q_tag]));
      if (line_got_status[p_tag] == ST_TRIAL && line_expect[p_tag].path != PATH_TRIAL)
        fail($sformatf("tag %0d with the old pattern of entry 5 returned corrected", p_tag));
      read_log(REG_CLOG_STATUS, held, overflow, entry_log);
      found = 1'b0;
      foreach (entry_log[n]) begin
        if (int'(entry_log[n][23:16]) == q_tag) begin
          check_entry(entry_log[n], 3, device, q_tag, entry, 1'b1, "new pattern of entry 5");
          found = 1'b1;
        end
        if (int'(entry_log[n][23:16]) == p_tag && int'(entry_log[n][15:0]) == entry)
          fail($sformatf("old pattern corrected through entry 5: log entry %h", entry_log[n]));
      end
      if (!found)
        fail($sformatf("no corrected-log entry for tag %0d", q_tag));
      read_log(REG_ULOG_STATUS, held, overflow, entry_log);

      // Tables marked invalid while a line waits for the bank: the waiting
      // line is poisoned, and the spec leaves the running search open. Its
      // poison is a pending-poison event, so IRQ_STATUS bit 4 and irq follow.
      reg_write(REG_IRQ_STATUS, 32'h7F);
      reg_write(REG_IRQ_ENABLE, 32'h10);
      reg_read(REG_CNT_PENDING, pending_before);
      line = model.trial_line(mark, 1'b1, device, index);
      push_tagged(line, tag);
      line = model.trial_line(mark, 1'b1, device, index);
      push_tagged(line, queued_tag);
      wait_status(32'h100, 32'h100, "search before the tables are marked invalid");
      set_config(1'b1, mark, 1'b0);
      line_may_poison[tag] = 1'b1;
      line_expect[queued_tag].status = ST_POISON;
      line_expect[queued_tag].path = PATH_PENDING;
      wait_line(queued_tag, 3 * (9216 / lanes + 200));
      wait_line(tag, 2 * (9216 / lanes + 200));
      read_log(REG_ULOG_STATUS, held, overflow, entry_log);
      found = 1'b0;
      foreach (entry_log[n])
        if (int'(entry_log[n][23:16]) == queued_tag) begin
          check_entry(entry_log[n], 7, -1, queued_tag, 3, 1'b1, "waiting line with the tables invalid");
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("no uncorrectable-log entry for tag %0d, poisoned with the tables invalid", queued_tag));
      read_log(REG_CLOG_STATUS, held, overflow, entry_log);
      reg_read(REG_CNT_PENDING, data);
      if (data != pending_before + 32'd1 + 32'(line_got_status[tag] == ST_POISON))
        fail($sformatf("CNT_PENDING went from %0d to %0d for tag %0d poisoned with the tables invalid", pending_before, data, queued_tag));
      reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "pending poison of a waiting line with the tables invalid");
      cycles(6);
      if (pins.irq !== 1'b1)
        fail($sformatf("irq low after tag %0d was poisoned with the tables invalid and pending poison enabled", queued_tag));
      reg_write(REG_IRQ_STATUS, 32'h10);
      cycles(6);
      if (pins.irq !== 1'b0)
        fail("irq stays high after pending poison is cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_IRQ_STATUS, 32'h7F);

      // A table write cut by rst_n just before it lands
      commit_reset(mark);

      // One pattern in every entry: 1,024 hits on one device, logged as 1,023
      reg_write(REG_TBL_INDEX, 32'd0);
      contrib = kecc_code::contribution(old_mask);
      for (int n = 0; n < 4; n++)
        reg_write(REG_TBL_CONTRIB0 + 16'(4*n), contrib[32*n +: 32]);
      for (int k = 0; k < 1024; k++) begin
        reg_write(REG_TBL_POS, model.pattern_position[entry]);
        model.table_mask[k] = old_mask;
        model.table_contrib[k] = kecc_code::contribution(old_mask);
      end
      model.hits_dirty = 1'b1;
      set_config(1'b1, mark, 1'b1);
      line = model.alias_line(mark, model.other_device(mark), old_mask);
      v = model.judge(line);
      if (v.path != PATH_TRIAL_MULTI || v.info != 1023)
        fail($sformatf("model: one pattern in every entry gives path %0d with %0d hits", v.path, v.info));
      push_tagged(line, tag);
      wait_line(tag, 2 * (9216 / lanes + 200));
      read_log(REG_ULOG_STATUS, held, overflow, entry_log);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after 1,024 hits", held));
      else
        check_entry(entry_log[0], 6, -1, tag, 1023, 1'b1, "1,024 hits");
      drain();
      check_counters("tables");
    endtask

    // One credit into a full buffer sends the staged line's first beat in
    // cycle X, which frees its entry. We place a line's decision at the ports
    // in the cycle in which its first beat would leave in line, six cycles
    // after its second half-burst, and time that line from the credit pulse
    // with `lead`, the cycles from the pulse to X that the last round measured.
    // A line decided in X may still find the entry in use, since the entry
    // frees with that beat, so it may be poisoned (as buffer full). From X + 1
    // on the line must be stored and come back corrected.
    task entry_freed_round(input int offset, inout int lead, output int reached);
      int tag;
      int free_credits;
      int held;
      bit overflow;
      bit pushed = 1'b0;
      bit released = 1'b0;
      longint credit_cycle;
      longint freed = -1;
      longint beats_before = 0;
      logic [31:0] entry [$];

      clear_logs();
      cycles(credit_delay + 4);
      free_credits = int'(credits_given - beats_taken);
      credit_hold = 1'b1;
      credit_release = 0;
      for (int n = 0; n < free_credits / 2 + 64; n++)
        push_line(model.clean_line());
      wait_queue(0);
      cycles(100);
      reg_expect(REG_STATUS, 32'h00FF_007F, 32'h0000_0040, "full buffer before one credit");

      credit_cycle = cycle + 20;
      while ((!pushed || freed < 0) && cycle < credit_cycle + 100) begin
        @(tick);
        if (released && freed < 0 && beats_taken != beats_before)
          freed = cycle;
        if (!pushed && cycle >= credit_cycle + longint'(lead + offset - 8)) begin
          push_tagged(model.decoder_line(1'b1), tag, 0, 1'b1);
          pushed = 1'b1;
        end
        if (!released && cycle == credit_cycle - 1) begin
          beats_before = beats_taken;
          credit_release = 1;
          released = 1'b1;
        end
      end
      credit_hold = 1'b0;
      drain();
      if (freed < 0) begin
        fail("no beat left a full buffer after one credit");
        reached = -100;
        return;
      end
      lead = int'(freed - credit_cycle);
      reached = int'(line_sent[tag] + 6 - freed);
      note($sformatf("tag %0d decided %0d cycles after the freeing beat, %0d cycles after the credit: status %0d", tag, reached, lead, line_got_status[tag]));

      if (reached > 0 && line_got_status[tag] != ST_CORRECTED)
        fail($sformatf("tag %0d needs the buffer, decided %0d cycles after one entry of a full buffer was freed: status %0d, expected corrected", tag, reached, line_got_status[tag]));
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (line_got_status[tag] == ST_POISON) begin
        if (held != 1)
          fail($sformatf("%0d uncorrectable-log entries for one line poisoned as an entry was freed", held));
        else
          check_entry(entry[0], 7, 15, tag, 0, 1'b1, "line poisoned as an entry was freed");
      end else if (held != 0) begin
        fail($sformatf("%0d uncorrectable-log entries, first %h, for a line corrected by the decoder", held, entry[0]));
      end
      read_log(REG_CLOG_STATUS, held, overflow, entry);
    endtask

    // Credit starvation with a full buffer (design review R2, R4)
    task run_starve();
      int tags [$];
      int tag;
      int pending;
      int held;
      bit overflow;
      logic [31:0] entry [$];
      logic [31:0] data;
      credit_budget = 8;
      power_on(1'b0);
      cycles(20);
      clear_logs();

      credit_hold = 1'b1;
      for (int n = 0; n < 100; n++) begin
        line_t line;
        case ((n < 4) ? 0 : n % 5)
          0, 2: line = model.clean_line();
          1: line = model.single_device_line($urandom_range(0, 9));
          3: line = model.decoder_line(1'b1);
          default: line = (n % 10 == 4) ? model.decoder_line(1'b0) : model.clean_line();
        endcase
        push_tagged(line, tag, $urandom_range(0, 1));
        if (n >= 4 + 64)
          line_expect[tag].status = ST_POISON;
        if (n >= 4 + 64)
          line_expect[tag].path = PATH_PENDING;
        tags.push_back(tag);
      end
      wait_queue(0);
      cycles(200);
      if (beats_seen != 8)
        fail($sformatf("%0d beats left with 8 credits", beats_seen));
      reg_expect(REG_STATUS, 32'h00FF_007F, 32'h0000_0040, "full buffer");
      credit_hold = 1'b0;
      drain();
      pending = 0;
      foreach (tags[n])
        if (line_got_status[tags[n]] == ST_POISON && line_expect[tags[n]].path == PATH_PENDING)
          pending++;
      if (pending != 32)
        fail($sformatf("%0d lines returned through the pending-poison vector, expected 32", pending));

      // Pending tags leave lowest first, alternating with held lines
      begin
        int last_pending = -1;
        int held_left = 64;
        int pending_left = 32;
        int previous_kind = -1;
        string order = "";
        for (int n = 0; n < done_order.size(); n++)
          order = {order, $sformatf(" %0d%s", done_order[n], line_wanted_path(done_order[n]) == PATH_PENDING ? "p" : "")};
        $display("order of return:%s", order);
        for (int n = 4; n < done_order.size(); n++) begin
          int tag = done_order[n];
          int kind = (line_wanted_path(tag) == PATH_PENDING) ? 1 : 0;
          if (kind == 1) begin
            if (tag < last_pending)
              fail($sformatf("pending tag %0d left after pending tag %0d", tag, last_pending));
            last_pending = tag;
          end
          if (held_left > 0 && pending_left > 0 && kind == previous_kind)
            fail($sformatf("tag %0d: held lines and pending tags do not alternate", tag));
          if (kind == 1)
            pending_left--;
          else
            held_left--;
          previous_kind = kind;
        end
      end
      check_counters("starve");
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 8 || !overflow)
        fail($sformatf("uncorrectable log holds %0d, overflow %b, after more than 8 events", held, overflow));
      foreach (entry[n])
        if (int'(entry[n][30:28]) == 7 && entry[n][1:0] !== 2'd0)
          fail($sformatf("pending-poison entry %h with cause %0d, expected buffer full", entry[n], entry[n][1:0]));
      reg_expect(REG_STATUS, 32'h00FF_007F, {8'd0, 8'(credit_budget), 16'd0}, "credits after starvation");

      // A decoder failure ends while held lines are written every cycle
      credit_hold = 1'b1;
      for (int n = 0; n < 4; n++)
        push_line(model.clean_line());
      push_line(model.decoder_line(1'b0), 4);
      for (int n = 0; n < 40; n++)
        push_line((n % 3 == 1) ? model.single_device_line($urandom_range(0, 9)) : model.clean_line(), (n == 0) ? 3 : 0);
      wait_queue(0);
      cycles(60);
      credit_hold = 1'b0;
      drain();
      check_counters("decoder failure beside line writes");

      // One entry freed from a full buffer, and a line that needs the buffer
      // decided in the cycle of the freeing beat and in each of the next three
      begin
        int lead = 3;
        for (int offset = 0; offset <= 3; offset++) begin
          int reached;
          int tries = 0;
          do begin
            entry_freed_round(offset, lead, reached);
            tries++;
          end while (reached != offset && tries < 3);
          if (reached != offset)
            fail($sformatf("decision not placed %0d cycles after the freeing beat (reached %0d)", offset, reached));
        end
      end
      check_counters("one entry freed from a full buffer");
    endtask

    task core_reset_now();
      pins.rst_n = 1'b0;
      core_reset = 1'b1;
      reset_age = 0;
      rd_queue.delete();
      credit_owed = 0;
      credit_due.delete();
      credit_hold = 1'b0;
      credit_release = 0;
      credits_given = 0;
      beats_taken = 0;
      for (int t = 0; t < 256; t++)
        line_open[t] = 1'b0;
      lines_open = 0;
      held_sending = -1;
      for (int p = 0; p < 9; p++)
        path_done[p] = 0;
      for (int n = 0; n < 4; n++)
        status_done[n] = 0;
      model.mark_en = 1'b0;
      model.tables_valid = 1'b0;
    endtask

    // Each reset alone, in mid-traffic (design review R6, R8)
    task run_resets();
      int mark = 3;
      int device;
      int index;
      int bank_tag;
      bit traffic = 1'b1;
      bit background = 1'b1;
      bit in_mbist = 1'b0;
      bit done;
      logic [31:0] data;
      logic [31:0] idcode;
      logic [31:0] idcode_after;
      logic [1:0] resp;
      longint accepted;
      line_t line;

      power_on(1'b1);
      tap_reset();
      read_idcode(idcode);
      model.load_patterns("tests/cases/tables.hex");
      load_tables(16);
      set_config(1'b1, mark, 1'b1);
      reg_write(REG_IRQ_ENABLE, 32'h1);

      fork
        begin
          while (traffic) begin
            if (background && !core_reset && ready_seen && rd_queue.size() < 4) begin
              case ($urandom_range(0, 3))
                0: push_line(model.single_device_line($urandom_range(0, 9)), 1, in_mbist);
                1: push_line(model.marked_line(mark, 1'($urandom_range(0, 1))), 0, in_mbist);
                default: push_line(model.clean_line(), $urandom_range(0, 2), in_mbist);
              endcase
            end
            @(tick);
          end
        end
        begin
          // ctrl_rst_n alone while a table write waits for a search
        note("ctrl_rst_n during a table write");
          line = model.trial_line(mark, 1'b1, device, index);
          push_tagged(line, bank_tag);
          wait_status(32'h100, 32'h100, "search before ctrl_rst_n");
          if (pins.irq !== 1'b1)
            fail("irq low with a corrected event enabled");
          reg_write(REG_TBL_INDEX, 32'd1000);
          axi_write_begin(REG_TBL_POS, 32'd0);
          axi_write_handshake(50, done);
          if (!done)
            fail("table write not accepted during a search");
          ctrl_drive();
          pins.ctrl_rst_n = 1'b0;
          ctrl_reset = 1'b1;
          ctrl_reset_age = 0;
          pins.s_axi_bready = 1'b0;
          axi_expect_b = 1'b0;
          repeat (8)
            ctrl_drive();
          pins.ctrl_rst_n = 1'b1;
          ctrl_reset = 1'b0;
          axi_read_begin(REG_ID);
          axi_read_finish(10000, data, resp);
          axi_busy = 1'b0;
          if (data !== ID_VALUE || resp !== RESP_OKAY)
            fail($sformatf("first read after ctrl_rst_n: %h, response %b", data, resp));
          reg_expect(REG_CONFIG, 32'h1F1, {23'd0, 1'b1, 4'(mark), 3'd0, 1'b1}, "configuration kept over ctrl_rst_n");
          cycles(8);
          if (pins.irq !== 1'b1)
            fail("irq did not return after ctrl_rst_n");
          wait_line(bank_tag, 12000);

          // ctrl_rst_n alone while a read is in the core, at several points
          // of its way; the next read must return its own register
        note("ctrl_rst_n during reads");
          for (int k = 0; k < 8; k++) begin
            logic [15:0] next_addr = (k % 2 == 0) ? REG_CONFIG : REG_IRQ_ENABLE;
            logic [31:0] next_value = (k % 2 == 0) ? {23'd0, 1'b1, 4'(mark), 3'd0, 1'b1} : 32'h1;
            bit accepted_read = 1'b0;
            axi_busy = 1'b1;
            ctrl_drive();
            axi_read_begin(REG_ID);
            for (int waited = 0; waited < 50 && !accepted_read; waited++) begin
              ctrl_sample();
              accepted_read = (pins.s_axi_arready === 1'b1);
            end
            if (!accepted_read)
              fail("read of ID not accepted");
            ctrl_drive();
            pins.s_axi_arvalid = 1'b0;
            cycles(k);
            pins.s_axi_rready = 1'b0;
            pins.ctrl_rst_n = 1'b0;
            ctrl_reset = 1'b1;
            ctrl_reset_age = 0;
            axi_expect_r = 1'b0;
            repeat (6)
              ctrl_drive();
            pins.ctrl_rst_n = 1'b1;
            ctrl_reset = 1'b0;
            axi_read_begin(next_addr);
            axi_read_finish(10000, data, resp);
            axi_busy = 1'b0;
            if (data !== next_value || resp !== RESP_OKAY)
              fail($sformatf("read of %h after ctrl_rst_n %0d cycles into a read of ID: %h, response %b, expected %h", next_addr, k, data, resp, next_value));
          end

          // rst_n alone in mid-traffic, with a table write waiting for a search
        note("rst_n in mid-traffic");
          line = model.trial_line(mark, 1'b1, device, index);
          push_tagged(line, bank_tag);
          wait_status(32'h100, 32'h100, "search before rst_n");
          reg_write(REG_TBL_INDEX, 32'd1001);
          axi_write_begin(REG_TBL_POS, 32'd0);
          axi_write_handshake(50, done);
          if (!done)
            fail("table write not accepted during a search");

          // The write still waits well into the search
          accepted = cycle;
          pins.s_axi_bready = 1'b0;
          while (cycle < accepted + 2000)
            @(tick);
          ctrl_sample();
          if (pins.s_axi_bvalid !== 1'b0)
            fail("table write answered while its search runs");
          ctrl_drive();
          pins.s_axi_bready = 1'b1;
          background = 1'b0;
          core_reset_now();
          axi_write_response(200, resp);
          axi_busy = 1'b0;
          if (!axi_answered)
            fail("table write lost to rst_n never answered");
          else if (resp !== RESP_SLVERR)
            fail($sformatf("table write lost to rst_n answered %b, expected SLVERR", resp));

          // Inputs during reset are ignored, and the AXI port takes nothing
        note("inputs during rst_n");
          credit_in_reset = 1'b1;
          rd_queue.push_back({1'b1, 1'b0, 8'd77, 320'd0});
          rd_queue.push_back({1'b1, 1'b1, 8'd77, 320'd0});
          axi_busy = 1'b1;
          ctrl_drive();
          axi_read_begin(REG_CONFIG);
          for (int n = 0; n < 20; n++) begin
            ctrl_sample();
            if (n > 2 && pins.s_axi_arready === 1'b1)
              fail("AXI read accepted while the core is in reset");
          end

          // The first line goes out in the first cycle that rdo_ready is high,
        note("release of rst_n");
          // then a burst against eight credits returned slowly
          credit_budget = 8;
          credit_delay = 30;
          credit_in_reset = 1'b0;
          gate_on_ready = 1'b1;
          for (int n = 0; n < 12; n++)
            push_line((n % 3 == 1) ? model.single_device_line(n % 10) : model.clean_line());
          ctrl_drive();
          pins.rst_n = 1'b1;
          core_reset = 1'b0;
          axi_read_finish(200, data, resp);
          axi_busy = 1'b0;
          if (data !== 32'd0 || resp !== RESP_OKAY)
            fail($sformatf("CONFIG after rst_n reads %h, response %b", data, resp));
          drain();
          if (first_after_ready != ready_cycle)
            fail($sformatf("first line after rst_n driven in cycle %0d, rdo_ready rose in %0d", first_after_ready, ready_cycle));
          credit_delay = 2;
          check_counters("after rst_n");
          set_config(1'b1, mark, 1'b0);
          reg_write(REG_IRQ_ENABLE, 32'h1);
          background = 1'b1;

          // trst_n alone during MBIST
        note("trst_n during MBIST");
          in_mbist = 1'b1;
          mbist_start();
          wait_status(32'h200, 32'h200, "MBIST start");
          for (int n = 0; n < 4; n++)
            push_line(model.clean_line(), 1, 1'b0, PATH_PENDING);
          #800.0;
          tck_enable = 1'b0;
          #13.1;
          pins.trst_n = 1'b0;
          #41.3;
          pins.trst_n = 1'b1;
          tck_enable = 1'b1;
          tap_idle(1);
          read_idcode(idcode_after);
          if (idcode_after !== idcode)
            fail($sformatf("IDCODE %h after trst_n, %h before", idcode_after, idcode));
          wait_status(32'h200, 32'h0, "MBIST stop after trst_n");
          cycles(20);
          in_mbist = 1'b0;
          reg_expect(REG_CONFIG, 32'h1F1, {23'd0, 1'b0, 4'(mark), 3'd0, 1'b1}, "tables invalid after MBIST");
          background = 1'b0;
          wait_queue(0);
          push_line(model.marked_line(mark, 1'b1));
          for (int n = 0; n < 6; n++)
            push_line(model.single_device_line(n));
          line = model.trial_line_model(mark, device, index);
          push_line(line);
          traffic = 1'b0;
        end
      join
      drain();

      // rst_n alone while a read is on its way: it is answered, with the
      // register or with SLVERR and zero
      note("rst_n during reads");
      for (int k = 0; k < 8; k++) begin
        bit accepted_read = 1'b0;
        axi_busy = 1'b1;
        ctrl_drive();
        axi_read_begin(REG_ID);
        for (int waited = 0; waited < 50 && !accepted_read; waited++) begin
          ctrl_sample();
          accepted_read = (pins.s_axi_arready === 1'b1);
        end
        if (!accepted_read)
          fail("read of ID not accepted");
        axi_answered = 1'b0;
        ctrl_drive();
        pins.s_axi_arvalid = 1'b0;
        repeat (k) begin
          @(tick);
          if (pins.clk_ctrl == 1'b0 && pins.s_axi_rvalid === 1'b1 && !axi_answered) begin
            data = pins.s_axi_rdata;
            resp = pins.s_axi_rresp;
            axi_answered = 1'b1;
          end
        end
        core_reset_now();
        for (int waited = 0; waited < 40 && !axi_answered; waited++) begin
          ctrl_sample();
          if (pins.s_axi_rvalid === 1'b1) begin
            data = pins.s_axi_rdata;
            resp = pins.s_axi_rresp;
            axi_answered = 1'b1;
          end
        end
        ctrl_drive();
        pins.s_axi_rready = 1'b0;
        axi_expect_r = 1'b0;
        axi_busy = 1'b0;
        if (!axi_answered)
          fail($sformatf("read of ID not answered, rst_n %0d cycles after acceptance", k));
        else if (!((resp === RESP_OKAY && data === ID_VALUE) || (resp === RESP_SLVERR && data === 32'd0)))
          fail($sformatf("read of ID with rst_n %0d cycles after acceptance: %h, response %b", k, data, resp));
        cycles(6);
        pins.rst_n = 1'b1;
        core_reset = 1'b0;
        while (!ready_seen)
          @(tick);
      end

      // Scan mode with every domain in reset, then mission mode again
      note("scan mode in reset");
      core_reset_now();
      pins.ctrl_rst_n = 1'b0;
      ctrl_reset = 1'b1;
      ctrl_reset_age = 0;
      cycles(4);
      pins.scan_mode = 1'b1;
      cycles(120);
      pins.scan_mode = 1'b0;
      cycles(8);
      pins.rst_n = 1'b1;
      pins.ctrl_rst_n = 1'b1;
      core_reset = 1'b0;
      ctrl_reset = 1'b0;
      while (!ready_seen)
        @(tick);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after scan mode");
      for (int n = 0; n < 6; n++)
        push_line((n % 2 == 0) ? model.clean_line() : model.single_device_line(n));
      push_line(model.decoder_line(1'b1));
      drain();
      check_counters("after scan mode");
      reset_axi_phases();
    endtask

    // A write, a read or both, raised in each clk cycle from four before to
    // three after rst_n falls, with rst_n falling just before a clk_ctrl edge
    // and just after one. No ready may rise while rst_n is low, and requests
    // not taken stay up through the reset.
    task reset_axi_phases();
      int writes = 0;
      int reads = 0;
      note("AXI requests around rst_n");
      axi_busy = 1'b1;
      edge_seen = 1'b0;
      edge_watch = 1'b1;
      for (int phase = 0; phase < 2; phase++)
        for (int lead = -4; lead <= 3; lead++)
          for (int kind = 0; kind < 3; kind++) begin
            bit with_write = (kind != 1);
            bit with_read = (kind != 0);
            bit finished = 1'b0;
            string request;
            string side;
            int aw_before;
            int w_before;
            int ar_before;
            longint fall;

            // Phase 0 drops rst_n in the clk cycle that ends in a clk_ctrl edge
            do @(tick); while (pins.clk_ctrl !== 1'(phase));
            fall = cycle + 6;
            request = "write and read";
            if (kind == 0)
              request = "write";
            else if (kind == 1)
              request = "read";
            side = (phase == 0) ? "just before" : "just after";
            if (lead < 0)
              edge_case = $sformatf("%s raised %0d cycles before rst_n falls %s a clk_ctrl edge", request, -lead, side);
            else
              edge_case = $sformatf("%s raised %0d cycles after rst_n falls %s a clk_ctrl edge", request, lead, side);
            reset_released = 1'b0;
            write_taken_at = TAKEN_BEFORE_RESET;
            read_taken_at = TAKEN_BEFORE_RESET;
            aw_taken = 0;
            w_taken = 0;
            ar_taken = 0;
            writes_answered = 0;
            reads_answered = 0;
            while (!finished && cycle < fall + 300) begin
              @(tick);
              if (cycle == fall + lead) begin
                aw_before = aw_taken;
                w_before = w_taken;
                ar_before = ar_taken;
                if (with_write) begin
                  pins.s_axi_awvalid = 1'b1;
                  pins.s_axi_awaddr = REG_IRQ_ENABLE;
                  pins.s_axi_wvalid = 1'b1;
                  pins.s_axi_wdata = 32'd0;
                  pins.s_axi_bready = 1'b1;
                  axi_expect_b = 1'b1;
                end
                if (with_read) begin
                  pins.s_axi_arvalid = 1'b1;
                  pins.s_axi_araddr = REG_ID;
                  pins.s_axi_rready = 1'b1;
                  axi_expect_r = 1'b1;
                end
              end
              if (cycle == fall)
                core_reset_now();
              if (cycle == fall + 8) begin
                pins.rst_n = 1'b1;
                core_reset = 1'b0;
                reset_released = 1'b1;
              end
              if (cycle > fall + lead) begin
                if (aw_taken != aw_before)
                  pins.s_axi_awvalid = 1'b0;
                if (w_taken != w_before)
                  pins.s_axi_wvalid = 1'b0;
                if (ar_taken != ar_before)
                  pins.s_axi_arvalid = 1'b0;
              end
              finished = reset_released && ready_seen && cycle > fall + 20
                         && !pins.s_axi_awvalid && !pins.s_axi_wvalid && !pins.s_axi_arvalid
                         && writes_answered == aw_taken && writes_answered == w_taken && reads_answered == ar_taken;
            end
            if (!finished)
              fail($sformatf("%s: not finished, %0d/%0d/%0d taken, %0d/%0d answered",
                             edge_case, aw_taken, w_taken, ar_taken, writes_answered, reads_answered));
            pins.s_axi_awvalid = 1'b0;
            pins.s_axi_wvalid = 1'b0;
            pins.s_axi_arvalid = 1'b0;
            cycles(6);
            pins.s_axi_bready = 1'b0;
            pins.s_axi_rready = 1'b0;
            axi_expect_b = 1'b0;
            axi_expect_r = 1'b0;
            writes += writes_answered;
            reads += reads_answered;
          end
      edge_watch = 1'b0;
      axi_busy = 1'b0;
      note($sformatf("%0d writes and %0d reads taken around rst_n", writes, reads));
    endtask

    // MBIST through the TAP (design review R7, R8)
    task run_mbist();
      logic [31:0] idcode;
      logic [31:0] paused_idcode;
      int half_tag;
      bit gap_due;
      logic [63:0] value;
      logic [3:0] captured;
      logic [15:0] result;
      int tags [$];
      int tag;
      int device;
      int index;
      int mark = 7;
      int held;
      bit overflow;
      logic [31:0] entry [$];
      line_t line;

      credit_budget = 8;
      power_on(1'b1);
      tap_reset();
      read_idcode(idcode);
      tap_ir(IR_BYPASS, captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("IR captures %b", captured));
      tap_dr(64'hA5, 8, value);
      if (value[7:0] !== 8'h4A)
        fail($sformatf("BYPASS shifts out %h for A5", value[7:0]));
      tap_ir(IR_IDCODE, captured);
      tap_dr(64'd0, 32, value);
      if (value[31:0] !== idcode)
        fail($sformatf("IDCODE instruction reads %h, reset value %h", value, idcode));
      tap_ir(IR_BYPASS, captured);
      tap_paused(captured, paused_idcode);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("IR captures %b through Pause-IR", captured));
      if (paused_idcode !== IDCODE_VALUE)
        fail($sformatf("IDCODE reads %h through Pause-DR", paused_idcode));

      // A clean MBIST, with lines arriving during it
      reg_write(REG_CONFIG, 32'h100);
      mbist_start();
      wait_status(32'h200, 32'h200, "MBIST start");
      reg_expect(REG_CONFIG, 32'h100, 32'h0, "tables invalid during MBIST");
      for (int n = 0; n < 3; n++)
        push_line(model.clean_line(), 2, 1'b0, PATH_PENDING);
      mbist_wait_done(result);
      $display("MBIST status %h", result);
      if (result[4] !== 1'b1 || result[15:5] !== 11'd0 || result[2] !== 1'b0)
        fail($sformatf("MBIST fails, status %h", result));
      mbist_stop();
      wait_status(32'h200, 32'h0, "MBIST end");
      drain();

      // rst_n stops a running MBIST, and a run bit still at 1 starts nothing
      mbist_start();
      wait_status(32'h200, 32'h200, "MBIST start before rst_n");
      cycles(100);
      core_reset_now();
      cycles(12);
      pins.rst_n = 1'b1;
      core_reset = 1'b0;
      while (!ready_seen)
        @(tick);
      cycles(400);
      reg_expect(REG_STATUS, 32'h200, 32'h0, "run bit at 1 after rst_n");
      for (int n = 0; n < 4; n++)
        push_line(model.single_device_line(n + 4));
      drain();
      mbist_stop();
      for (int n = 0; n < 4; n++)
        push_line(model.single_device_line(n));
      push_line(model.decoder_line(1'b1));
      push_line(model.clean_line());
      drain();

      // MBIST with lines held for credit: held lines return poisoned
      check_credits("before holding credit");
      credit_hold = 1'b1;
      for (int n = 0; n < 4; n++)
        push_line(model.clean_line());
      for (int n = 0; n < 5; n++) begin
        push_tagged((n == 2) ? model.single_device_line(4) : model.clean_line(), tag);
        tags.push_back(tag);
      end
      wait_queue(0);
      cycles(100);
      reg_expect(REG_STATUS, 32'h7F, 32'd5, "five lines held");
      foreach (tags[n]) begin
        line_expect[tags[n]].status = ST_POISON;
        line_expect[tags[n]].path = PATH_PENDING;
      end
      mbist_start();
      cycles(300);
      credit_hold = 1'b0;
      mbist_wait_done(result);
      if (result[4] !== 1'b1 || result[15:5] !== 11'd0)
        fail($sformatf("second MBIST fails, status %h", result));
      mbist_stop();
      wait_status(32'h200, 32'h0, "second MBIST end");
      drain();

      // MBIST with a held line half sent (design review S5). A decoder line
      // waits while in-line lines fill every output cycle, takes the one
      // free cycle of a gap for its first beat, and from then on no credit
      // is returned. The in-line lines use up the credit in pairs, so the
      // second beat has none.
      cycles(100);
      check_credits("before the half-sent line");
      credit_extra = 24;
      cycles(40);
      push_tagged(model.decoder_line(1'b1), half_tag);
      cut_after_tag = half_tag;
      gap_due = 1'b0;
      for (int n = 0; n < 400 && (line_beats[half_tag] == 0 || n < cut_lines); n++) begin
        if (line_beats[half_tag] == 0 && n >= 60 && n % 12 == 0)
          gap_due = 1'b1;
        wait_queue(8);
        push_line(model.clean_line(), gap_due ? 1 : 0);
        if (gap_due)
          cut_lines = n + 24;
        gap_due = 1'b0;
      end
      wait_queue(0);
      cycles(40);
      if (line_beats[half_tag] != 1)
        fail($sformatf("tag %0d: %0d beats before MBIST, the test wants one", half_tag, line_beats[half_tag]));
      reg_expect(REG_STATUS, 32'h00FF_0000, 32'h0, "no credit with a line half sent");
      tags.delete();
      for (int t = 0; t < 256; t++)
        if (line_open[t] && line_beats[t] == 0) begin
          line_expect[t].status = ST_POISON;
          line_expect[t].path = PATH_PENDING;
          tags.push_back(t);
        end
      if (tags.size() < 2)
        fail($sformatf("%0d lines held beside the half-sent line", tags.size()));
      mbist_start();
      wait_status(32'h200, 32'h200, "MBIST start with a line half sent");
      cut_after_tag = -1;
      credit_hold = 1'b0;
      mbist_wait_done(result);
      if (result[4] !== 1'b1 || result[15:5] !== 11'd0)
        fail($sformatf("third MBIST fails, status %h", result));
      mbist_stop();
      wait_status(32'h200, 32'h0, "third MBIST end");
      drain();
      if (line_beats[half_tag] != 2 || line_got_status[half_tag] != line_expect[half_tag].status)
        fail($sformatf("half-sent tag %0d: %0d beats, status %0d", half_tag, line_beats[half_tag], line_got_status[half_tag]));
      cycles(200);

      // Lines that need the bank are poisoned until the tables are reloaded
      clear_logs();
      model.load_patterns("tests/cases/tables.hex");
      for (int k = 0; k < 1024; k++) begin
        model.table_mask[k] = model.pattern[k];
        model.table_contrib[k] = kecc_code::contribution(model.pattern[k]);
      end
      model.hits_dirty = 1'b1;
      set_config(1'b1, mark, 1'b0);
      line = model.trial_line_model(mark, device, index);
      push_tagged(line, tag);
      wait_line(tag);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held < 1)
        fail("no log entry for a line poisoned with the tables invalid");
      else
        check_entry(entry[held - 1], 7, -1, tag, 3, 1'b0, "tables invalid");
      if (held >= 1 && entry[held - 1][1:0] !== 2'd3)
        fail($sformatf("tables-invalid entry %h has the wrong cause", entry[held - 1]));
      load_tables(64);
      set_config(1'b1, mark, 1'b1);
      for (int n = 0; n < 2; n++) begin
        line = model.trial_line(mark, 1'b1, device, index);
        push_tagged(line, tag);
        wait_line(tag, 2 * (9216 / lanes + 200));
        read_log(REG_CLOG_STATUS, held, overflow, entry);
        if (held != 1)
          fail($sformatf("%0d corrected-log entries after a search with reloaded tables", held));
        else
          check_entry(entry[0], 3, device, tag, index, 1'b1, "search after reload");
        read_log(REG_ULOG_STATUS, held, overflow, entry);
        foreach (entry[k])
          note($sformatf("uncorrectable-log entry %h", entry[k]));
      end
    endtask

    // Every entry of the uncorrectable log against the tags poisoned since
    // it was last read, each exactly once and with its cause
    task check_pending_log(input int tags [$], input int cause, input string what);
      int held;
      bit overflow;
      bit seen [256];
      logic [31:0] entry [$];
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != tags.size() || overflow)
        fail($sformatf("%s: uncorrectable log holds %0d, overflow %b, after %0d lines", what, held, overflow, tags.size()));
      for (int t = 0; t < 256; t++)
        seen[t] = 1'b1;
      foreach (tags[n])
        seen[tags[n]] = 1'b0;
      foreach (entry[n]) begin
        int tag = int'(entry[n][23:16]);
        if (seen[tag])
          fail($sformatf("%s: log entry %h for a tag that was not poisoned, or twice", what, entry[n]));
        seen[tag] = 1'b1;
        check_entry(entry[n], 7, 15, tag, cause, 1'b1, what);
      end
    endtask

    // Pending poison under many tags, for each cause
    task run_poison();
      int mark = 6;
      int protocol = 0;
      int tags [$];
      int tag;
      int staged_tag;
      int held;
      bit overflow;
      bit streaming;
      bit in_mbist = 1'b0;
      logic [31:0] entry [$];
      logic [15:0] result;
      line_t line;
      verdict_t v;

      power_on(1'b1);
      tap_reset();
      clear_logs();

      // rst_n empties both logs, which then fill from the start
      for (int n = 0; n < 3; n++) begin
        push_line(model.single_device_line(n));
        push_line(model.decoder_line(1'b0));
      end
      drain();
      reg_expect(REG_CLOG_STATUS, 32'h10F, 32'h3, "corrected log before rst_n");
      reg_expect(REG_ULOG_STATUS, 32'h10F, 32'h3, "uncorrectable log before rst_n");
      core_reset_now();
      cycles(12);
      pins.rst_n = 1'b1;
      core_reset = 1'b0;
      while (!ready_seen)
        @(tick);
      reg_expect(REG_CLOG_STATUS, 32'h10F, 32'h0, "corrected log after rst_n");
      reg_expect(REG_ULOG_STATUS, 32'h10F, 32'h0, "uncorrectable log after rst_n");
      reg_expect(REG_CLOG_DATA, 32'hFFFF_FFFF, 32'h0, "corrected log read after rst_n");
      reg_expect(REG_ULOG_DATA, 32'hFFFF_FFFF, 32'h0, "uncorrectable log read after rst_n");
      tags.delete();
      for (int n = 0; n < 5; n++) begin
        push_tagged(model.single_device_line(n + 3), tag);
        tags.push_back(tag);
      end
      drain();
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (held != 5 || overflow)
        fail($sformatf("corrected log holds %0d, overflow %b, for 5 lines after rst_n", held, overflow));
      else
        foreach (entry[n])
          check_entry(entry[n], 0, n + 3, tags[n], line_expect[tags[n]].info, 1'b1, "logged after rst_n");
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 0)
        fail($sformatf("uncorrectable log holds %0d after rst_n and only corrected lines", held));

      // Protocol errors under every tag, as lone first and lone second halves
      for (int half = 0; half < 2; half++) begin
        for (int first = 0; first < 256; first += 8) begin
          tags.delete();
          for (int t = first; t < first + 8; t++) begin
            push_lone(t, 1'(half));
            tags.push_back(t);
            protocol++;
          end
          drain();
          check_pending_log(tags, 2, half ? "lone second half" : "lone first half");
        end
      end

      // Lines that need the trial bank with the tables not valid, every tag
      set_config(1'b1, mark, 1'b0);
      for (int first = 0; first < 256; first += 8) begin
        tags.delete();
        for (int t = first; t < first + 8; t++) begin
          do begin
            line = model.marked_line(mark, 1'b0);
            line.got0 = model.symbol_errors(line.got0, 2, mark);
            v = model.judge(line);
          end while (v.path != PATH_PENDING);
          push_as(line, t);
          tags.push_back(t);
        end
        drain();
        check_pending_log(tags, 3, "tables not valid");
      end
      set_config(1'b0, 0, 1'b0);

      // Buffer full, eight tags a round. No credit is returned, so the
      // credit held lets a few lines out, 64 fill the buffer and the next
      // eight are poisoned.
      for (int round = 0; round < 8; round++) begin
        int free_credits;
        tags.delete();
        for (int k = 0; k < 8; k++) begin
          tags.push_back((177 + round + 32 * k) % 256);
          tag_reserved[tags[k]] = 1'b1;
        end
        cycles(credit_delay + 4);
        free_credits = int'(credits_given - beats_taken);
        credit_hold = 1'b1;
        for (int n = 0; n < free_credits / 2 + 64; n++)
          push_line(model.clean_line());
        foreach (tags[k])
          push_as(model.clean_line(), tags[k], PATH_PENDING);
        wait_queue(0);
        cycles(20);
        credit_hold = 1'b0;
        drain();
        check_pending_log(tags, 0, "buffer full");
      end

      // A held line in the output stage whose first beat has not left is
      // poisoned when MBIST starts. In-line lines take every output cycle,
      // so the decoder line waits there.
      push_tagged(model.decoder_line(1'b1), staged_tag);
      line_expect[staged_tag].status = ST_POISON;
      line_expect[staged_tag].path = PATH_PENDING;
      streaming = 1'b1;
      fork
        while (streaming) begin
          wait_queue(8);
          push_line(model.clean_line(), 0, in_mbist);
        end
        begin
          cycles(200);
          if (line_beats[staged_tag] != 0)
            fail($sformatf("decoder line %0d left beside in-line lines at full rate", staged_tag));
          in_mbist = 1'b1;
          mbist_start();
          wait_status(32'h200, 32'h200, "MBIST start with a line staged");
          streaming = 1'b0;
        end
      join
      drain();
      clear_logs();

      // Lines that arrive during MBIST
      for (int round = 0; round < 4; round++) begin
        tags.delete();
        for (int k = 0; k < 8; k++) begin
          tags.push_back((177 + 32 * k + 8 * round) % 256);
          push_as(model.clean_line(), tags[k], PATH_PENDING);
        end
        drain();
        check_pending_log(tags, 1, "line during MBIST");
      end
      reg_expect(REG_STATUS, 32'h200, 32'h200, "MBIST still running after the lines it poisoned");
      mbist_wait_done(result);
      if (result[4] !== 1'b1 || result[15:5] !== 11'd0)
        fail($sformatf("MBIST fails, status %h", result));
      mbist_stop();
      wait_status(32'h200, 32'h0, "MBIST end");

      // Held lines under every tag, 64 at each MBIST start
      for (int first = 0; first < 256; first += 64) begin
        int free_credits;
        for (int t = first; t < first + 64; t++)
          tag_reserved[t] = 1'b1;
        cycles(credit_delay + 4);
        free_credits = int'(credits_given - beats_taken);
        credit_hold = 1'b1;
        for (int n = 0; n < free_credits / 2; n++)
          push_line(model.clean_line());
        for (int t = first; t < first + 64; t++)
          push_as(model.clean_line(), t, PATH_PENDING);
        wait_queue(0);
        cycles(20);
        reg_expect(REG_STATUS, 32'h7F, 32'd64, "buffer full before MBIST");
        mbist_start();
        wait_status(32'h200, 32'h200, "MBIST start with 64 lines held");
        credit_hold = 1'b0;
        mbist_wait_done(result);
        mbist_stop();
        wait_status(32'h200, 32'h0, "MBIST end with 64 lines held");
        drain();
      end

      for (int n = 0; n < 4; n++)
        push_line(model.single_device_line(n));
      drain();
      check_counters("poison", protocol);
    endtask

    // AXI registers, logs, counters, irq and injection
    task run_regs();
      logic [31:0] data;
      logic [1:0] resp;
      int tags [$];
      int tag;
      int held;
      bit overflow;
      int protocol = 0;
      logic [31:0] entry [$];
      line_t line;
      verdict_t v;

      power_on(1'b0);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      axi_read(16'h0200, data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0)
        fail($sformatf("unmapped read answered %b with %h", resp, data));
      axi_write(16'h0204, 32'h1234, resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("unmapped write answered %b", resp));
      axi_write(REG_CONFIG + 16'd2, 32'h51, resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to a misaligned address answered %b", resp));
      reg_expect(REG_CONFIG, 32'h1F1, 32'h0, "CONFIG after a misaligned write");
      axi_read(REG_ID + 16'd1, data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0)
        fail($sformatf("read of a misaligned address answered %b with %h", resp, data));

      // Responses held by a slow master stay up and unchanged
      axi_write_late(REG_IRQ_ENABLE, 32'h12, 6, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("write with a late bready answered %b", resp));
      axi_read_late(REG_IRQ_ENABLE, 6, data, resp);
      if (resp !== RESP_OKAY || data !== 32'h12)
        fail($sformatf("read with a late rready answered %b with %h", resp, data));
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // Read-write fields
      reg_write(REG_CONFIG, 32'h51);
      reg_expect(REG_CONFIG, 32'h1F1, 32'h51, "CONFIG mark");
      reg_write(REG_CONFIG, 32'hC1);
      reg_expect(REG_CONFIG, 32'h1, 32'h0, "CONFIG with mark_dev 12");
      reg_write(REG_CONFIG, 32'h0);
      reg_write(REG_IRQ_ENABLE, 32'h55);
      reg_expect(REG_IRQ_ENABLE, 32'h7F, 32'h55, "IRQ_ENABLE");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      for (int n = 0; n < 4; n++) begin
        reg_write(REG_INJECT_BIT0 + 16'(4*n), 32'h8000 | 32'(100 * n + 7));
        reg_expect(REG_INJECT_BIT0 + 16'(4*n), 32'h83FF, 32'h8000 | 32'(100 * n + 7), "INJECT_BIT");
        reg_write(REG_INJECT_BIT0 + 16'(4*n), 32'h0);
      end
      reg_write(REG_TBL_INDEX, 32'd517);
      reg_expect(REG_TBL_INDEX, 32'h3FF, 32'd517, "TBL_INDEX");
      for (int n = 0; n < 4; n++) begin
        reg_write(REG_TBL_CONTRIB0 + 16'(4*n), 32'hC0DE_0000 + 32'(n));
        reg_expect(REG_TBL_CONTRIB0 + 16'(4*n), 32'hFFFF_FFFF, 32'hC0DE_0000 + 32'(n), "TBL_CONTRIB");
      end
      reg_write(REG_TBL_POS, 32'h0);
      reg_expect(REG_TBL_INDEX, 32'h3FF, 32'd518, "TBL_INDEX after a commit");
      reg_expect(REG_STATUS, 32'h00FF_077F, {8'd0, 8'(credit_budget), 16'd0}, "STATUS idle");
      for (int n = 0; n < 8; n++)
        reg_expect(REG_CNT_CLEAN + 16'(4*n), 32'hFFFF_FFFF, 32'd0, "counter after reset");

      // One event of each kind, in order
      clear_logs();
      line = model.clean_line();
      line.got0 = model.device_error(line.sent0, 4, 3);
      push_tagged(line, tag);
      tags.push_back(tag);
      wait_line(tag);
      line = model.clean_line();
      line.got1 = model.symbol_errors(line.sent1, 1, -1);
      line.got1[9] ^= 8'h21;
      line.got1[30] ^= 8'h5A;
      v = model.judge(line);
      if (v.path != PATH_DECODER)
        line = model.decoder_line(1'b1);
      push_tagged(line, tag);
      tags.push_back(tag);
      wait_line(tag);
      set_config(1'b1, 2, 1'b0);
      line = model.marked_line(2, 1'b0);
      line.got1 = line.sent1;
      line.got0[29] ^= 8'h81;
      push_tagged(line, tag);
      tags.push_back(tag);
      wait_line(tag);
      set_config(1'b0, 0, 1'b0);
      push_tagged(model.decoder_line(1'b0), tag);
      tags.push_back(tag);
      wait_line(tag);

      // Protocol errors: a first half alone, then a second half alone
      tag = free_tag();
      line_expect[tag].status = ST_POISON;
      line_expect[tag].path = PATH_PENDING;
      line_may_poison[tag] = 1'b0;
      line_beats[tag] = 0;
      line_open[tag] = 1'b1;
      lines_open++;
      rd_queue.push_back({1'b1, 1'b0, 8'(tag), kecc_code::to_half(kecc_code::random_codeword())});
      rd_queue.push_back('0);
      tags.push_back(tag);
      protocol++;
      wait_line(tag);
      tag = free_tag();
      line_expect[tag].status = ST_POISON;
      line_expect[tag].path = PATH_PENDING;
      line_may_poison[tag] = 1'b0;
      line_beats[tag] = 0;
      line_open[tag] = 1'b1;
      lines_open++;
      rd_queue.push_back({1'b1, 1'b1, 8'(tag), kecc_code::to_half(kecc_code::random_codeword())});
      rd_queue.push_back('0);
      tags.push_back(tag);
      protocol++;
      wait_line(tag);

      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (held != 3 || overflow)
        fail($sformatf("corrected log holds %0d, overflow %b, expected 3", held, overflow));
      else begin
        check_entry(entry[0], 0, 4, tags[0], line_expect[tags[0]].info, 1'b1, "corrected in one device");
        check_entry(entry[1], 2, -1, tags[1], line_expect[tags[1]].info, 1'b1, "corrected by the decoder");
        check_entry(entry[2], 1, 7, tags[2], line_expect[tags[2]].info, 1'b1, "marked device plus one symbol");
      end
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 3 || overflow)
        fail($sformatf("uncorrectable log holds %0d, overflow %b, expected 3", held, overflow));
      else begin
        check_entry(entry[0], 4, -1, tags[3], 0, 1'b0, "decoder failure");
        check_entry(entry[1], 7, -1, tags[4], 0, 1'b0, "first half alone");
        check_entry(entry[2], 7, -1, tags[5], 0, 1'b0, "second half alone");
        if (entry[1][1:0] !== 2'd2 || entry[2][1:0] !== 2'd2)
          fail("protocol-error entries without cause 2");
      end
      reg_expect(REG_IRQ_STATUS, 32'h7F, 32'h33, "IRQ_STATUS after one event of each kind");
      check_counters("events", protocol);

      // irq follows IRQ_STATUS and IRQ_ENABLE
      cycles(8);
      if (pins.irq !== 1'b0)
        fail("irq high with nothing enabled");
      reg_write(REG_IRQ_ENABLE, 32'h2);
      cycles(6);
      if (pins.irq !== 1'b1)
        fail("irq low with the uncorrectable event enabled");
      reg_write(REG_IRQ_STATUS, 32'h2);
      cycles(6);
      if (pins.irq !== 1'b0)
        fail("irq stays high after its status is cleared");
      reg_expect(REG_IRQ_STATUS, 32'h7F, 32'h31, "IRQ_STATUS after clearing bit 1");
      reg_write(REG_IRQ_STATUS, 32'h7F);
      reg_write(REG_IRQ_ENABLE, 32'h44);

      // Injection into the next line only
      reg_write(REG_INJECT_BIT0, 32'h8000 | 32'(320 + 40*3 + 4*6 + 2));
      reg_write(REG_INJECT_CTRL, 32'h1);
      line = model.clean_line();
      line.got1[4*6 + 2][3] = ~line.got1[4*6 + 2][3];
      push_driven(line, kecc_code::to_half(line.sent0), kecc_code::to_half(line.sent1), 0, 1'b0, -1, tag);
      wait_line(tag);
      if (line_got_status[tag] != ST_CORRECTED)
        fail("injected bit not seen in the next line");
      push_line(model.clean_line());
      drain();
      reg_expect(REG_INJECT_CTRL, 32'h1, 32'h0, "arm clears after one line");
      cycles(6);
      if (pins.irq !== 1'b1)
        fail("irq low after injection done with its event enabled");
      reg_expect(REG_IRQ_STATUS, 32'h40, 32'h40, "injection done");

      // Continuous injection over three devices goes through the decoder
      reg_write(REG_INJECT_BIT0, 32'h8000 | 32'(40*5 + 4*1 + 0));
      reg_write(REG_INJECT_BIT0 + 16'd4, 32'h8000 | 32'(40*2 + 4*8 + 3));
      reg_write(REG_INJECT_BIT0 + 16'd8, 32'h8000 | 32'(40*1 + 4*5 + 2));
      reg_write(REG_INJECT_CTRL, 32'h2);
      for (int n = 0; n < 3; n++) begin
        line = model.clean_line();
        line.got0[4*1 + 0][5] = ~line.got0[4*1 + 0][5];
        line.got0[4*8 + 3][2] = ~line.got0[4*8 + 3][2];
        line.got0[4*5 + 2][1] = ~line.got0[4*5 + 2][1];
        push_driven(line, kecc_code::to_half(line.sent0), kecc_code::to_half(line.sent1), 2, 1'b0, -1, tag);
        wait_line(tag);
        if (line_expect[tag].path != PATH_DECODER)
          fail("model: three injected symbols are not a decoder line");
      end
      reg_write(REG_INJECT_CTRL, 32'h0);
      for (int n = 0; n < 3; n++)
        reg_write(REG_INJECT_BIT0 + 16'(4*n), 32'h0);
      cycles(10);
      push_line(model.clean_line());
      drain();

      // Each of the four sites at every bit of a half-burst, all four at
      // once. The pins carry those bits already flipped, so a line comes
      // back clean only when every site flips its bit back.
      begin
        int order [$];
        logic [639:0] flips;
        order.delete();
        for (int p = 0; p < 320; p++)
          order.push_back(p);
        order.shuffle();
        reg_write(REG_INJECT_CTRL, 32'h2);
        for (int n = 0; n < 320; n++) begin
          flips = '0;
          for (int k = 0; k < 4; k++) begin
            int position = order[(n + 80 * k) % 320] + 320 * $urandom_range(0, 1);
            flips[position] = 1'b1;
            reg_write(REG_INJECT_BIT0 + 16'(4*k), 32'h8000 | 32'(position));
          end
          line = model.clean_line();
          push_driven(line, kecc_code::to_half(line.sent0) ^ flips[319:0], kecc_code::to_half(line.sent1) ^ flips[639:320], 0, 1'b0, -1, tag);
          wait_line(tag, 200);
        end

        // Four sites on a clean line: corrected back to the data sent
        for (int n = 0; n < 16; n++) begin
          flips = '0;
          for (int k = 0; k < 4; k++) begin
            int position = $urandom_range(0, 639);
            while (flips[position])
              position = $urandom_range(0, 639);
            flips[position] = 1'b1;
            reg_write(REG_INJECT_BIT0 + 16'(4*k), 32'h8000 | 32'(position));
          end
          line = model.clean_line();
          line.got0 = kecc_code::to_word(kecc_code::to_half(line.sent0) ^ flips[319:0]);
          line.got1 = kecc_code::to_word(kecc_code::to_half(line.sent1) ^ flips[639:320]);
          v = model.judge(line);
          if (v.status != ST_CORRECTED || v.wrong)
            fail($sformatf("model: four injected bits give status %0d", v.status));
          push_driven(line, kecc_code::to_half(line.sent0), kecc_code::to_half(line.sent1), 0, 1'b0, -1, tag);
          wait_line(tag, 200);
        end
        reg_write(REG_INJECT_CTRL, 32'h0);
        for (int k = 0; k < 4; k++)
          reg_write(REG_INJECT_BIT0 + 16'(4*k), 32'h0);
      end

      // Log overflow, both logs
      clear_logs();
      tags.delete();
      for (int n = 0; n < 10; n++) begin
        push_tagged(model.single_device_line(n), tag, 2);
        tags.push_back(tag);
      end
      for (int n = 0; n < 10; n++)
        push_line(model.decoder_line(1'b0), 1);
      drain();
      reg_expect(REG_IRQ_STATUS, 32'hF, 32'hF, "overflow events");
      reg_expect(REG_CLOG_STATUS, 32'h10F, 32'h108, "corrected log full");
      reg_write(REG_CLOG_STATUS, 32'h0);
      reg_expect(REG_CLOG_STATUS, 32'h10F, 32'h008, "overflow cleared, entries kept");
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      for (int n = 0; n < held && n < 8; n++)
        check_entry(entry[n], 0, n, tags[n], 0, 1'b0, "logged in order");
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 8 || !overflow)
        fail($sformatf("uncorrectable log holds %0d, overflow %b, after 10 failures", held, overflow));
      check_counters("all", protocol);

      // Credit count saturates at 255: one more pulse is a protocol error
      credit_extra = 255 - credit_budget + 1;
      cycles(300);
      reg_expect(REG_STATUS, 32'h00FF_0000, 32'h00FF_0000, "credit count at its limit");
      reg_expect(REG_CNT_PROTOCOL, 32'hFFFF_FFFF, 32'(protocol + 1), "credit overflow");
      for (int n = 0; n < 4; n++)
        push_line(model.clean_line());
      drain();

      // A write of any value clears a counter
      for (int n = 0; n < 8; n++) begin
        reg_write(REG_CNT_CLEAN + 16'(4*n), 32'hA5A5_0000 + 32'(n));
        reg_expect(REG_CNT_CLEAN + 16'(4*n), 32'hFFFF_FFFF, 32'd0, "counter after a write");
      end
      for (int n = 0; n < 3; n++)
        push_line(model.clean_line());
      push_line(model.single_device_line(2));
      drain();
      reg_expect(REG_CNT_CLEAN, 32'hFFFF_FFFF, 32'd3, "clean lines after the counter was cleared");
      reg_expect(REG_CNT_INLINE, 32'hFFFF_FFFF, 32'd1, "in-line lines after the counter was cleared");
    endtask

    // Throughput burst, then the sustained window that gives power activity
    task run_workload();
      int mark = 4;
      int device;
      int index;
      int trial_done = 0;
      int bank_tags [$];
      int gaps [5] = '{1, 1, 1, 1, 0};
      int settled = 0;
      int reference_tag;
      int stuck_tags [$];
      longint first;
      longint last;
      longint window_end;
      int rate;
      line_t line;
      verdict_t v;
      logic [31:0] data;

      power_on(1'b0);
      model.load_patterns("tests/cases/tables.hex");
      load_tables(1024);
      set_config(1'b0, 0, 1'b1);

      // 4096 codewords back to back, all corrected in line. The burst opens
      // with no mark and two stuck DQs in two devices, and the mark is set
      // while it runs. Lines that every mark fixes alike are sent from eight
      // lines before the write, which covers the queue, until 16 lines after.
      wait_queue(0);
      cycles(20);
      beat_first_cycle = -1;
      beats_seen = 0;
      mark_stage = 0;
      for (int n = 0; n < 2048; n++) begin
        int tag;
        if (n == 264)
          fork
            begin
              mark_stage = 1;
              set_config(1'b1, mark, 1'b1);
              mark_stage = 2;
            end
          join_none
        if (n < 256) begin
          case (n % 4)
            0: line = model.clean_line();
            2: line = model.single_device_line($urandom_range(0, 9));
            default: line = model.stuck_pair_line();
          endcase
        end else if (mark_stage < 2 || settled < 16) begin
          line = (n % 2 == 0) ? model.clean_line() : model.single_device_line($urandom_range(0, 9));
          if (mark_stage == 2)
            settled++;
        end else begin
          case (n % 4)
            0: line = model.clean_line();
            1: line = model.single_device_line(model.other_device(mark));
            2: line = model.marked_line(mark, 1'b1);
            default: line = model.marked_line(mark, 1'b0);
          endcase
        end
        wait_queue(8);
        push_tagged(line, tag);
        if (n == 0)
          reference_tag = tag;
        if (n < 256 && n % 2 == 1)
          stuck_tags.push_back(tag);
      end
      drain();
      if (beats_seen != 4096)
        fail($sformatf("%0d beats for 4096 codewords", beats_seen));
      if (mark_stage != 2 || settled < 16)
        fail("mark not set during the burst");
      foreach (stuck_tags[n])
        if (latency(stuck_tags[n]) != latency(reference_tag) || line_got_status[stuck_tags[n]] != line_expect[stuck_tags[n]].status)
          fail($sformatf("tag %0d with two stuck DQs: status %0d after %0d cycles, clean lines after %0d", stuck_tags[n], line_got_status[stuck_tags[n]], latency(stuck_tags[n]), latency(reference_tag)));
      rate = int'(64'd4096 * 64'd1000 / longint'(beat_last_cycle - beat_first_cycle + 1));
      $display("FIGURE codewords_per_kcycle %0d", rate);
      if (rate < 1000)
        fail($sformatf("%0d codewords per kcycle, less than 1000", rate));

      // 25.6 GB/s with a dead marked device, the bank searching back to back
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      window_end = cycle + 8000;
      for (int n = 0; cycle < window_end; n++) begin
        while (bank_tags.size() > 0 && !line_open[bank_tags[0]]) begin
          void'(bank_tags.pop_front());
          trial_done++;
        end
        if (bank_tags.size() < 2) begin
          int tag;
          line = model.trial_line(mark, n % 7 != 3, device, index);
          push_tagged(line, tag, gaps[n % 5]);
          bank_tags.push_back(tag);
        end else begin
          line = model.marked_line(mark, n % 9 == 0);
          push_line(line, gaps[n % 5]);
        end
        if (n == 1000)
          fork
            begin
              logic [31:0] status;
              reg_read(REG_STATUS, status);
              if (status[6:0] > 7'd4)
                fail($sformatf("%0d buffer entries in use at 25.6 GB/s", status[6:0]));
            end
          join_none
        wait_queue(6);
      end
      wait_queue(0);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      if (trial_done < 8000 / (9216 / lanes + 150) - 1)
        fail($sformatf("only %0d searches finished in the sustained window", trial_done));
      drain(3 * (9216 / lanes + 200));
      check_counters("workload");
    endtask

    function new();
      model = new();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("period_ns=%f", period_ns));
      if (!$value$plusargs("lanes=%d", lanes))
        lanes = 4;
    endfunction

    task watchdog();
      #400_000.0;
      fail("watchdog: run did not finish");
      $display("BENCH FAIL");
      $finish;
    endtask

    task run();
      kecc_code::init();
      fork
        watchdog();
      join_none
      case (test_name)
        "smoke": run_smoke();
        "latency": run_latency();
        "inline": run_inline();
        "decoder": run_decoder();
        "search": run_search();
        "tables": run_tables();
        "starve": run_starve();
        "resets": run_resets();
        "mbist": run_mbist();
        "regs": run_regs();
        "poison": run_poison();
        "workload": run_workload();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      cycles(20);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
