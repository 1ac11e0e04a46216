// Runs of the 1.25 GHz grade on the main bench

package kecc_grade_pkg;
  import kecc_ref_pkg::*;
  import kecc_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  class kecc_grade_bench extends kecc_bench;

    // Half-bursts captured by the design while the power window is open
    bit window_open = 1'b0;
    longint window_taken = 0;

    // Called by the top at every rising edge of clk with the rd_valid pin
    function void input_edge(logic valid);
      if (window_open && valid === 1'b1)
        window_taken++;
    endfunction

    // Trial-bank lines of the window, oldest first, the cycles in which
    // their searches ended, and the CNT_SEARCH value due at each end
    int bank_tags [$];
    longint search_end [$];
    int search_want [$];

    // The next search must already be under way when a searched line leaves,
    // so CNT_SEARCH then counts the searches ended plus one for any still queued
    function void search_finished();
      int tag = bank_tags.pop_front();
      search_end.push_back(line_done[tag]);
      search_want.push_back(search_end.size() + ((bank_tags.size() > 0) ? 1 : 0));
    endfunction

    task check_searches();
      logic [31:0] started;
      forever begin
        while (search_want.size() == 0)
          @(tick);
        reg_read(REG_CNT_SEARCH, started);
        if (started != 32'(search_want[0]))
          fail($sformatf("CNT_SEARCH reads %0d as a searched line leaves, expected %0d", started, search_want[0]));
        void'(search_want.pop_front());
      end
    endtask

    // Throughput burst, then 38.4 GB/s for the power window
    task run_workload_9600();
      localparam int BURST_LINES = 2048;
      localparam int GROUP_LINES = 12;
      localparam int GROUP_SLOTS = 25;
      localparam int LEAD_GROUPS = 8;
      localparam int WINDOW_GROUPS = 320;
      int mark = 4;
      int search_limit = 9 * 1024 / lanes + 150;
      int device;
      int index;
      int tag;
      int rate;
      int duty;
      int bank_lines = 0;
      longint first_bank_sent = -1;
      longint slots_pushed = 0;
      longint window_slot = longint'(LEAD_GROUPS * GROUP_SLOTS);
      longint window_first = -1;
      longint window_last = -1;
      longint window_cycles;
      int in_window = 0;
      bit window_done = 1'b0;
      line_t line;

      power_on(1'b0);
      model.load_patterns("tests/cases/tables.hex");
      load_tables(1024);
      set_config(1'b1, mark, 1'b1);

      // Back-to-back lines, every one corrected in line under the mark
      wait_queue(0);
      cycles(20);
      beat_first_cycle = -1;
      beats_seen = 0;
      for (int n = 0; n < BURST_LINES; n++) begin
        case (n % 4)
          0: line = model.clean_line();
          1: line = model.single_device_line(model.other_device(mark));
          2: line = model.marked_line(mark, 1'b1);
          default: line = model.marked_line(mark, 1'b0);
        endcase
        wait_queue(8);
        push_line(line);
      end
      drain();
      if (beats_seen != 2 * BURST_LINES)
        fail($sformatf("%0d beats for %0d codewords", beats_seen, 2 * BURST_LINES));
      rate = int'(longint'(2 * BURST_LINES) * 1000 / (beat_last_cycle - beat_first_cycle + 1));
      $display("FIGURE codewords_per_kcycle %0d", rate);
      if (rate < 1000)
        fail($sformatf("%0d codewords per kcycle, less than 1000", rate));

      // The window follows the link, not the feeder. It opens at the falling
      // edge that drives the idle slot of its first group and closes one cycle
      // after its last slot, so the rising edges in between capture exactly
      // WINDOW_GROUPS * 25 slots unless the link ran dry.
      fork
        begin
          while (slots_pushed - longint'(rd_queue.size()) <= window_slot)
            @(tick);
          window_first = cycle;
          window_taken = 0;
          window_open = 1'b1;
          $display("FIGURE workload_start_ns %0d", longint'($realtime));
          while (slots_pushed - longint'(rd_queue.size()) < window_slot + longint'(WINDOW_GROUPS * GROUP_SLOTS))
            @(tick);
          @(tick);
          window_open = 1'b0;
          window_last = cycle;
          $display("FIGURE workload_end_ns %0d", longint'($realtime));
          window_done = 1'b1;
        end
        check_searches();
      join_none

      // 12 lines in every 25 cycles: one idle slot, then 24 half-bursts of
      // random data beside a dead marked device. Two lines for the trial bank
      // are outstanding at all times, so the next search is queued when one
      // ends.
      for (int g = 0; g < LEAD_GROUPS + WINDOW_GROUPS; g++) begin
        for (int k = 0; k < GROUP_LINES; k++) begin
          int gap = (k == 0) ? 1 : 0;
          while (bank_tags.size() > 0 && !line_open[bank_tags[0]]) begin
            search_finished();
            if (bank_tags.size() == 0)
              fail($sformatf("no line queued for the trial bank when search %0d ended", search_end.size() - 1));
          end
          if (bank_tags.size() < 2) begin
            line = model.trial_line(mark, bank_lines % 5 != 4, device, index);
            push_tagged(line, tag, gap);
            bank_tags.push_back(tag);
            if (first_bank_sent < 0)
              first_bank_sent = cycle;
            bank_lines++;
          end else begin
            line = model.marked_line(mark, (g * GROUP_LINES + k) % 9 == 0);
            push_line(line, gap);
          end
          slots_pushed += longint'(gap + 2);
          wait_queue(8);
        end

        if (g == LEAD_GROUPS + WINDOW_GROUPS / 2)
          fork
            begin
              logic [31:0] status;
              reg_read(REG_STATUS, status);
              if (status[6:0] > 7'd4)
                fail($sformatf("%0d buffer entries in use at 38.4 GB/s", status[6:0]));
              if (status[8] !== 1'b1)
                fail("no search active in the middle of the window");
            end
          join_none
      end
      wait (window_done);

      // The searches still queued finish after the window
      while (bank_tags.size() > 0) begin
        wait_line(bank_tags[0], 2 * search_limit);
        search_finished();
      end
      while (search_want.size() > 0)
        @(tick);

      // Input duty from the pins
      window_cycles = window_last - window_first;
      duty = int'(window_taken * 100 / window_cycles);
      $display("FIGURE workload_duty_pct %0d", duty);
      note($sformatf("window of %0d cycles, %0d half-bursts taken", window_cycles, window_taken));
      if (duty < 96)
        fail($sformatf("%0d half-bursts in %0d cycles of the window, a duty of %0d%%", window_taken, window_cycles, duty));

      // Searches back to back across the whole window
      if (first_bank_sent >= window_first)
        fail("the first search starts inside the window");
      if (search_end.size() == 0 || search_end[search_end.size() - 1] < window_last)
        fail("the trial bank is idle at the end of the window");
      for (int n = 0; n < search_end.size(); n++) begin
        if (search_end[n] >= window_first && search_end[n] < window_last)
          in_window++;
        if (n > 0 && search_end[n] - search_end[n - 1] > longint'(search_limit))
          fail($sformatf("search %0d ends %0d cycles after the one before", n, search_end[n] - search_end[n - 1]));
        if (n > 0)
          note($sformatf("search %0d ends in cycle %0d, %0d cycles after the one before", n, search_end[n], search_end[n] - search_end[n - 1]));
      end
      $display("FIGURE workload_searches %0d", in_window);
      if (in_window < int'(window_cycles / longint'(search_limit)))
        fail($sformatf("only %0d searches finished in the window", in_window));

      drain(3 * search_limit);
      check_counters("workload_9600");
    endtask

    // With device 9 marked, a codeword that fits both device 0 alone and the
    // marked device plus symbol 12, since a codeword of weight nine joins the
    // two fits (interface, "What is corrected"). The same received word is
    // sent twice: once as the marked device plus one symbol in error on the
    // zero codeword, and once as the whole device 0 in error on the
    // weight-nine codeword. Neither may leave corrected; with tables_valid
    // low both are poisoned, pending, and the corrected log stays empty.
    task run_both_fit();
      word_t zero;
      word_t nine;
      word_t got;
      line_t line;
      verdict_t v;
      int tag;
      int held;
      bit overflow;
      logic [31:0] entries [$];
      power_on(1'b0);
      cycles(10);
      set_config(1'b1, 9, 1'b0);
      zero = '0;
      nine = '0;
      nine[0] = 8'h20;
      nine[1] = 8'h49;
      nine[2] = 8'h63;
      nine[3] = 8'h03;
      nine[12] = 8'h01;
      nine[36] = 8'h94;
      nine[37] = 8'h99;
      nine[38] = 8'h3C;
      nine[39] = 8'h39;
      if (kecc_code::syndromes(nine) != '0)
        fail("bench: the word of weight nine is not a codeword");
      got = nine;
      for (int q = 0; q < 4; q++)
        got[q] = 8'h00;
      for (int n = 0; n < 2; n++) begin
        line.sent0 = (n == 0) ? zero : nine;
        line.got0 = got;
        line.sent1 = zero;
        line.got1 = zero;
        v = model.judge(line);
        if (v.status != ST_POISON || v.path != PATH_PENDING)
          fail($sformatf("model: the word that fits both gives status %0d, path %0d", v.status, v.path));
        push_tagged(line, tag);
        wait_line(tag, 200);
        if (line_got_status[tag] != ST_POISON)
          fail($sformatf("tag %0d (%s): a word that fits both one device and the marked device plus one symbol left with status %0d",
                         tag, (n == 0) ? "marked device plus one" : "whole device 0", line_got_status[tag]));
      end
      read_log(REG_CLOG_STATUS, held, overflow, entries);
      if (held != 0)
        fail($sformatf("%0d corrected-log entries after the words that fit both", held));
      drain();
      check_counters("both_fit");
    endtask

    // Every table staging register reads 0 after rst_n, at power-on and after
    // a core reset alone with all of them staged, and the first commit after
    // the reset goes into entry 0 (interface, "Registers" and "Trial tables")
    task expect_staging(input logic [31:0] index, input logic [127:0] contrib, input logic [31:0] position,
                        input string what);
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, index, what);
      for (int n = 0; n < 4; n++)
        reg_expect(REG_TBL_CONTRIB0 + 16'(4*n), 32'hFFFF_FFFF, contrib[32*n +: 32], what);
      reg_expect(REG_TBL_POS, 32'hFFFF_FFFF, position, what);
    endtask

    task run_staging_reset(input logic [31:0] index_mask);
      logic [127:0] contrib = 128'hA5A5_0004_A5A5_0003_A5A5_0002_A5A5_0001;
      logic [31:0] position = 32'h001A_5A5A;

      power_on(1'b0);
      expect_staging(32'd0, '0, 32'd0, "staging after power-on");

      // Every field staged, the position word through a commit that steps
      // the index to its top value
      reg_write(REG_TBL_INDEX, index_mask - 32'd1);
      write_entry(contrib, position);
      expect_staging(index_mask, contrib, position, "staging before rst_n");

      // Core reset alone
      core_reset_now();
      cycles(8);
      pins.rst_n = 1'b1;
      core_reset = 1'b0;
      while (!ready_seen)
        @(tick);
      expect_staging(32'd0, '0, 32'd0, "staging after rst_n");

      reg_write(REG_TBL_POS, 32'd0);
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd1, "TBL_INDEX after the first commit after rst_n");
      check_counters("staging_reset");
    endtask

    task run3();
      if (test_name != "workload_9600" && test_name != "both_fit" && test_name != "staging_reset") begin
        run();
        return;
      end
      kecc_code::init();
      fork
        watchdog();
      join_none
      if (test_name == "both_fit")
        run_both_fit();
      else if (test_name == "staging_reset")
        run_staging_reset(32'h3FF);
      else
        run_workload_9600();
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
