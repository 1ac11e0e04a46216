// 256-word memory with its clock gate, BIST mux and comparator. WIDTH selects
// the macro: 128 gives fakeram_256x128 and 32 fakeram7_256x32 (the block's
// tables), 256 gives fakeram7_256x256 and 64 fakeram_256x64 (the 2K
// derivative's); no other width has a macro.

module kecc_sram_256 #(
  parameter int WIDTH = 128
) (
  input  logic              clk,
  input  logic              scan_en,

  // functional port
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [WIDTH-1:0]  wdata,
  output logic [WIDTH-1:0]  rdata,

  // BIST port
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_value,
  input  logic              bist_compare,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic              macro_clk;
  logic              macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [WIDTH-1:0]  macro_wdata;
  logic              compare_pending;
  logic              expected_bit;

  // BIST mux
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {WIDTH{bist_value}} : wdata;

  // Macro clock gate
  // The macro's view charges every clock edge, even with ce_in low, so we
  // pass only the edges where the macro is enabled. The comparator flops
  // below stay on the free clock.
  kecc_clk_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  if (WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (macro_clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (macro_clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk     (macro_clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else begin : g_no_macro
    $error("kecc_sram_256: no 256-word macro is WIDTH=%0d bits wide", WIDTH);
  end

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
    end else if (compare_pending && (expected_bit ? !(&rdata) : (|rdata))) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
