// 128-bit wide 256-word memory with its BIST mux and comparator

module kecc_sram_256x128 (
  input  logic          clk,

  // functional port
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata,

  // BIST port
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_value,
  input  logic          bist_compare,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [127:0]  macro_wdata;
  logic          compare_pending;
  logic          expected_bit;

  // BIST mux
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {128{bist_value}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Comparator
  // A compare is requested with the read. We keep the request and the
  // expected bit for one cycle and check the word when the macro returns it.
  always_ff @(posedge clk) begin
    compare_pending <= bist_sel & bist_compare;
    expected_bit <= bist_value;
  end

  // The sequencer holds bist_clear high through its reset, so this flop
  // needs no reset of its own
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && (rdata != {128{expected_bit}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
