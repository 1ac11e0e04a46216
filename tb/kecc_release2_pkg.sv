// Release 2.0 runs on the main bench: a freed entry raced by two lines, core
// and control resets of many lengths and phases, and trial corrections at
// every pattern-bit place

package kecc_release2_pkg;
  import kecc_ref_pkg::*;
  import kecc_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  class kecc_release2_bench extends kecc_bench;

    // The top applies rst_n and ctrl_rst_n at once on this event
    event pin_change;

    real high_ns;
    real low_ns;

    // Output watch across a core reset. From quiet_from on, until rdo_ready
    // rises again, no beat may leave and rdo_ready must be low.
    bit watch_on = 1'b0;
    longint quiet_from = -1;
    bit ready_low_seen = 1'b0;
    longint rise_cycle = -1;
    bit credit_when_low = 1'b0;
    int credits_ignored = 0;

    // Reset pulses of the case under way, for the clk_ctrl edges that follow
    realtime core_fall = -1.0;
    realtime core_rise = -1.0;
    realtime ctrl_fall = -1.0;
    realtime ctrl_rise = -1.0;
    realtime last_edge = -1.0;
    bit core_first = 1'b0;
    bit ctrl_first = 1'b0;
    bit ctrl_watch = 1'b0;

    task wait_pins();
      @(pin_change);
    endtask

    function new();
      super.new();
      high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
      low_ns = period_ns - high_ns;
    endfunction

    // Called by the top after step() at every falling edge of clk
    function void watch();
      if (!watch_on)
        return;
      if (quiet_from >= 0 && cycle >= quiet_from && !(ready_seen && !core_reset)) begin
        if (pins.rdo_valid !== 1'b0)
          fail($sformatf("%s: beat for tag %0d in a core reset", edge_case, pins.rdo_tag));
        if (pins.rdo_ready !== 1'b0)
          fail($sformatf("%s: rdo_ready %b in a core reset", edge_case, pins.rdo_ready));
      end
      if (quiet_from >= 0 && pins.rdo_ready === 1'b0)
        ready_low_seen = 1'b1;
      if (rise_cycle >= 0 && !ready_seen && cycle > rise_cycle + 16)
        fail($sformatf("%s: rdo_ready still low %0d cycles after rst_n rose", edge_case, cycle - rise_cycle));

      // A pulse while rdo_ready is low must be ignored, so it is not counted
      if (credit_when_low && pins.rdo_ready !== 1'b1 && !core_reset) begin
        pins.rdo_credit = 1'b1;
        credits_ignored++;
      end
    endfunction

    // Called by the top at every rising edge of clk_ctrl, before the edge
    // acts. What shows now was registered at the last edge, which must leave
    // the port idle if it came after a fall and before the rise, or was the
    // first edge after a fall. A short pulse between two edges still resets
    // the synchronizer, so its first edge counts too.
    function void ctrl_check(input logic aw_ready, input logic w_ready, input logic ar_ready,
                             input logic b_valid, input logic r_valid, input logic irq_pin);
      if (watch_on && core_fall >= 0.0 && last_edge > core_fall && (last_edge < core_rise || !core_first)) begin
        if ({aw_ready, w_ready, ar_ready} !== 3'b000)
          fail($sformatf("%s: AXI ready high after a clk_ctrl edge in the core reset, awready %b wready %b arready %b",
                         edge_case, aw_ready, w_ready, ar_ready));
        core_first = 1'b1;
      end
      if (ctrl_watch && ctrl_fall >= 0.0 && last_edge > ctrl_fall && (last_edge < ctrl_rise || !ctrl_first)) begin
        if ({aw_ready, w_ready, ar_ready, b_valid, r_valid, irq_pin} !== 6'b0)
          fail($sformatf("%s: after a clk_ctrl edge in the control reset, awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                         edge_case, aw_ready, w_ready, ar_ready, b_valid, r_valid, irq_pin));
        ctrl_first = 1'b1;
      end
      last_edge = $realtime;
    endfunction

    // Freed entry raced by two lines

    // A line for the trial bank or a clean line, which finds no credit and so
    // also needs the buffer
    task race_line(input bit trial, input int mark, output line_t line, output int device, output int index);
      if (trial) begin
        line = model.trial_line(mark, 1'b1, device, index);
      end else begin
        line = model.clean_line();
        device = 15;
        index = 0;
      end
    endtask

    // The buffer is filled with 64 clean lines and no credit, and one credit
    // then sends a held line's first beat in cycle X, which frees one entry.
    // Line A is decided in cycle X + offset and line B two cycles later, with a
    // decision placed, as in the starvation run, in the cycle in which the
    // line's first beat would leave in line. Only one entry is free, so exactly
    // one of the two is stored: A when it is decided in X + 1 or later, B when
    // A came too early. The other is poisoned through the pending-poison vector
    // as buffer full. Every line comes back, the stored one with its data.
    task race_round(input int offset, input bit a_trial, input bit b_trial, input int mark,
                    inout int lead, output int reached);
      int tag_a;
      int tag_b;
      int device_a;
      int device_b;
      int index_a;
      int index_b;
      int free_credits;
      int held;
      int winner;
      int loser;
      bit overflow;
      bit pushed = 1'b0;
      bit released = 1'b0;
      longint credit_cycle;
      longint freed = -1;
      longint beats_before = 0;
      longint start;
      line_t line_a;
      line_t line_b;
      logic [31:0] entry [$];
      string what;

      what = $sformatf("%s then %s, A decided %0d cycles after the freeing beat",
                       a_trial ? "trial line" : "clean line", b_trial ? "trial line" : "clean line", offset);
      race_line(a_trial, mark, line_a, device_a, index_a);
      race_line(b_trial, mark, line_b, device_b, index_b);
      clear_logs();
      cycles(credit_delay + 4);
      free_credits = int'(credits_given - beats_taken);
      credit_hold = 1'b1;
      credit_release = 0;
      for (int n = 0; n < free_credits / 2 + 64; n++)
        push_line(model.clean_line());
      wait_queue(0);
      cycles(100);
      reg_expect(REG_STATUS, 32'h00FF_007F, 32'h0000_0040, {what, ": full buffer before one credit"});

      credit_cycle = cycle + 20;
      while ((!pushed || freed < 0) && cycle < credit_cycle + 100) begin
        @(tick);
        if (released && freed < 0 && beats_taken != beats_before)
          freed = cycle;
        if (!pushed && cycle >= credit_cycle + longint'(lead + offset - 8)) begin
          push_tagged(line_a, tag_a, 0, 1'b1);
          push_tagged(line_b, tag_b, 0, 1'b1);
          pushed = 1'b1;
        end
        if (!released && cycle == credit_cycle - 1) begin
          beats_before = beats_taken;
          credit_release = 1;
          released = 1'b1;
        end
      end
      start = cycle;
      credit_hold = 1'b0;
      drain(9216 / lanes + 2000);
      if (freed < 0) begin
        fail($sformatf("%s: no beat left a full buffer after one credit", what));
        reached = -100;
        return;
      end
      lead = int'(freed - credit_cycle);
      reached = int'(line_sent[tag_a] + 6 - freed);
      note($sformatf("%s: A (tag %0d) decided %0d cycles after the freeing beat, status %0d; B (tag %0d) %0d cycles after, status %0d; all back %0d cycles after the credit",
                     what, tag_a, reached, line_got_status[tag_a], tag_b, int'(line_sent[tag_b] + 6 - freed),
                     line_got_status[tag_b], cycle - start));
      if (reached != offset)
        return;

      // Which line took the entry
      if (line_open[tag_a] || line_open[tag_b])
        return;
      if ((line_got_status[tag_a] == ST_POISON) == (line_got_status[tag_b] == ST_POISON))
        fail($sformatf("%s: one entry was freed, and A returned status %0d, B status %0d", what,
                       line_got_status[tag_a], line_got_status[tag_b]));
      if (reached >= 1 && line_got_status[tag_a] == ST_POISON)
        fail($sformatf("%s: A needs the buffer and was decided %0d cycles after one entry of a full buffer was freed, but was poisoned while B (decided later) was stored",
                       what, reached));
      if (reached < 0 && line_got_status[tag_a] != ST_POISON)
        fail($sformatf("%s: A was stored, decided before any entry was free", what));
      winner = (line_got_status[tag_a] == ST_POISON) ? tag_b : tag_a;
      loser = (winner == tag_a) ? tag_b : tag_a;
      if (line_got_status[winner] != line_expect[winner].status)
        fail($sformatf("%s: the stored line (tag %0d) returned status %0d, expected %0d", what, winner,
                       line_got_status[winner], line_expect[winner].status));

      // Logs: the pending poison as buffer full, and the trial hit when the
      // stored line searched
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%s: %0d uncorrectable-log entries, expected the one pending poison", what, held));
      else
        check_entry(entry[0], 7, 15, loser, 0, 1'b1, {what, ": line that lost the entry"});
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (line_expect[winner].path == PATH_TRIAL) begin
        if (held != 1)
          fail($sformatf("%s: %0d corrected-log entries after one trial hit", what, held));
        else
          check_entry(entry[0], 3, line_expect[winner].device, winner, line_expect[winner].info, 1'b1,
                      {what, ": trial hit of the stored line"});
      end else if (held != 0) begin
        fail($sformatf("%s: %0d corrected-log entries, first %h, for clean lines", what, held, entry[0]));
      end
    endtask

    task run_entry_race();
      int mark = 5;
      int lead = 3;
      int rounds [$];
      credit_budget = 8;
      power_on(1'b0);
      model.load_patterns("tests/cases/tables.hex");
      load_tables(16);
      set_config(1'b1, mark, 1'b1);
      cycles(20);

      // Each round is {offset, A is a trial line, B is a trial line}
      rounds = '{1, 1, 0,  1, 0, 1,  1, 1, 1,  2, 1, 0,  0, 1, 0,  -1, 1, 0};
      for (int r = 0; r < rounds.size(); r += 3) begin
        int reached;
        int tries = 0;
        do begin
          race_round(rounds[r], rounds[r + 1], rounds[r + 2], mark, lead, reached);
          tries++;
        end while (reached != rounds[r] && tries < 3);
        if (reached != rounds[r])
          fail($sformatf("decision not placed %0d cycles after the freeing beat (reached %0d)", rounds[r], reached));
      end
      check_counters("entry race");
      reg_expect(REG_STATUS, 32'h00FF_007F, {8'd0, 8'(credit_budget), 16'd0}, "credits after the races");
    endtask

    // Trial corrections at every pattern-bit place

    // Line r of device d flips three bits of one codeword of d, and the entry
    // names them in the order of its position fields. Over the eight lines of
    // a device, field f names every DQ once in each codeword, at two beats
    // that differ. Devices 8 and 9 step the beat by 5, not 3, so that no two
    // devices share an entry, which would give every such line two hits.
    function logic [63:0] placed_bits(int device, int r, output logic [31:0] position);
      logic [63:0] mask = '0;
      int step = (device < 8) ? 3 : 5;
      position = '0;
      for (int f = 0; f < 3; f++) begin
        int bit_place = 32 * (r / 4) + 4 * ((r + step*f + device) % 8) + (r + f) % 4;
        mask[bit_place] = 1'b1;
        position[7*f +: 7] = {1'b1, 6'(bit_place)};
      end
      return mask;
    endfunction

    task run_trial_mask();
      int mark = 5;
      int index [10][8];
      int tags [$];
      int held;
      int loaded = 0;
      bit overflow;
      bit staged_zero = 1'b0;
      logic [31:0] entry [$];
      logic [63:0] mask [1024];
      logic [31:0] position [1024];

      power_on(1'b0);

      // One entry a line, zero contributions elsewhere
      for (int k = 0; k < 1024; k++) begin
        mask[k] = '0;
        position[k] = '0;
      end
      for (int d = 0; d < 10; d++) begin
        if (d != mark) begin
          for (int r = 0; r < 8; r++) begin
            index[d][r] = loaded;
            mask[loaded] = placed_bits(d, r, position[loaded]);
            loaded++;
          end
        end
      end
      reg_write(REG_TBL_INDEX, 32'd0);
      for (int k = 0; k < 1024; k++) begin
        model.table_mask[k] = mask[k];
        model.table_contrib[k] = kecc_code::contribution(mask[k]);
        if (mask[k] != '0) begin
          write_entry(model.table_contrib[k], position[k]);
          staged_zero = 1'b0;
        end else begin
          if (!staged_zero)
            for (int n = 0; n < 4; n++)
              reg_write(REG_TBL_CONTRIB0 + 16'(4*n), 32'd0);
          staged_zero = 1'b1;
          reg_write(REG_TBL_POS, 32'd0);
        end
      end
      model.hits_dirty = 1'b1;
      set_config(1'b1, mark, 1'b1);
      clear_logs();

      // Eight searches a device, then its eight log entries
      for (int d = 0; d < 10; d++) begin
        if (d == mark)
          continue;
        tags.delete();
        for (int r = 0; r < 8; r++) begin
          line_t line = model.alias_line(mark, d, mask[index[d][r]]);
          verdict_t v = model.judge(line);
          int tag;
          if (v.path != PATH_TRIAL || v.device != d || v.info != index[d][r] || v.wrong)
            fail($sformatf("model: device %0d line %0d takes path %0d, device %0d, entry %0d", d, r, v.path,
                           v.device, v.info));
          push_tagged(line, tag);
          tags.push_back(tag);
        end
        drain(8 * (9216 / lanes + 200));
        read_log(REG_CLOG_STATUS, held, overflow, entry);
        if (held != 8 || overflow)
          fail($sformatf("device %0d: %0d corrected-log entries, overflow %b, after eight trial hits", d, held, overflow));
        for (int n = 0; n < held && n < 8; n++)
          check_entry(entry[n], 3, d, tags[n], index[d][n], 1'b1, $sformatf("device %0d line %0d", d, n));
      end
      check_counters("trial mask");
    endtask

    // Resets of many lengths

    bit background = 1'b0;

    task traffic();
      forever begin
        if (background && !core_reset && ready_seen && rd_queue.size() < 3) begin
          case ($urandom_range(0, 5))
            0: push_line(model.single_device_line($urandom_range(0, 9)), $urandom_range(0, 1));
            1: push_line(model.mark_en ? model.marked_line(model.mark_dev, 1'b0) : model.pair_line(), 0);
            2: push_line(model.mark_en ? model.marked_line(model.mark_dev, 1'b1) : model.decoder_line(1'b1), 1);
            default: push_line(model.clean_line(), $urandom_range(0, 2));
          endcase
        end
        @(tick);
      end
    endtask

    // Bookkeeping of a core reset, as core_reset_now but with the pin left to
    // the pulse
    function void core_marked();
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
    endfunction

    task pulse(input bit control, input realtime fall, input real length_ns);
      #(fall - $realtime);
      if (control)
        pins.ctrl_rst_n = 1'b0;
      else
        pins.rst_n = 1'b0;
      -> pin_change;
      #(length_ns);
      if (control)
        pins.ctrl_rst_n = 1'b1;
      else
        pins.rst_n = 1'b1;
      -> pin_change;
    endtask

    // AXI requests of one case, raised by channel
    task raise(input bit write, input bit read);
      if (write) begin
        pins.s_axi_awvalid = 1'b1;
        pins.s_axi_awaddr = REG_IRQ_ENABLE;
        pins.s_axi_wvalid = 1'b1;
        pins.s_axi_wdata = 32'd0;
        pins.s_axi_bready = 1'b1;
        axi_expect_b = 1'b1;
      end
      if (read) begin
        pins.s_axi_arvalid = 1'b1;
        pins.s_axi_araddr = REG_ID;
        pins.s_axi_rready = 1'b1;
        axi_expect_r = 1'b1;
      end
    endtask

    // One rst_n pulse of length_ns, falling offset_ns after a rising edge of
    // clk_ctrl (a negative offset falls before it). Kind 0 raises a write
    // around the fall and a read in the first clk_ctrl cycle after rst_n
    // rises, kind 1 the reverse, kind 2 both around the fall, kind 3 both
    // after. Lead places the requests around the fall in clk cycles from the
    // last falling edge of clk before it. Lines and credits driven while the
    // pin is low must be ignored, a line goes in in the first cycle that
    // rdo_ready is high, with the first credit, and so does a credit pulse in
    // every cycle that rdo_ready is low.
    task core_case(input real offset_ns, input real length_ns, input bit busy, input int kind, input int lead);
      bit write_around = (kind == 0 || kind == 2);
      bit read_around = (kind == 1 || kind == 2);
      bit write_after = (kind == 1 || kind == 3);
      bit read_after = (kind == 0 || kind == 3);
      bit after_raised = 1'b0;
      bit finished = 1'b0;
      int aw_before = 0;
      int w_before = 0;
      int ar_before = 0;
      realtime fall;
      realtime rise;
      longint mark_cycle;
      longint release_cycle = -1;
      bit edge_after_fall = 1'b0;
      int tags [$];

      edge_case = $sformatf("rst_n low %0.3f ns from %0.3f ns after a clk_ctrl edge, %s, requests %0d lead %0d",
                            length_ns, offset_ns, busy ? "in traffic" : "idle", kind, lead);
      reset_released = 1'b0;
      write_taken_at = TAKEN_BEFORE_RESET;
      read_taken_at = TAKEN_BEFORE_RESET;
      aw_taken = 0;
      w_taken = 0;
      ar_taken = 0;
      writes_answered = 0;
      reads_answered = 0;
      quiet_from = -1;
      rise_cycle = -1;
      ready_low_seen = 1'b0;

      if (busy) begin
        credit_budget = 6;
        credit_delay = 12;
        background = 1'b1;
        cycles(40 + $urandom_range(0, 60));
      end

      // Fall time from a rising edge of clk_ctrl seven clk cycles on
      do @(tick); while (pins.clk_ctrl !== 1'b0);
      fall = $realtime + low_ns + 6.0 * period_ns + offset_ns;
      rise = fall + length_ns;
      mark_cycle = cycle + longint'($floor((fall - $realtime) / period_ns));

      while (!finished && cycle < mark_cycle + 4000) begin
        @(tick);
        if (cycle == mark_cycle + lead) begin
          aw_before = aw_taken;
          w_before = w_taken;
          ar_before = ar_taken;
          raise(write_around, read_around);
        end
        if (cycle == mark_cycle) begin
          background = 1'b0;
          core_marked();
          credit_in_reset = 1'b1;
          quiet_from = cycle + ((fall - $realtime < low_ns) ? 1 : 2);
          core_fall = fall;
          core_rise = rise;
          core_first = 1'b0;
          fork
            pulse(1'b0, fall, length_ns);
          join_none

          // Slots captured while the pin is low: a line, or a lone half
          for (int k = 1; $realtime + k * period_ns + low_ns < rise; k++) begin
            if ($realtime + k * period_ns + low_ns <= fall)
              rd_queue.push_back('0);
            else
              tags.push_back(k);
          end
          if (tags.size() >= 2) begin
            rd_queue.push_back({1'b1, 1'b0, 8'd201, kecc_code::to_half(kecc_code::random_codeword())});
            rd_queue.push_back({1'b1, 1'b1, 8'd201, kecc_code::to_half(kecc_code::random_codeword())});
          end else if (tags.size() == 1) begin
            rd_queue.push_back({1'b1, 1'(lead & 1), 8'd202, kecc_code::to_half(kecc_code::random_codeword())});
          end
        end

        // A ready that was high when rst_n fell may complete at the first
        // clk_ctrl edge after the fall, and is then answered SLVERR, so an
        // access must be answered OKAY only when taken after that edge
        if (cycle > mark_cycle && pins.clk_ctrl === 1'b1 && $realtime - high_ns > fall)
          edge_after_fall = 1'b1;
        if (release_cycle >= 0 && edge_after_fall)
          reset_released = 1'b1;

        // First falling edge of clk after the rise
        if (cycle > mark_cycle && release_cycle < 0 && $realtime > rise) begin
          release_cycle = cycle;
          rise_cycle = cycle;
          core_reset = 1'b0;
          credit_in_reset = 1'b0;
          gate_on_ready = 1'b1;
          first_after_ready = -1;
          push_line(model.clean_line());
          push_line(model.single_device_line($urandom_range(0, 9)));
          push_line(model.decoder_line(1'b1));
        end
        if (release_cycle >= 0 && !after_raised && pins.clk_ctrl === 1'b1) begin
          if (write_after) begin
            aw_before = aw_taken;
            w_before = w_taken;
          end
          if (read_after)
            ar_before = ar_taken;
          raise(write_after, read_after);
          after_raised = 1'b1;
        end
        if (cycle > mark_cycle + lead) begin
          if (aw_taken != aw_before)
            pins.s_axi_awvalid = 1'b0;
          if (w_taken != w_before)
            pins.s_axi_wvalid = 1'b0;
          if (ar_taken != ar_before)
            pins.s_axi_arvalid = 1'b0;
        end
        finished = after_raised && ready_seen && lines_open == 0 && rd_queue.size() == 0
                   && !pins.s_axi_awvalid && !pins.s_axi_wvalid && !pins.s_axi_arvalid
                   && writes_answered == aw_taken && writes_answered == w_taken && reads_answered == ar_taken;
      end
      if (!finished)
        fail($sformatf("%s: not finished, %0d/%0d/%0d taken, %0d/%0d answered, %0d lines open",
                       edge_case, aw_taken, w_taken, ar_taken, writes_answered, reads_answered, lines_open));
      if (!ready_low_seen)
        fail($sformatf("%s: rdo_ready never fell", edge_case));
      if (first_after_ready != ready_cycle)
        fail($sformatf("%s: first line after rst_n driven in cycle %0d, rdo_ready rose in %0d", edge_case,
                       first_after_ready, ready_cycle));
      pins.s_axi_awvalid = 1'b0;
      pins.s_axi_wvalid = 1'b0;
      pins.s_axi_arvalid = 1'b0;
      cycles(6);
      pins.s_axi_bready = 1'b0;
      pins.s_axi_rready = 1'b0;
      axi_expect_b = 1'b0;
      axi_expect_r = 1'b0;
      quiet_from = -1;
      rise_cycle = -1;

      // The count restarted at zero and ignored every pulse with rdo_ready low
      axi_busy = 1'b0;
      edge_watch = 1'b0;
      check_counters(edge_case);
      edge_watch = 1'b1;
      edge_seen = 1'b0;
      axi_busy = 1'b1;
    endtask

    // One ctrl_rst_n pulse in traffic, with a read of CONFIG on its way. The
    // read is abandoned without a response, no ready or response shows and
    // irq is low after an edge with the pin low, and the first access after
    // the reset returns its own register. Lines are untouched.
    task control_case(input real offset_ns, input real length_ns, input int lead, input int mark);
      realtime fall;
      realtime rise;
      longint mark_cycle;
      longint release_cycle = -1;
      logic [31:0] data;
      logic [1:0] resp;
      bit accepted = 1'b0;
      bit answered = 1'b0;
      bit edge_after_fall = 1'b0;

      edge_case = $sformatf("ctrl_rst_n low %0.3f ns from %0.3f ns after a clk_ctrl edge, read lead %0d",
                            length_ns, offset_ns, lead);
      note(edge_case);
      background = 1'b1;
      cycles(20 + $urandom_range(0, 30));
      do @(tick); while (pins.clk_ctrl !== 1'b0);
      fall = $realtime + low_ns + 6.0 * period_ns + offset_ns;
      rise = fall + length_ns;
      mark_cycle = cycle + longint'($floor((fall - $realtime) / period_ns));
      while (release_cycle < 0 || !edge_after_fall) begin
        @(tick);
        if (cycle == mark_cycle + lead)
          axi_read_begin(REG_CONFIG);
        if (cycle > mark_cycle + lead && pins.clk_ctrl === 1'b0 && pins.s_axi_arready === 1'b1)
          accepted = 1'b1;
        if (cycle > mark_cycle + lead && accepted && pins.clk_ctrl === 1'b1)
          pins.s_axi_arvalid = 1'b0;

        // A response already up when the pin fell completes at the next edge
        if (cycle > mark_cycle + lead && pins.clk_ctrl === 1'b0 && pins.s_axi_rvalid === 1'b1 && !answered) begin
          answered = 1'b1;
          if (pins.s_axi_rdata !== {23'd0, 1'b1, 4'(mark), 3'd0, 1'b1} || pins.s_axi_rresp !== RESP_OKAY)
            fail($sformatf("%s: read of CONFIG answered %h, response %b", edge_case, pins.s_axi_rdata, pins.s_axi_rresp));
        end
        if (cycle > mark_cycle && pins.clk_ctrl === 1'b1 && $realtime - high_ns > fall && !edge_after_fall) begin
          edge_after_fall = 1'b1;
          pins.s_axi_rready = 1'b0;
          axi_expect_r = 1'b0;
        end
        if (cycle == mark_cycle) begin
          ctrl_reset = 1'b1;
          ctrl_reset_age = 0;
          ctrl_fall = fall;
          ctrl_rise = rise;
          ctrl_first = 1'b0;
          fork
            pulse(1'b1, fall, length_ns);
          join_none
        end
        if (cycle > mark_cycle && $realtime > rise && release_cycle < 0) begin
          release_cycle = cycle;
          ctrl_reset = 1'b0;
        end
      end

      // A read that was taken is abandoned, and a new one starts at the next
      // rising edge of clk_ctrl. One still waiting is served after the reset.
      if (accepted) begin
        ctrl_drive();
        axi_read_begin(REG_IRQ_ENABLE);
        axi_read_finish(2000, data, resp);
        if (data !== 32'h1 || resp !== RESP_OKAY)
          fail($sformatf("%s: first read after the reset, of IRQ_ENABLE: %h, response %b", edge_case, data, resp));
      end else begin
        pins.s_axi_rready = 1'b1;
        axi_expect_r = 1'b1;
        axi_read_finish(2000, data, resp);
        if (data !== {23'd0, 1'b1, 4'(mark), 3'd0, 1'b1} || resp !== RESP_OKAY)
          fail($sformatf("%s: read of CONFIG held over the reset: %h, response %b", edge_case, data, resp));
      end
      reg_expect(REG_CONFIG, 32'h1F1, {23'd0, 1'b1, 4'(mark), 3'd0, 1'b1}, {edge_case, ": configuration kept"});
      cycles(8);
      if (pins.irq !== 1'b1)
        fail($sformatf("%s: irq did not return", edge_case));
    endtask

    task run_reset_lengths();
      real offsets [6];
      real lengths [6];
      int kind = 0;
      int leads [4] = '{-4, -2, -1, 0};
      int mark = 3;
      int count = 0;
      int device;
      int index;
      int tag;
      line_t line;

      // Just after a clk_ctrl edge, mid cycle, just before and after the
      // clk edge between two clk_ctrl edges, mid cycle, just before the next
      offsets = '{0.05, high_ns + 0.05, period_ns - 0.05, period_ns + 0.05, period_ns + high_ns + 0.05, 2.0 * period_ns - 0.05};
      // Inside one clk cycle, one clk cycle, one clk_ctrl cycle, three clk
      // cycles, eight clk_ctrl cycles and 300 clk cycles
      lengths = '{0.3, period_ns, 2.0 * period_ns, 3.0 * period_ns, 16.0 * period_ns, 300.0 * period_ns};

      power_on(1'b0);
      tag_reserved[201] = 1'b1;
      tag_reserved[202] = 1'b1;
      fork
        traffic();
      join_none
      watch_on = 1'b1;
      edge_watch = 1'b1;
      edge_seen = 1'b0;
      axi_busy = 1'b1;
      credit_when_low = 1'b1;
      for (int busy = 0; busy < 2; busy++)
        for (int l = 0; l < 6; l++)
          for (int p = 0; p < 6; p++) begin
            core_case(offsets[p], lengths[l], busy, kind % 4, leads[(kind / 4 + p) % 4]);
            kind++;
            count++;
          end
      edge_watch = 1'b0;
      axi_busy = 1'b0;
      credit_budget = 32;
      credit_delay = 2;
      note($sformatf("%0d core resets, %0d credit pulses with rdo_ready low", count, credits_ignored));

      // A search cut by rst_n: the tables stay in the memories, so the bank
      // works again once firmware sets the configuration
      model.load_patterns("tests/cases/tables.hex");
      load_tables(16);
      set_config(1'b1, mark, 1'b1);
      line = model.trial_line(mark, 1'b1, device, index);
      push_tagged(line, tag);
      wait_status(32'h100, 32'h100, "search before rst_n");
      axi_busy = 1'b1;
      edge_watch = 1'b1;
      edge_seen = 1'b0;
      core_case(offsets[1], lengths[2], 1'b0, 3, 0);
      edge_watch = 1'b0;
      axi_busy = 1'b0;
      reg_expect(REG_CONFIG, 32'h1F1, 32'd0, "configuration after rst_n");
      set_config(1'b1, mark, 1'b1);
      line = model.trial_line(mark, 1'b1, device, index);
      push_tagged(line, tag);
      wait_line(tag, 9216 / lanes + 400);
      check_counters("search after rst_n");

      // ctrl_rst_n alone, in traffic, with a read on its way
      reg_write(REG_IRQ_ENABLE, 32'h1);
      push_line(model.single_device_line(2));
      cycles(20);
      watch_on = 1'b0;
      ctrl_watch = 1'b1;
      for (int l = 0; l < 6; l++)
        for (int p = 0; p < 6; p++)
          control_case(offsets[p], lengths[l], leads[(l + p) % 4], mark);
      ctrl_watch = 1'b0;
      background = 1'b0;
      drain();
      check_counters("after ctrl_rst_n");
    endtask

    task watchdog2();
      #1_500_000.0;
      fail("watchdog: run did not finish");
      $display("BENCH FAIL");
      $finish;
    endtask

    task run2();
      kecc_code::init();
      fork
        watchdog2();
      join_none
      case (test_name)
        "entry_race": run_entry_race();
        "reset_lengths": run_reset_lengths();
        "trial_mask": run_trial_mask();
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
