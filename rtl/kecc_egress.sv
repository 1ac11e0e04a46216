// Read-data egress: output flops, beat arbitration and the credit count.
// An in-line line sends its two beats from the in-line corrector in the cycle of its decision and
// the next, and always wins. Held and pending-poison lines are loaded whole into the two-beat
// staging flops and sent in the cycles left free, one line at a time, so their beats interleave
// only with in-line beats. A staged line reports its outcome when its first beat leaves.

module kecc_egress
  import kecc_pkg::BEAT_BITS;
  import kecc_pkg::ST_POISON;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  // read data out
  output logic                 rdo_valid,
  output logic                 rdo_last,
  output logic [7:0]           rdo_tag,
  output logic [1:0]           rdo_status,
  output logic [BEAT_BITS-1:0] rdo_data,
  output logic                 rdo_ready,
  input  logic                 rdo_credit,

  // in-line beats
  input  logic                 inline_go,
  input  logic [7:0]           inline_tag,
  input  logic [1:0]           inline_status,
  input  logic [BEAT_BITS-1:0] fix_data,

  // staging
  input  logic                 stage_load,
  input  logic                 stage_load_held,
  input  logic [7:0]           stage_load_tag,
  input  logic [1:0]           stage_load_status,
  input  logic [2:0]           stage_load_source,
  input  logic [3:0]           stage_load_device,
  input  logic [15:0]          stage_load_info,
  input  logic [BEAT_BITS-1:0] stage_load_beat0,
  input  logic [BEAT_BITS-1:0] stage_load_beat1,
  input  logic                 stage_drop,
  output logic                 stage_free,
  output logic                 stage_unsent,
  output logic                 stage_first_sent,

  output logic [7:0]           credit_count,

  // outcome of a staged line, and credit overflow
  output logic                 ev_buffer_valid,
  output logic [1:0]           ev_buffer_status,
  output logic [2:0]           ev_buffer_source,
  output logic [7:0]           ev_buffer_tag,
  output logic [3:0]           ev_buffer_device,
  output logic [15:0]          ev_buffer_info,
  output logic                 ev_held_poisoned,
  output logic                 ev_credit_overflow
);

  // Ready and credit input
  // rdo_ready is low through the reset and high from the first cycle after it. The pin is
  // registered before the count, and a pulse is kept only if rdo_ready was high with it.
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rdo_ready <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      rdo_ready <= 1'b1;
      credit_q <= rdo_credit && rdo_ready;
    end
  end

  // Staging flops
  logic                 cur_valid;
  logic                 cur_held;
  logic                 cur_second;
  logic [7:0]           cur_tag;
  logic [1:0]           cur_status;
  logic [2:0]           cur_source;
  logic [3:0]           cur_device;
  logic [15:0]          cur_info;
  logic [BEAT_BITS-1:0] cur_beat0;
  logic [BEAT_BITS-1:0] cur_beat1;

  // Beat selection
  logic inline_second_q;
  logic [7:0] inline_tag_q;
  logic [1:0] inline_status_q;
  logic send_inline;
  logic send_staged;

  assign send_inline = inline_go || inline_second_q;
  assign send_staged = !send_inline && cur_valid && !(stage_drop && stage_unsent) && (credit_count != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inline_second_q <= 1'b0;
      inline_tag_q <= '0;
      inline_status_q <= '0;
    end else begin
      inline_second_q <= inline_go;
      inline_tag_q <= inline_tag;
      inline_status_q <= inline_status;
    end
  end

  // Staging state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cur_valid <= 1'b0;
      cur_held <= 1'b0;
      cur_second <= 1'b0;
      cur_tag <= '0;
      cur_status <= '0;
      cur_source <= '0;
      cur_device <= '0;
      cur_info <= '0;
    end else if (stage_load) begin
      cur_valid <= 1'b1;
      cur_held <= stage_load_held;
      cur_second <= 1'b0;
      cur_tag <= stage_load_tag;
      cur_status <= stage_load_status;
      cur_source <= stage_load_source;
      cur_device <= stage_load_device;
      cur_info <= stage_load_info;
    end else if (stage_drop && stage_unsent) begin
      cur_valid <= 1'b0;
    end else if (send_staged) begin
      cur_valid <= !cur_second;
      cur_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      cur_beat0 <= stage_load_beat0;
      cur_beat1 <= stage_load_beat1;
    end
  end

  assign stage_free = !cur_valid;
  assign stage_unsent = cur_valid && cur_held && !cur_second;
  assign stage_first_sent = send_staged && cur_held && !cur_second;

  // Output flops
  logic [BEAT_BITS-1:0] staged_beat;

  assign staged_beat = cur_second ? cur_beat1 : cur_beat0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rdo_valid <= 1'b0;
      rdo_last <= 1'b0;
      rdo_tag <= '0;
      rdo_status <= '0;
    end else if (inline_go) begin
      rdo_valid <= 1'b1;
      rdo_last <= 1'b0;
      rdo_tag <= inline_tag;
      rdo_status <= inline_status;
    end else if (inline_second_q) begin
      rdo_valid <= 1'b1;
      rdo_last <= 1'b1;
      rdo_tag <= inline_tag_q;
      rdo_status <= inline_status_q;
    end else begin
      rdo_valid <= send_staged;
      rdo_last <= cur_second;
      rdo_tag <= cur_tag;
      rdo_status <= cur_status;
    end
  end

  // A poisoned beat carries zeros, whatever the buffer held
  always_ff @(posedge clk) begin
    if (send_inline) begin
      rdo_data <= fix_data;
    end else if (cur_status == ST_POISON) begin
      rdo_data <= '0;
    end else begin
      rdo_data <= staged_beat;
    end
  end

  // Credit count
  // An in-line decision takes both of its credits at once. A pulse that finds the count at 255
  // is dropped and reported.
  logic       credit_add;
  logic [7:0] credit_take;

  assign credit_add = credit_q && (credit_count != 8'd255);

  always_comb begin
    credit_take = 8'd0;
    if (inline_go) begin
      credit_take = 8'd2;
    end else if (send_staged) begin
      credit_take = 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_count <= '0;
      ev_credit_overflow <= 1'b0;
    end else begin
      credit_count <= credit_count + {7'd0, credit_add} - credit_take;
      ev_credit_overflow <= credit_q && (credit_count == 8'd255);
    end
  end

  // Outcome event with the first beat
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ev_buffer_valid <= 1'b0;
      ev_buffer_status <= '0;
      ev_buffer_source <= '0;
      ev_buffer_tag <= '0;
      ev_buffer_device <= '0;
      ev_buffer_info <= '0;
    end else begin
      ev_buffer_valid <= send_staged && !cur_second;
      ev_buffer_status <= cur_status;
      ev_buffer_source <= cur_source;
      ev_buffer_tag <= cur_tag;
      ev_buffer_device <= cur_device;
      ev_buffer_info <= cur_info;
    end
  end

  // A held line poisoned at dispatch
  // A held line leaves with the pending source only when its tables were missing at dispatch,
  // which the registers count as a pending poison. The stage still holds the line when its
  // first beat's event is out.
  assign ev_held_poisoned = ev_buffer_valid && (ev_buffer_source == 3'd7) && cur_held;

endmodule
