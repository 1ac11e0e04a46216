// Release 1.2's entry lists against the new ones under the line buffer's rules

module lists_miter (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            clear,
  input  logic [2:0]      push,
  input  logic [2:0][5:0] push_entry,
  input  logic [2:0]      pop
);

  logic [2:0]      reference_empty;
  logic [2:0][5:0] reference_head;
  logic [2:0]      candidate_empty;
  logic [2:0][5:0] candidate_head;

  kecc_entry_lists_release_1_2 #(.LISTS(3)) u_reference (
    .clk, .rst_sync_n, .clear, .push, .push_entry, .pop,
    .empty (reference_empty),
    .head  (reference_head)
  );

  kecc_entry_lists #(.LISTS(3)) u_candidate (
    .clk, .rst_sync_n, .clear, .push, .push_entry, .pop,
    .empty (candidate_empty),
    .head  (candidate_head)
  );

  // Rules
  logic       started;
  logic [2:0] popped;
  logic [5:0] operations;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_sync_n || clear) begin
      popped <= '0;
    end else begin
      popped <= pop;
    end
  end

  assign operations = {push, pop};

  always_comb begin
    assume ((operations & (operations - 6'd1)) == 6'd0);
    assume ((popped & pop) == 3'b000);

    // Both copies start in the same state, any state with no refill due
    if (!started) begin
      assume (popped == 3'b000);
      assume (u_candidate.refill == 3'b000);
      assume (u_reference.next_entry == u_candidate.next_entry);
      assume (u_reference.length == u_candidate.length);
      assume (u_reference.tail == u_candidate.tail);
      assume (u_reference.head == u_candidate.head);
      assume (u_reference.second == u_candidate.second);
    end
  end

  // Outputs
  always_comb begin
    empty_equal: assert (reference_empty == candidate_empty);
    head_equal: assert (reference_head == candidate_head);
  end

  // Invariants for the induction
  // The new lists read a popped list's second entry one cycle late, so their second register
  // trails release 1.2's by one read of the next array while a refill is due.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (popped == u_candidate.refill);
    assert (u_reference.next_entry == u_candidate.next_entry);
    assert (u_reference.length == u_candidate.length);
    assert (u_reference.tail == u_candidate.tail);
    assert (u_reference.head == u_candidate.head);
    for (int l = 0; l < 3; l++) begin
      if (u_candidate.refill[l]) begin
        assert (u_reference.second[l] == u_candidate.next_entry[u_candidate.second[l]]);
      end else begin
        assert (u_reference.second[l] == u_candidate.second[l]);
      end
    end
  end
`endif

endmodule
