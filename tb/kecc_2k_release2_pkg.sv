// Release 2.0 runs of the 2K-pattern derivative, on the block's release 2.0 bench

package kecc_2k_release2_pkg;
  import kecc_ref_pkg::*;
  import kecc_bench_pkg::*;
  import kecc_bench_2k_pkg::*;
  import kecc_release2_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  class kecc_2k_release2_bench extends kecc_release2_bench;

    kecc_model_2k model_2k;

    // The block's runs scale their waits by 9216 / lanes, a walk over 1,024
    // entries. The derivative walks 2,048 entries in the same time with twice
    // the lanes, so those runs get half of +lanes.
    function new();
      super.new();
      lanes = lanes * 1024 / ENTRIES;
      model_2k = new();
      model = model_2k;
    endfunction

    // The shared top calls step() alone. The block's step() is not virtual,
    // so this one, reached through the top's handle, adds the output watch
    // that the block's release 2.0 top calls after it.
    function void step();
      super.step();
      watch();
    endfunction

    // The block's entry race loads entries 0 to 1023 and nothing else. The
    // SRAMs power up unknown, so the high halves get zeros first, which the
    // core resets that follow leave in place. The reset at the end also
    // clears the controller's credit count, which power_on leaves alone.
    task zero_high_halves();
      power_on(1'b0);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_2K, "ID");
      write_zeros(this, model_2k, 1024);
      core_reset_now();
      cycles(4);
    endtask

    task run_entry_race_2k();
      zero_high_halves();
      run_entry_race();
    endtask

    // Entry k of the run sits in pair k mod 4, half (k / 4) mod 2 and row
    // 37k mod 256, so the 72 entries cover every pair, both halves and rows
    // over the whole depth, and the logged index uses all 11 bits
    function int entry_place(int k);
      return 1024 * ((k / 4) % 2) + 4 * ((37 * k) % 256) + k % 4;
    endfunction

    // The block's trial-mask run over 2,048 entries: eight lines a device,
    // each hitting an entry of its own whose position fields name its three
    // bits in the order that placed_bits gives
    task run_trial_mask_2k();
      int mark = 5;
      int index [10][8];
      int loaded = 0;
      int tags [$];
      int held;
      bit overflow;
      logic [31:0] entry [$];

      power_on(1'b0);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_2K, "ID");

      // One entry a line, zeros elsewhere
      model_2k.clear_entries();
      for (int d = 0; d < 10; d++) begin
        if (d != mark) begin
          for (int r = 0; r < 8; r++) begin
            int place = entry_place(loaded);
            logic [31:0] position;
            logic [63:0] mask = placed_bits(d, r, position);
            index[d][r] = place;
            model_2k.place_entry(place, mask, position);
            loaded++;
          end
        end
      end
      load_entries(this, model_2k);
      set_config(1'b1, mark, 1'b1);
      clear_logs();

      // Eight searches a device, then its eight log entries
      for (int d = 0; d < 10; d++) begin
        if (d == mark)
          continue;
        tags.delete();
        for (int r = 0; r < 8; r++) begin
          line_t line = model.alias_line(mark, d, model_2k.entry_mask[index[d][r]]);
          verdict_t v = model_2k.judge_2k(line);
          int tag;
          if (v.path != PATH_TRIAL || v.device != d || v.info != index[d][r] || v.wrong)
            fail($sformatf("model: device %0d line %0d takes path %0d, device %0d, entry %0d", d, r, v.path,
                           v.device, v.info));
          push_tagged(line, tag);
          line_expect[tag] = v;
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

    task run_2k_release2();
      kecc_code::init();
      fork
        watchdog2();
      join_none
      case (test_name)
        "entry_race": run_entry_race_2k();
        "trial_mask": run_trial_mask_2k();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      close_run(this);
    endtask

  endclass

endpackage
