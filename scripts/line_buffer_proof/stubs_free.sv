// Memory wrapper and pending-poison vector with free outputs, for the rules proofs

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
  (* anyseq *) logic [255:0] any_rdata;
  (* anyseq *) logic         any_fail;
  assign rdata = any_rdata;
  assign bist_fail = any_fail;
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
  (* anyseq *) logic       any_valid;
  (* anyseq *) logic [7:0] any_tag;
  (* anyseq *) logic [1:0] any_cause;
  (* anyseq *) logic       any_seen;
  assign pick_valid = any_valid;
  assign pick_tag = any_tag;
  assign pick_cause = any_cause;
  assign set_seen = any_seen;
endmodule
