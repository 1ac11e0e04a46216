// Port views of the memory wrapper and the pending-poison vector for the equivalence miter

module kecc_sram_64x256 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_value,
  input  logic          bist_compare,
  input  logic          bist_clear,
  output logic          bist_fail
);
endmodule

module kecc_poison_vector #(
  parameter int PORTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic [PORTS-1:0]      set_valid,
  input  logic [PORTS-1:0][7:0] set_tag,
  input  logic [PORTS-1:0][1:0] set_cause,
  output logic                  pick_valid,
  output logic [7:0]            pick_tag,
  output logic [1:0]            pick_cause,
  input  logic                  take,
  output logic                  set_seen
);
endmodule
