// Two-flop synchronizer for a level entering the domain of clk

module kecc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // These flops take no reset on purpose. They keep sampling while their
  // domain is in reset, so q shows the true input two edges later, and a
  // reset can never fake an edge on a level that was already high.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
