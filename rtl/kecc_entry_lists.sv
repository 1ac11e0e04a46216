// Arrival-order queues of line-buffer entries, kept as linked lists through one next array.
// An entry is in at most one list at a time, and each list keeps its length and the entry after
// its head in flops, so that a late pop only selects between registers. The line buffer pushes or
// pops at most one list in a cycle and never pops a list in two cycles running, so the lists share
// one write port and one read port of the next array, and a list's second entry is read again in
// the cycle after its pop.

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
  logic [LISTS-1:0]       filled;
  logic [LISTS-1:0]       single;
  logic [LISTS-1:0]       refill;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      filled[l] = (length[l] != 7'd0);
      single[l] = (length[l] == 7'd1);
    end
  end

  assign empty = ~filled;

  // Shared ports of the next array
  logic       link_write;
  logic [5:0] link_tail;
  logic [5:0] link_entry;
  logic [5:0] read_entry;
  logic [5:0] read_next;

  always_comb begin
    link_write = 1'b0;
    link_tail = '0;
    link_entry = '0;
    read_entry = '0;
    for (int l = 0; l < LISTS; l++) begin
      if (push[l] && filled[l]) begin
        link_write = 1'b1;
        link_tail = link_tail | tail[l];
        link_entry = link_entry | push_entry[l];
      end
      if (refill[l]) begin
        read_entry = read_entry | second[l];
      end
    end
  end

  assign read_next = next_entry[read_entry];

  // Head, tail and fill state
  // A pop leaves second on the old entry for one cycle, and the refill then reads the entry
  // after it. The next array has no write in the pop cycle, so the read finds what an immediate
  // read would have found.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      length <= '0;
      head <= '0;
      second <= '0;
      tail <= '0;
      refill <= '0;
    end else begin
      refill <= pop;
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
        if (push[l] && single[l]) begin
          second[l] <= push_entry[l];
        end else if (refill[l]) begin
          second[l] <= read_next;
        end
      end
    end
  end

  // Next pointers
  always_ff @(posedge clk) begin
    if (link_write) begin
      next_entry[link_tail] <= link_entry;
    end
  end

endmodule
