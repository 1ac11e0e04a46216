// Pending-poison vector: a pending bit and a two-bit cause for each of the 256 tags, lowest tag picked first.
// The set ports are registered and decoded once into a group and a member select (4 + 4 bits), and the 16
// tags of a group load together only in a cycle that sets or clears one of them, so that they share a clock
// gate. The pick runs in two register stages (lowest tag in each quarter of 64, then the lowest quarter), and
// the cycle after a take still sees the taken bit in stage 1, so we hold the pick invalid for that cycle too.

module kecc_poison_vector #(
  parameter int PORTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,

  input  logic [PORTS-1:0]      set_valid,
  input  logic [PORTS-1:0][7:0] set_tag,
  input  logic [PORTS-1:0][1:0] set_cause,

  output logic                  pick_valid,
  output logic [7:0]            pick_tag,
  output logic [1:0]            pick_cause,
  input  logic                  take,
  output logic                  set_seen
);

  logic [255:0]      pending;
  logic [255:0][1:0] cause;

  // Set ports, registered
  logic [PORTS-1:0]      set_valid_q;
  logic [PORTS-1:0][7:0] set_tag_q;
  logic [PORTS-1:0][1:0] set_cause_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      set_valid_q <= '0;
    end else begin
      set_valid_q <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (set_valid[p]) begin
        set_tag_q[p] <= set_tag[p];
        set_cause_q[p] <= set_cause[p];
      end
    end
  end

  assign set_seen = |set_valid_q;

  // Lowest port wins a shared tag
  // We drop the cause of a port that names the same tag as a lower port, so that at most one cause
  // reaches each tag and a plain OR of the ports selects it.
  logic [PORTS-1:0][1:0] write_cause;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_cause[p] = set_cause_q[p];
      for (int q = 0; q < p; q++) begin
        if (set_valid_q[q] && (set_tag_q[q] == set_tag_q[p])) begin
          write_cause[p] = 2'd0;
        end
      end
    end
  end

  // Set and clear selects
  logic [PORTS-1:0][15:0] set_group;
  logic [PORTS-1:0][15:0] set_member;
  logic [15:0]            clear_group;
  logic [15:0]            clear_member;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++) begin
        set_group[p][i] = set_valid_q[p] && (set_tag_q[p][7:4] == 4'(i));
        set_member[p][i] = (set_tag_q[p][3:0] == 4'(i));
      end
    end
    for (int i = 0; i < 16; i++) begin
      clear_group[i] = take && (pick_tag[7:4] == 4'(i));
      clear_member[i] = (pick_tag[3:0] == 4'(i));
    end
  end

  // Group write
  // The pending bits carry no reset, because synthesis gives no clock gate to an enable that the core
  // reset reaches. Instead a group reads as empty until its first write after reset, which loads all 16
  // of its pending bits afresh.
  logic [15:0] group_write;
  logic [15:0] group_live;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_write[g] = clear_group[g];
      for (int p = 0; p < PORTS; p++) begin
        group_write[g] = group_write[g] || set_group[p][g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_live <= '0;
    end else begin
      group_live <= group_live | group_write;
    end
  end

  // Next state of each tag
  // The cause keeps its value by an AND-OR rather than a hold choice, so that the group enable
  // stays the only enable of these registers.
  logic [255:0]      set_hit;
  logic [255:0][1:0] set_value;
  logic [255:0]      pending_next;
  logic [255:0][1:0] cause_next;

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      set_hit[t] = 1'b0;
      set_value[t] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (set_group[p][t / 16] && set_member[p][t % 16]) begin
          set_hit[t] = 1'b1;
          set_value[t] = set_value[t] | write_cause[p];
        end
      end
      pending_next[t] = set_hit[t] || (pending[t] && group_live[t / 16] && !(clear_group[t / 16] && clear_member[t % 16]));
      cause_next[t] = set_value[t] | (cause[t] & {2{!set_hit[t]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (group_write[g]) begin
        pending[16 * g +: 16] <= pending_next[16 * g +: 16];
        cause[16 * g +: 16] <= cause_next[16 * g +: 16];
      end
    end
  end

  // Stage 1: lowest tag in each quarter
  // Level k of the tree covers runs of 2^k tags. A node takes its lower half when that half holds a
  // pending tag, else its upper half, and sets tag bit k-1 only when the upper half is taken and valid.
  // Level 4 holds the groups, where a group that is not live is emptied.
  logic [6:0][255:0]      node_valid;
  logic [6:0][255:0][5:0] node_tag;
  logic [6:0][255:0][1:0] node_cause;

  always_comb begin
    node_valid = '0;
    node_tag = '0;
    node_cause = '0;
    node_valid[0] = pending;
    node_cause[0] = cause;
    for (int level = 1; level <= 6; level++) begin
      for (int n = 0; n < (256 >> level); n++) begin
        node_valid[level][n] = node_valid[level - 1][2 * n] || node_valid[level - 1][2 * n + 1];
        if (node_valid[level - 1][2 * n]) begin
          node_tag[level][n] = node_tag[level - 1][2 * n];
          node_cause[level][n] = node_cause[level - 1][2 * n];
        end else begin
          node_tag[level][n] = node_tag[level - 1][2 * n + 1];
          node_tag[level][n][level - 1] = node_valid[level - 1][2 * n + 1];
          node_cause[level][n] = node_cause[level - 1][2 * n + 1];
        end
        if (level == 4) begin
          node_valid[level][n] = node_valid[level][n] && group_live[n];
        end
      end
    end
  end

  logic [3:0]      quarter_valid_q;
  logic [3:0][5:0] quarter_tag_q;
  logic [3:0][1:0] quarter_cause_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quarter_valid_q <= '0;
    end else begin
      quarter_valid_q <= node_valid[6][3:0];
    end
  end

  always_ff @(posedge clk) begin
    quarter_tag_q <= node_tag[6][3:0];
    quarter_cause_q <= node_cause[6][3:0];
  end

  // Stage 2: lowest quarter
  logic       next_valid;
  logic [7:0] next_tag;
  logic [1:0] next_cause;
  logic       blank;

  always_comb begin
    next_valid = |quarter_valid_q;
    next_tag = '0;
    next_cause = '0;
    for (int q = 3; q >= 0; q--) begin
      if (quarter_valid_q[q]) begin
        next_tag = {2'(q), quarter_tag_q[q]};
        next_cause = quarter_cause_q[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pick_valid <= 1'b0;
      pick_tag <= '0;
      pick_cause <= '0;
      blank <= 1'b0;
    end else begin
      pick_valid <= next_valid && !take && !blank;
      pick_tag <= next_tag;
      pick_cause <= next_cause;
      blank <= take;
    end
  end

endmodule
