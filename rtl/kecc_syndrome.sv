// Syndromes of one half-burst in two register stages

module kecc_syndrome
  import kecc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 in_valid,
  input  logic                 in_half,
  input  logic                 in_error,
  input  logic [7:0]           in_tag,
  input  logic [HALF_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic                 out_half,
  output logic                 out_error,
  output logic [7:0]           out_tag,
  output logic [HALF_BITS-1:0] out_data,
  output logic [63:0]          out_syndrome,
  output logic                 out_zero
);

  localparam int SPLIT = HALF_BITS / 2;
  localparam logic [63:0][HALF_BITS-1:0] ROWS = syndrome_matrix();

  logic [63:0]          syndrome;
  logic [63:0]          syndrome_q;
  logic                 valid_q;
  logic                 half_q;
  logic                 error_q;
  logic [7:0]           tag_q;
  logic [HALF_BITS-1:0] data_q;

  // The output stage holds the complement of the first, so that each stage
  // loads from the QN output of the stage before it: the kit's flip-flops
  // have QN only, and a register of the same polarity needs an inverter a bit.
  logic [63:0]          out_syndrome_n;
  logic [HALF_BITS-1:0] out_data_n;

  // Sums over beats 0-3 and 4-7, added in the same cycle
  always_comb begin
    for (int r = 0; r < 64; r++) begin
      syndrome[r] = ^(in_data[SPLIT-1:0] & ROWS[r][SPLIT-1:0]) ^ ^(in_data[HALF_BITS-1:SPLIT] & ROWS[r][HALF_BITS-1:SPLIT]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= 1'b0;
      half_q <= 1'b0;
      error_q <= 1'b0;
      tag_q <= '0;
    end else begin
      valid_q <= in_valid;
      half_q <= in_half;
      error_q <= in_error;
      tag_q <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      out_half <= 1'b0;
      out_error <= 1'b0;
      out_tag <= '0;
      out_zero <= 1'b0;
    end else begin
      out_valid <= valid_q;
      out_half <= half_q;
      out_error <= error_q;
      out_tag <= tag_q;
      out_zero <= ~|syndrome_q;
    end
  end

  always_ff @(posedge clk) begin
    out_syndrome_n <= ~syndrome_q;
    out_data_n <= ~data_q;
  end

  assign out_syndrome = ~out_syndrome_n;
  assign out_data = ~out_data_n;

endmodule
