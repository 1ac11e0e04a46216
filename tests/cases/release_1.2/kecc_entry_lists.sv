// Arrival-order queues of line-buffer entries, kept as linked lists through one next array.
// An entry is in at most one list at a time, so the tails of the lists are always different
// entries and every push writes a different next pointer. Each list also keeps its length and
// the entry after its head in flops, so that a late pop only selects between registers.

module kecc_entry_lists #(
  parameter int LISTS = 3
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  clear,
  input  logic [LISTS-1:0]      push,
  input  logic [LISTS-1:0][5:0] push_entry,
  input  logic [LISTS-1:0]      pop,
  output logic [LISTS-1:0]      empty,
  output logic [LISTS-1:0][5:0] head
);

  logic [63:0][5:0]       next_entry;
  logic [LISTS-1:0][5:0]  tail;
  logic [LISTS-1:0][5:0]  second;
  logic [LISTS-1:0][6:0]  length;
  logic [LISTS-1:0]       pair;
  logic [LISTS-1:0]       filled;
  logic [LISTS-1:0]       single;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      filled[l] = (length[l] != 7'd0);
      single[l] = (length[l] == 7'd1);
      pair[l] = (length[l] == 7'd2);
    end
  end

  assign empty = ~filled;

  // Head, tail and fill state
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      length <= '0;
      head <= '0;
      second <= '0;
      tail <= '0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        length[l] <= length[l] + {6'd0, push[l]} - {6'd0, pop[l]};
        if (push[l]) begin
          tail[l] <= push_entry[l];
        end
        if (pop[l] && !single[l]) begin
          head[l] <= second[l];
        end else if ((pop[l] && single[l]) || (push[l] && !filled[l])) begin
          head[l] <= push_entry[l];
        end
        if (pop[l] && pair[l] && push[l]) begin
          second[l] <= push_entry[l];
        end else if (pop[l]) begin
          second[l] <= next_entry[second[l]];
        end else if (push[l] && single[l]) begin
          second[l] <= push_entry[l];
        end
      end
    end
  end

  // Next pointers
  always_ff @(posedge clk) begin
    for (int l = 0; l < LISTS; l++) begin
      if (push[l] && filled[l]) begin
        next_entry[tail[l]] <= push_entry[l];
      end
    end
  end

endmodule
