// A line buffer keeps the rules that the new entry lists rely on: at most one push or pop a
// cycle over the three lists, and no list popped in two cycles running

module line_buffer_rules (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic orphan_valid,
  input  logic [7:0] orphan_tag,
  input  logic drop_valid,
  input  logic [7:0] drop_tag,
  input  logic [1:0] drop_cause,
  input  logic verdict_valid,
  input  logic verdict_half,
  input  logic verdict_error,
  input  logic [7:0] verdict_tag,
  input  logic [1:0] verdict_kind,
  input  logic [3:0] verdict_device,
  input  logic [255:0] fix_data,
  input  logic [319:0] raw_data,
  input  logic [63:0] raw_syndrome,
  input  logic [3:0] fix_count,
  input  logic fix_mark_en,
  input  logic [3:0] fix_mark_dev,
  input  logic tables_valid,
  input  logic [7:0] credit_count,
  input  logic stage_free,
  input  logic stage_unsent,
  input  logic stage_first_sent,
  input  logic dec_req_ready,
  input  logic dec_done_valid,
  input  logic [5:0] dec_done_entry,
  input  logic dec_done_ok,
  input  logic [239:0] dec_done_corr,
  input  logic [3:0] dec_done_count,
  input  logic trial_req_ready,
  input  logic trial_done_valid,
  input  logic [5:0] trial_done_entry,
  input  logic trial_done_hit,
  input  logic trial_done_multi,
  input  logic [239:0] trial_done_corr,
  input  logic [9:0] trial_done_pattern,
  input  logic [3:0] trial_done_device,
  input  logic mbist_req,
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic bist_compare,
  input  logic bist_clear
);

  logic inline_go;
  logic [7:0] inline_tag;
  logic [1:0] inline_status;
  logic stage_load;
  logic stage_load_held;
  logic [7:0] stage_load_tag;
  logic [1:0] stage_load_status;
  logic [2:0] stage_load_source;
  logic [3:0] stage_load_device;
  logic [15:0] stage_load_info;
  logic [255:0] stage_load_beat0;
  logic [255:0] stage_load_beat1;
  logic stage_drop;
  logic dec_req_valid;
  logic [5:0] dec_req_entry;
  logic [127:0] dec_req_syndrome;
  logic trial_req_valid;
  logic [5:0] trial_req_entry;
  logic [127:0] trial_req_syndrome;
  logic [3:0] trial_req_mark_dev;
  logic trial_abort;
  logic mbist_grant;
  logic mbist_hold;
  logic [2:0] bist_fail;
  logic ev_inline_valid;
  logic [1:0] ev_inline_status;
  logic [2:0] ev_inline_source;
  logic [7:0] ev_inline_tag;
  logic [3:0] ev_inline_device;
  logic [15:0] ev_inline_info;
  logic ev_pending_set;
  logic ev_search_start;
  logic [6:0] entries_used;

  kecc_line_buffer u_line_buffer (.*);

  logic [2:0] push;
  logic [2:0] pop;
  logic [5:0] operations;
  logic [2:0] popped;

  assign push = {u_line_buffer.ready_push, u_line_buffer.trial_push, u_line_buffer.decoder_push};
  assign pop = {u_line_buffer.ready_pop, u_line_buffer.trial_pop, u_line_buffer.decoder_pop};
  assign operations = {push, pop};

  initial popped = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || u_line_buffer.flush_clear) begin
      popped <= '0;
    end else begin
      popped <= pop;
    end
  end

  always_comb begin
    one_operation: assert ((operations & (operations - 6'd1)) == 6'd0);
    no_pop_twice: assert ((popped & pop) == 3'b000);
  end

endmodule
