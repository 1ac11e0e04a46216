// Pending-poison vector: one bit and a two-bit cause for each tag, lowest tag picked first.
// Tags arrive on four set ports, registered before they are decoded. The pick runs in two register stages (lowest tag in each group
// of 16, then the lowest group). The cycle after a take still sees the taken bit in stage 1, so
// we hold the candidate invalid for that cycle as well.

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
    set_tag_q <= set_tag;
    set_cause_q <= set_cause;
  end

  assign set_seen = |set_valid_q;

  // Set and clear
  logic [255:0]      set_hit;
  logic [255:0][1:0] set_value;

  always_comb begin
    set_hit = '0;
    set_value = cause;
    for (int p = PORTS - 1; p >= 0; p--) begin
      for (int t = 0; t < 256; t++) begin
        if (set_valid_q[p] && (set_tag_q[p] == 8'(t))) begin
          set_hit[t] = 1'b1;
          set_value[t] = set_cause_q[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (set_hit[t]) begin
          pending[t] <= 1'b1;
        end else if (take && (pick_tag == 8'(t))) begin
          pending[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cause <= set_value;
  end

  // Stage 1: lowest tag within each group of 16
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [15:0][1:0] group_cause;
  logic [15:0]      group_any_q;
  logic [15:0][3:0] group_low_q;
  logic [15:0][1:0] group_cause_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |pending[16*g +: 16];
      group_low[g] = '0;
      group_cause[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (pending[16*g + b]) begin
          group_low[g] = 4'(b);
          group_cause[g] = cause[16*g + b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any;
    end
  end

  always_ff @(posedge clk) begin
    group_low_q <= group_low;
    group_cause_q <= group_cause;
  end

  // Stage 2: lowest group
  logic       next_valid;
  logic [7:0] next_tag;
  logic [1:0] next_cause;
  logic       blank;

  always_comb begin
    next_valid = |group_any_q;
    next_tag = '0;
    next_cause = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any_q[g]) begin
        next_tag = {4'(g), group_low_q[g]};
        next_cause = group_cause_q[g];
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
