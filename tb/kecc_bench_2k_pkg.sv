// Testbench of the 2K-pattern derivative on the block's bench

package kecc_bench_2k_pkg;
  import kecc_ref_pkg::*;
  import kecc_bench_pkg::*;
  import kecc_grade_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 2048;
  localparam logic [31:0] ID_2K = 32'h4B45_0200;
  localparam logic [31:0] IDCODE_2K = 32'h04B4_6001;

  // Search limit (9 x 2048 / LANES + 150, and never above the block's), the
  // commit's lead before a searched line's last beat, and the largest hit
  // count that the uncorrectable log gives
  localparam int SEARCH_LIMIT = 4758;
  localparam int COMMIT_LEAD = 9;
  localparam int HIT_COUNT_MAX = 1023;

  // The model over 2,048 entries. The block's judge and line makers are kept
  // for the block's runs, whose entries above 1023 hold zeros.
  class kecc_model_2k extends kecc_model;

    logic [63:0] entry_mask [ENTRIES];
    logic [127:0] entry_contrib [ENTRIES];
    logic [31:0] entry_position [ENTRIES];
    logic [63:0] file_mask [ENTRIES];
    int entry_hits [logic [63:0]];
    int entry_first [logic [63:0]];
    bit entries_dirty = 1'b1;
    int entries_mark = -1;

    function new();
      super.new();
      clear_entries();
      for (int k = 0; k < 1024; k++) begin
        table_mask[k] = '0;
        table_contrib[k] = '0;
      end
    endfunction

    function void clear_entries();
      for (int k = 0; k < ENTRIES; k++)
        set_entry(k, '0);
    endfunction

    function void set_entry(int index, logic [63:0] mask);
      place_entry(index, mask, position_word(mask));
    endfunction

    // An entry whose position fields name its bits in an order of the caller's
    function void place_entry(int index, logic [63:0] mask, logic [31:0] position);
      entry_mask[index] = mask;
      entry_contrib[index] = contribution(mask);
      entry_position[index] = position;
      entries_dirty = 1'b1;
    endfunction

    function logic [31:0] position_word(logic [63:0] mask);
      logic [31:0] word = '0;
      int field = 0;
      for (int p = 0; p < 64; p++)
        if (mask[p]) begin
          word[7*field +: 7] = {1'b1, 6'(p)};
          field++;
        end
      return word;
    endfunction

    // The reference model's 2,048-entry table; each line is {index,
    // contribution, position word}
    function void load_file(string file);
      logic [171:0] entry [0:ENTRIES-1];
      $readmemh(file, entry);
      for (int k = 0; k < ENTRIES; k++) begin
        logic [63:0] mask = '0;
        for (int f = 0; f < 3; f++)
          if (entry[k][7*f + 6])
            mask[entry[k][7*f +: 6]] = 1'b1;
        file_mask[k] = mask;
        if (int'(entry[k][171:160]) != k || contribution(mask) != entry[k][159:32] || position_word(mask) != entry[k][31:0])
          $error("table file entry %0d disagrees with the code: %h", k, entry[k]);
      end
    endfunction

    function void build_entry_hits();
      entry_hits.delete();
      entry_first.delete();
      for (int d = 0; d < 10; d++) begin
        if (d != mark_dev) begin
          for (int k = 0; k < ENTRIES; k++) begin
            logic [63:0] key = (entry_contrib[k] == '0) ? 64'd0 : pattern_key(entry_contrib[k], d, mark_dev);
            if (entry_hits.exists(key)) begin
              entry_hits[key]++;
            end else begin
              entry_hits[key] = 1;
              entry_first[key] = d * ENTRIES + k;
            end
          end
        end
      end
      entries_dirty = 1'b0;
      entries_mark = mark_dev;
    endfunction

    // The block's judge with the tables taken as not valid, so that a line
    // for the bank comes back as such, and the search over 2,048 entries
    function verdict_t judge_2k(line_t line);
      verdict_t v;
      bit valid = tables_valid;
      logic [63:0] key;
      int hits;
      tables_valid = 1'b0;
      v = judge(line);
      tables_valid = valid;
      if (v.path != PATH_PENDING || !valid)
        return v;

      key = trial_key({syndromes(line.got1), syndromes(line.got0)}, mark_dev);
      if (entries_dirty || entries_mark != mark_dev)
        build_entry_hits();
      hits = entry_hits.exists(key) ? entry_hits[key] : 0;
      v.device = 15;
      v.info = 0;
      v.beat0 = to_beat(line.got0);
      v.beat1 = to_beat(line.got1);
      if (hits == 1) begin
        int index = entry_first[key] % ENTRIES;
        word_t fixed0 = line.got0;
        word_t fixed1 = line.got1;
        bit ok0;
        bit ok1;
        v.device = entry_first[key] / ENTRIES;
        flip_device_bits(fixed0, fixed1, v.device, entry_mask[index]);
        erase_device(fixed0, mark_dev, ok0);
        erase_device(fixed1, mark_dev, ok1);
        if (!ok0 || !ok1)
          $error("model: trial hit that does not fit the marked device");
        v.status = ST_TRIAL;
        v.path = PATH_TRIAL;
        v.source = 3;
        v.info = index;
        v.beat0 = to_beat(fixed0);
        v.beat1 = to_beat(fixed1);
      end else begin
        v.status = ST_POISON;
        v.path = (hits == 0) ? PATH_TRIAL_MISS : PATH_TRIAL_MULTI;
        v.source = (hits == 0) ? 5 : 6;
        v.info = (hits > HIT_COUNT_MAX) ? HIT_COUNT_MAX : hits;
      end
      v.wrong = (v.status != ST_POISON) && (v.beat0 != to_beat(line.sent0) || v.beat1 != to_beat(line.sent1));
      return v;
    endfunction

    // A hit line on a random entry that needs the bank, or a miss
    function line_t trial_line_2k(int mark, bit hit, output int device, output int index);
      line_t line;
      verdict_t v;
      int tries = 0;
      do begin
        device = other_device(mark);
        index = $urandom_range(0, ENTRIES - 1);
        line = alias_line(mark, device, hit ? entry_mask[index] : random_triple());
        v = judge_2k(line);
        tries++;
      end while ((v.path != (hit ? PATH_TRIAL : PATH_TRIAL_MISS) || v.wrong) && tries < 100000);
      if (tries >= 100000)
        $error("model: no trial line found for mark %0d", mark);
      return line;
    endfunction

  endclass

  // Shared by both bench classes of the derivative

  // A run's last lines, which sign-off reads
  task automatic close_run(kecc_bench bench);
    bench.cycles(20);
    $display("FIGURE cycles %0d", bench.cycle);
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic write_staged(kecc_bench bench, logic [127:0] contrib);
    for (int n = 0; n < 4; n++)
      bench.reg_write(REG_TBL_CONTRIB0 + 16'(4*n), contrib[32*n +: 32]);
  endtask

  // Every entry from the model, each pattern in six writes and each zero in
  // one, as the staged words that stay equal are not written again
  task automatic load_entries(kecc_bench bench, kecc_model_2k model);
    logic [127:0] staged = '0;
    bench.reg_write(REG_TBL_INDEX, 32'd0);
    write_staged(bench, '0);
    for (int k = 0; k < ENTRIES; k++) begin
      for (int n = 0; n < 4; n++)
        if (model.entry_contrib[k][32*n +: 32] != staged[32*n +: 32])
          bench.reg_write(REG_TBL_CONTRIB0 + 16'(4*n), model.entry_contrib[k][32*n +: 32]);
      staged = model.entry_contrib[k];
      bench.reg_write(REG_TBL_POS, model.entry_position[k]);
    end
    bench.reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd0, "index after 2,048 commits");
  endtask

  // Zeros from entry `first` to 2047. The block's runs load entries 0 to
  // 1023 at most.
  task automatic write_zeros(kecc_bench bench, kecc_model_2k model, int first);
    bench.reg_write(REG_TBL_INDEX, 32'(first));
    write_staged(bench, '0);
    for (int k = first; k < ENTRIES; k++) begin
      bench.reg_write(REG_TBL_POS, 32'd0);
      model.set_entry(k, '0);
    end
    bench.reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd0, "index after entry 2047");
  endtask

  class kecc_bench_2k extends kecc_grade_bench;

    kecc_model_2k model_2k;

    // The block's runs scale their waits and limits by 9216 / lanes, its walk
    // over 1,024 entries. The derivative walks 2,048, so they get half its
    // lanes, and the derivative's own tests use trial_lanes.
    int trial_lanes;

    function new();
      super.new();
      trial_lanes = lanes;
      lanes = lanes * 1024 / ENTRIES;
      model_2k = new();
      model = model_2k;
    endfunction

    // Queues a line with the verdict over 2,048 entries
    task push_2k(input line_t line, output int tag, input int gap = 0, input bit may_poison = 1'b0);
      push_tagged(line, tag, gap, may_poison);
      line_expect[tag] = model_2k.judge_2k(line);
    endtask

    // The SRAMs power up unknown, and firmware loads every entry before it
    // sets tables_valid, so the block's runs that set it start on zeros from
    // `first` on. The core reset that follows keeps the memories.
    task zero_tables(input int first);
      power_on(1'b0);
      write_zeros(this, model_2k, first);
      core_reset_now();
      cycles(4);
    endtask

    // The block's handshake checks around rst_n, with the derivative's ID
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
        else if (!((r_resp === RESP_OKAY && r_data === ID_2K) || (r_resp === RESP_SLVERR && r_data === 32'd0)))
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

    task read_idcode_2k(output logic [31:0] idcode);
      logic [63:0] value;
      tap_dr(64'd0, 32, value);
      idcode = value[31:0];
      if (idcode !== IDCODE_2K)
        fail($sformatf("IDCODE reads %h", idcode));
    endtask

    task run_smoke_2k();
      power_on(1'b0);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_2K, "ID");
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

    // Corrected-log entries of trial hits, matched by tag
    task check_hits(input int tags [$], input int devices [$], input int entries [$], input string what);
      int held;
      bit overflow;
      bit found;
      logic [31:0] entry [$];
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (held != tags.size() || overflow)
        fail($sformatf("%s: corrected log holds %0d, overflow %b, after %0d hits", what, held, overflow, tags.size()));
      foreach (tags[n]) begin
        found = 1'b0;
        foreach (entry[k])
          if (int'(entry[k][23:16]) == tags[n]) begin
            check_entry(entry[k], 3, devices[n], tags[n], entries[n], 1'b1, $sformatf("%s, entry %0d", what, entries[n]));
            found = 1'b1;
          end
        if (!found)
          fail($sformatf("%s: no corrected-log entry for tag %0d, a hit in entry %0d", what, tags[n], entries[n]));
      end
    endtask

    // Trial bank over 2,048 entries (design review N1, N2)
    task run_search_2k();
      int mark = 5;
      int rows [4] = '{0, 85, 170, 255};
      int tags [$];
      int devices [$];
      int entries [$];
      int tag;
      int hit_tag;
      int multi_tag;
      int device;
      int index;
      int other;
      int held;
      int worst = 0;
      bit overflow;
      bit done;
      longint answered;
      logic [31:0] entry [$];
      logic [1:0] resp;
      line_t line;
      verdict_t v;

      power_on(1'b0);
      $display("FIGURE trial_lanes %0d", trial_lanes);

      // The model's table, with one bank pattern of the block's part moved
      // into the high half of a row in each pair
      model_2k.load_file("tests/cases/tables_2k.hex");
      for (int k = 0; k < ENTRIES; k++)
        model_2k.set_entry(k, model_2k.file_mask[k]);
      for (int m = 0; m < 4; m++) begin
        int high = 1024 + 4 * rows[m] + m;
        int source = 700 + m;
        if (!model.needs_bank(model_2k.file_mask[source]))
          fail($sformatf("model: entry %0d holds a pattern that the bank never sees", source));
        model_2k.set_entry(high, model_2k.file_mask[source]);
        model_2k.set_entry(source, '0);
      end
      load_entries(this, model_2k);
      set_config(1'b1, mark, 1'b1);
      clear_logs();

      // One hit and one miss, each alone
      line = model_2k.trial_line_2k(mark, 1'b1, device, index);
      v = model_2k.judge_2k(line);
      push_2k(line, hit_tag);
      wait_line(hit_tag, 2 * SEARCH_LIMIT);
      worst = latency(hit_tag);
      note($sformatf("hit line took %0d cycles", latency(hit_tag)));
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d corrected-log entries after one trial hit", held));
      else
        check_entry(entry[0], 3, v.device, hit_tag, v.info, 1'b1, "trial hit");
      line = model_2k.trial_line_2k(mark, 1'b0, device, index);
      push_2k(line, tag);
      wait_line(tag, 2 * SEARCH_LIMIT);
      note($sformatf("miss line took %0d cycles", latency(tag)));
      if (latency(tag) > worst)
        worst = latency(tag);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after one trial miss", held));
      else
        check_entry(entry[0], 5, -1, tag, 0, 1'b0, "trial miss");
      $display("FIGURE search_cycles %0d", worst);
      if (worst > 18432 / trial_lanes + 150 || worst > SEARCH_LIMIT)
        fail($sformatf("search took %0d cycles at %0d lanes, more than %0d or %0d", worst, trial_lanes, 18432 / trial_lanes + 150, SEARCH_LIMIT));

      // A hit in the high half of a row in every pair, logged with all 11
      // bits of its entry (design review N2)
      for (int m = 0; m < 4; m++) begin
        int high = 1024 + 4 * rows[m] + m;
        device = model.other_device(mark);
        line = model.alias_line(mark, device, model_2k.entry_mask[high]);
        v = model_2k.judge_2k(line);
        if (v.path != PATH_TRIAL || v.info != high || v.wrong)
          fail($sformatf("model: the pattern in entry %0d gives path %0d, entry %0d", high, v.path, v.info));
        push_2k(line, tag);
        tags.push_back(tag);
        devices.push_back(device);
        entries.push_back(high);
      end
      foreach (tags[n])
        wait_line(tags[n], (n + 2) * SEARCH_LIMIT);
      check_hits(tags, devices, entries, "hit in a high half");

      // A table write waits for the running search, and the next search sees
      // it. The write puts a copy of the running line's pattern into the
      // other half of the row that the line hits, so the commit merges into
      // the row whose position word the bank reads back for that hit.
      line = model_2k.trial_line_2k(mark, 1'b1, device, index);
      v = model_2k.judge_2k(line);
      push_2k(line, hit_tag);
      wait_status(32'h100, 32'h100, "search before the table write");
      other = (v.info + 1024) % ENTRIES;
      model_2k.set_entry(other, model_2k.entry_mask[v.info]);
      line = model.alias_line(mark, model.other_device(mark), model_2k.entry_mask[v.info]);
      push_2k(line, multi_tag);
      if (line_expect[multi_tag].path != PATH_TRIAL_MULTI || line_expect[multi_tag].info != 2)
        fail($sformatf("model: a copy in entry %0d gives path %0d", other, line_expect[multi_tag].path));
      reg_write(REG_TBL_INDEX, 32'(other));
      write_staged(this, model_2k.entry_contrib[other]);
      axi_write_begin(REG_TBL_POS, model_2k.position_word(model_2k.entry_mask[other]));
      axi_write_handshake(50, done);
      axi_write_response(2 * SEARCH_LIMIT, resp);
      answered = cycle;
      axi_busy = 1'b0;
      if (!done || !axi_answered || resp !== RESP_OKAY)
        fail($sformatf("table write during a search answered %b", resp));
      wait_line(hit_tag, 2 * SEARCH_LIMIT);
      if (answered <= line_done[hit_tag] - longint'(COMMIT_LEAD))
        fail($sformatf("table write answered %0d cycles before the searched line's last beat, which follows the commit by %0d",
                       line_done[hit_tag] - answered, COMMIT_LEAD));
      wait_line(multi_tag, 2 * SEARCH_LIMIT);
      check_hits({hit_tag}, {v.device}, {v.info}, "hit while a table write waits");
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after two hits", held));
      else
        check_entry(entry[0], 6, -1, multi_tag, 2, 1'b1, "copy written during a search");

      // Lines for the bank back to back, on patterns of both halves and on
      // random triples
      for (int n = 0; n < 8; n++) begin
        device = model.other_device(mark);
        if (n % 3 == 2) begin
          line = model.alias_line(mark, device, model.random_triple());
        end else begin
          do
            index = (n % 3 == 0) ? 1024 + 4 * rows[n % 4] + n % 4 : $urandom_range(0, 709);
          while (!model.needs_bank(model_2k.entry_mask[index]));
          line = model.alias_line(mark, device, model_2k.entry_mask[index]);
        end
        v = model_2k.judge_2k(line);
        if (v.wrong)
          fail("model: an alias pattern is corrected to wrong data");
        push_2k(line, tag);
      end
      drain(10 * SEARCH_LIMIT);
      check_counters("search");
    endtask

    // rst_n `lead` cycles before the searched line's last beat, with a table
    // write into `index` waiting for the search, then a probe of that entry.
    // The write must be answered SLVERR, and it has landed when the probe hits.
    task lead_round(input int mark, input int lead, input int search_cycles, input line_t search_line,
                    input int index, input logic [63:0] mask, output bit landed);
      int tag;
      int held;
      bit overflow;
      bit done;
      logic [31:0] entry [$];
      logic [1:0] resp;
      line_t line;
      verdict_t v;

      push_2k(search_line, tag);
      wait_status(32'h100, 32'h100, "search before rst_n");
      reg_write(REG_TBL_INDEX, 32'(index));
      write_staged(this, kecc_code::contribution(mask));
      axi_write_begin(REG_TBL_POS, model_2k.position_word(mask));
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

      model_2k.set_entry(index, mask);
      line = model.alias_line(mark, model.other_device(mark), mask);
      v = model_2k.judge_2k(line);
      if (v.path != PATH_TRIAL || v.info != index)
        fail($sformatf("model: the probe of entry %0d gives path %0d, entry %0d", index, v.path, v.info));
      push_2k(line, tag, 0, 1'b1);
      wait_line(tag, 2 * SEARCH_LIMIT);
      landed = (line_got_status[tag] == ST_TRIAL);
      read_log(REG_CLOG_STATUS, held, overflow, entry);
      if (landed) begin
        if (held != 1)
          fail($sformatf("%0d corrected-log entries after the probe of entry %0d", held, index));
        else
          check_entry(entry[0], 3, v.device, tag, index, 1'b1, "probe of the table write");
      end else begin
        model_2k.set_entry(index, '0);
        path_done[PATH_PENDING]--;
        path_done[PATH_TRIAL_MISS]++;
      end
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != int'(!landed) || (!landed && int'(entry[0][30:28]) != 5))
        fail($sformatf("probe of entry %0d: %0d uncorrectable-log entries, status %0d", index, held, line_got_status[tag]));
      note($sformatf("rst_n %0d cycles before the searched line's last beat: table write %s", lead, landed ? "landed" : "dropped"));
    endtask

    // Tables of 2,048 entries: a zero table, commits into one half of a row,
    // and the commit's lead before the searched line's last beat
    task run_tables_2k();
      int mark = 2;
      int rows [2] = '{37, 222};
      int order [4];
      int tags [$];
      int devices [$];
      int entries [$];
      int tag;
      int device;
      int held;
      int lead;
      int search_cycles;
      int probe;
      bit overflow;
      bit done;
      bit landed;
      logic [31:0] entry [$];
      logic [1:0] resp;
      line_t search_line;
      line_t line;
      verdict_t v;

      note("tables of 2,048 entries");
      model_2k.load_file("tests/cases/tables_2k.hex");
      for (int k = 0; k < 1024; k++) begin
        model.table_mask[k] = '0;
        model.table_contrib[k] = '0;
      end
      model.hits_dirty = 1'b1;

      // One pattern in all 2,048 entries: 2,048 hits on one device, logged as
      // 1,023
      reg_write(REG_TBL_INDEX, 32'd0);
      write_staged(this, kecc_code::contribution(model_2k.file_mask[5]));
      for (int k = 0; k < ENTRIES; k++) begin
        reg_write(REG_TBL_POS, model_2k.position_word(model_2k.file_mask[5]));
        model_2k.set_entry(k, model_2k.file_mask[5]);
      end
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd0, "index after 2,048 commits");
      set_config(1'b1, mark, 1'b1);
      clear_logs();
      line = model.alias_line(mark, model.other_device(mark), model_2k.file_mask[5]);
      v = model_2k.judge_2k(line);
      if (v.path != PATH_TRIAL_MULTI || v.info != HIT_COUNT_MAX)
        fail($sformatf("model: one pattern in every entry gives path %0d with %0d hits", v.path, v.info));
      push_2k(line, tag);
      wait_line(tag, 2 * SEARCH_LIMIT);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 1)
        fail($sformatf("%0d uncorrectable-log entries after 2,048 hits", held));
      else
        check_entry(entry[0], 6, -1, tag, HIT_COUNT_MAX, 1'b1, "2,048 hits");
      read_log(REG_CLOG_STATUS, held, overflow, entry);

      // A table of zeros never hits, whatever the line
      model_2k.clear_entries();
      load_entries(this, model_2k);
      set_config(1'b1, mark, 1'b1);
      clear_logs();
      for (int n = 0; n < 3; n++) begin
        logic [63:0] mask = model_2k.file_mask[$urandom_range(0, 709)];
        if (n == 2)
          do
            mask = model.random_triple();
          while (!model.needs_bank(mask));
        device = model.other_device(mark);
        line = model.alias_line(mark, device, mask);
        v = model_2k.judge_2k(line);
        if (v.path != PATH_TRIAL_MISS)
          fail($sformatf("model: a line for the bank gives path %0d on a zero table", v.path));
        push_2k(line, tag);
      end
      drain(4 * SEARCH_LIMIT);
      read_log(REG_ULOG_STATUS, held, overflow, entry);
      if (held != 3)
        fail($sformatf("%0d uncorrectable-log entries after three searches of a zero table", held));
      foreach (entry[n])
        if (int'(entry[n][30:28]) != 5)
          fail($sformatf("zero table: uncorrectable-log entry %h, expected no hit", entry[n]));

      // One half of a row written, then the other: pair 1 low half first,
      // pair 3 high half first. Every commit must keep the other half.
      order = '{4 * rows[0] + 1, 1024 + 4 * rows[0] + 1, 1024 + 4 * rows[1] + 3, 4 * rows[1] + 3};
      foreach (order[n]) begin
        logic [63:0] mask = model_2k.file_mask[100 * n + 7];
        model_2k.set_entry(order[n], mask);
        reg_write(REG_TBL_INDEX, 32'(order[n]));
        write_entry(kecc_code::contribution(mask), model_2k.position_word(mask));
        reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'((order[n] + 1) % ENTRIES), "index after a commit");
      end
      foreach (order[n]) begin
        device = model.other_device(mark);
        line = model.alias_line(mark, device, model_2k.entry_mask[order[n]]);
        v = model_2k.judge_2k(line);
        if (v.path != PATH_TRIAL || v.info != order[n])
          fail($sformatf("model: the pattern of entry %0d gives path %0d, entry %0d", order[n], v.path, v.info));
        push_2k(line, tag);
        tags.push_back(tag);
        devices.push_back(device);
        entries.push_back(order[n]);
      end
      foreach (tags[n])
        wait_line(tags[n], (n + 2) * SEARCH_LIMIT);
      check_hits(tags, devices, entries, "both halves of a row");

      // The searched line's latency with a table write waiting, then rst_n
      // at the lead and one cycle earlier, stepping until the write's landing
      // is found on both sides
      search_line = model.alias_line(mark, model.other_device(mark), model_2k.entry_mask[order[0]]);
      push_2k(search_line, tag);
      wait_status(32'h100, 32'h100, "search before the timed table write");
      reg_write(REG_TBL_INDEX, 32'd1900);
      write_staged(this, '0);
      axi_write_begin(REG_TBL_POS, 32'd0);
      axi_write_handshake(50, done);
      axi_write_response(2 * SEARCH_LIMIT, resp);
      axi_busy = 1'b0;
      if (!done || !axi_answered || resp !== RESP_OKAY)
        fail($sformatf("table write during a search answered %b", resp));
      wait_line(tag, 2 * SEARCH_LIMIT);
      search_cycles = latency(tag);

      probe = 0;
      lead = COMMIT_LEAD;
      lead_round(mark, lead, search_cycles, search_line, 1901 + probe, model_2k.file_mask[300 + probe], landed);
      probe++;
      if (landed) begin
        do begin
          lead_round(mark, lead + 1, search_cycles, search_line, 1901 + probe, model_2k.file_mask[300 + probe], landed);
          probe++;
          if (landed)
            lead++;
        end while (landed && probe < 6);
      end else begin
        do begin
          lead--;
          lead_round(mark, lead, search_cycles, search_line, 1901 + probe, model_2k.file_mask[300 + probe], landed);
          probe++;
        end while (!landed && probe < 6);
      end
      if (probe >= 6)
        fail("no landing of the table write found within 5 cycles of the lead");
      $display("FIGURE commit_lead_cycles %0d", lead);
      if (lead != COMMIT_LEAD)
        fail($sformatf("table write lands %0d cycles before the searched line's last beat, not %0d", lead, COMMIT_LEAD));
      drain();
      check_counters("tables of 2,048 entries");
    endtask

    // A read of ID held until the slave takes it, for a reset to overtake
    task id_read_accepted();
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
    endtask

    // The block's run of each reset alone, with the derivative's ID and IDCODE
    task run_resets_2k();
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
      read_idcode_2k(idcode);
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
          if (data !== ID_2K || resp !== RESP_OKAY)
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
            id_read_accepted();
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
          read_idcode_2k(idcode_after);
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
        id_read_accepted();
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
        else if (!((resp === RESP_OKAY && data === ID_2K) || (resp === RESP_SLVERR && data === 32'd0)))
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
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_2K, "ID after scan mode");
      for (int n = 0; n < 6; n++)
        push_line((n % 2 == 0) ? model.clean_line() : model.single_device_line(n));
      push_line(model.decoder_line(1'b1));
      drain();
      check_counters("after scan mode");
      reset_axi_phases();
    endtask

    // The end of an MBIST that must pass
    task mbist_finish(input string which);
      logic [15:0] result;
      mbist_wait_done(result);
      if (result[4] !== 1'b1 || result[15:5] !== 11'd0)
        fail($sformatf("%s MBIST fails, status %h", which, result));
      mbist_stop();
      wait_status(32'h200, 32'h0, {which, " MBIST end"});
      drain();
    endtask

    // The block's MBIST run with the derivative's IDCODE. The reload after
    // the last MBIST also writes the high halves, which the march has left
    // at its own background.
    task run_mbist_2k();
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
      read_idcode_2k(idcode);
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
      if (paused_idcode !== IDCODE_2K)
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
      mbist_finish("second");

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
      mbist_finish("third");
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
      write_zeros(this, model_2k, 1024);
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

    // The block's run of registers, logs, counters, irq and injection with the
    // derivative's ID and an 11-bit TBL_INDEX that wraps at 2,048
    task run_regs_2k();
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
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_2K, "ID");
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
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd517, "TBL_INDEX");
      for (int n = 0; n < 4; n++) begin
        reg_write(REG_TBL_CONTRIB0 + 16'(4*n), 32'hC0DE_0000 + 32'(n));
        reg_expect(REG_TBL_CONTRIB0 + 16'(4*n), 32'hFFFF_FFFF, 32'hC0DE_0000 + 32'(n), "TBL_CONTRIB");
      end
      reg_write(REG_TBL_POS, 32'h0);
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd518, "TBL_INDEX after a commit");
      reg_write(REG_TBL_INDEX, 32'hFFFF_FFFF);
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'h7FF, "TBL_INDEX written with all ones");
      reg_write(REG_TBL_INDEX, 32'd1023);
      reg_write(REG_TBL_POS, 32'h0);
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd1024, "TBL_INDEX after a commit into entry 1023");
      reg_write(REG_TBL_INDEX, 32'd2047);
      reg_write(REG_TBL_POS, 32'h0);
      reg_expect(REG_TBL_INDEX, 32'hFFFF_FFFF, 32'd0, "TBL_INDEX after a commit into entry 2047");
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
      for (int half = 0; half < 2; half++) begin
        tag = free_tag();
        line_expect[tag].status = ST_POISON;
        line_expect[tag].path = PATH_PENDING;
        line_may_poison[tag] = 1'b0;
        line_beats[tag] = 0;
        line_open[tag] = 1'b1;
        lines_open++;
        rd_queue.push_back({1'b1, 1'(half), 8'(tag), kecc_code::to_half(kecc_code::random_codeword())});
        rd_queue.push_back('0);
        tags.push_back(tag);
        protocol++;
        wait_line(tag);
      end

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

    task run_2k();
      kecc_code::init();
      fork
        watchdog();
      join_none
      case (test_name)
        "smoke": run_smoke_2k();
        "latency": run_latency();
        "inline": run_inline();
        "decoder": run_decoder();
        "search": run_search_2k();
        "tables": begin
          zero_tables(1024);
          run_tables();
          run_tables_2k();
        end
        "starve": run_starve();
        "resets": begin
          zero_tables(1024);
          run_resets_2k();
        end
        "mbist": begin
          zero_tables(0);
          run_mbist_2k();
        end
        "regs": run_regs_2k();
        "poison": run_poison();
        "workload": begin
          zero_tables(1024);
          run_workload();
        end
        "workload_9600": begin
          zero_tables(1024);
          run_workload_9600();
        end
        "both_fit": run_both_fit();
        "staging_reset": run_staging_reset(32'h7FF);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      close_run(this);
    endtask

  endclass

endpackage
