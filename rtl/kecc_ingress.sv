// Read-return ingress: input flops, half-burst pairing and fault injection.
// Every rd_* pin is registered first. In the next cycle we check that a second half-burst
// follows its first half-burst with the same tag, send the tag of every broken pair (and of
// every line that completes while MBIST holds the memories) to the pending-poison vector, and
// flip the configured injection bits on their way to the syndrome unit.

module kecc_ingress
  import kecc_pkg::HALF_BITS;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic                 rd_valid,
  input  logic                 rd_half,
  input  logic [7:0]           rd_tag,
  input  logic [HALF_BITS-1:0] rd_data,

  input  logic                 inj_arm,
  input  logic                 inj_repeat,
  input  logic [3:0]           inj_bit_en,
  input  logic [3:0][9:0]      inj_bit_pos,
  input  logic                 mbist_active,

  output logic                 cw_valid,
  output logic                 cw_half,
  output logic                 cw_error,
  output logic [7:0]           cw_tag,
  output logic [HALF_BITS-1:0] cw_data,

  output logic                 inj_done,
  output logic                 orphan_valid,
  output logic [7:0]           orphan_tag,
  output logic                 drop_valid,
  output logic [7:0]           drop_tag,
  output logic [1:0]           drop_cause,
  output logic [1:0]           protocol_count
);

  localparam logic [1:0] CAUSE_MBIST = 2'd1;
  localparam logic [1:0] CAUSE_PROTOCOL = 2'd2;

  logic                 valid_q;
  logic                 half_q;
  logic [7:0]           tag_q;
  logic [HALF_BITS-1:0] data_q;

  // Input flops
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
      half_q <= 1'b0;
      tag_q <= '0;
    end else begin
      valid_q <= rd_valid;
      half_q <= rd_half;
      tag_q <= rd_tag;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rd_data;
  end

  // Pairing check
  logic       is_first;
  logic       is_second;
  logic       first_q;
  logic [7:0] first_tag_q;
  logic       pair_ok;
  logic       lone_second;
  logic       orphan_first;

  assign is_first = valid_q && !half_q;
  assign is_second = valid_q && half_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_q <= 1'b0;
      first_tag_q <= '0;
    end else begin
      first_q <= is_first;
      first_tag_q <= tag_q;
    end
  end

  assign pair_ok = is_second && first_q && (tag_q == first_tag_q);
  assign lone_second = is_second && !pair_ok;
  assign orphan_first = first_q && !pair_ok;

  assign orphan_valid = orphan_first;
  assign orphan_tag = first_tag_q;
  assign drop_valid = lone_second || (pair_ok && mbist_active);
  assign drop_tag = tag_q;
  assign drop_cause = lone_second ? CAUSE_PROTOCOL : CAUSE_MBIST;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      protocol_count <= '0;
    end else begin
      protocol_count <= {1'b0, orphan_first} + {1'b0, lone_second};
    end
  end

  // Injection positions, predecoded
  // A line bit splits into half, beat (bit / 40) and pin (bit % 40). We register the decoded
  // form so that the flip on the data path is only an AND-OR of flops. Positions from 640 up
  // name no bit and inject nothing.
  logic [3:0]       pos_valid;
  logic [3:0]       pos_half;
  logic [3:0][7:0]  pos_beat;
  logic [3:0][39:0] pos_pin;
  logic [3:0]       site_en_q;
  logic [3:0]       site_half_q;
  logic [3:0][7:0]  site_beat_q;
  logic [3:0][39:0] site_pin_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] bit_index;
      logic [2:0] beat;
      logic [8:0] pin;
      pos_valid[k] = inj_bit_pos[k] < 10'd640;
      pos_half[k] = inj_bit_pos[k] >= 10'd320;
      bit_index = pos_half[k] ? (inj_bit_pos[k] - 10'd320) : inj_bit_pos[k];
      beat = '0;
      for (int t = 1; t < 8; t++) begin
        beat = beat + 3'((bit_index >= 10'(40 * t)) ? 1 : 0);
      end
      pin = 9'(bit_index - 10'(40) * {7'd0, beat});
      pos_beat[k] = 8'd1 << beat;
      pos_pin[k] = 40'd1 << pin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      site_en_q <= '0;
      site_half_q <= '0;
      site_beat_q <= '0;
      site_pin_q <= '0;
    end else begin
      site_en_q <= inj_bit_en & pos_valid;
      site_half_q <= pos_half;
      site_beat_q <= pos_beat;
      site_pin_q <= pos_pin;
    end
  end

  // Injection control
  // arm is sampled with the first half-burst and covers both halves of that line.
  logic inject_line;
  logic inject_second_q;
  logic inject_now;

  assign inject_line = inj_arm || inj_repeat;
  assign inject_now = half_q ? (is_second && inject_second_q) : (is_first && inject_line);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inject_second_q <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inject_second_q <= is_first && inject_line;
      inj_done <= is_first && inj_arm;
    end
  end

  // Injection mask
  logic [3:0]           site_live;
  logic [HALF_BITS-1:0] flip;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      site_live[k] = inject_now && site_en_q[k] && (site_half_q[k] == half_q);
    end
    for (int t = 0; t < 8; t++) begin
      for (int p = 0; p < 40; p++) begin
        flip[40*t + p] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          flip[40*t + p] = flip[40*t + p] | (site_live[k] & site_beat_q[k][t] & site_pin_q[k][p]);
        end
      end
    end
  end

  // Outputs to the syndrome unit
  assign cw_valid = valid_q;
  assign cw_half = half_q;
  assign cw_tag = tag_q;
  assign cw_error = is_second && (!pair_ok || mbist_active);
  assign cw_data = data_q ^ flip;

endmodule
