// First-in first-out queue of line-buffer entry numbers

module kecc_index_fifo #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_value,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;

  // The queue never holds more than DEPTH entries because each entry number is in at most one
  // queue at a time, so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_value;
    end
  end

  assign empty = (count == '0);
  assign head = slots[read_pointer];

endmodule
