// Pattern tables of the trial bank and their load path
//
// Pattern k lives at address k / 4 of syndrome memory k % 4 and of position memory k % 4. A staged
// entry is written into both memories in one cycle, but only while no search runs, and
// tbl_write_waiting tells the bank to hold its next search until the write is done.

module kecc_tables (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  // Load path from the registers
  input  logic                tbl_commit,
  input  logic [9:0]          tbl_index,
  input  logic [127:0]        tbl_contrib,
  input  logic [31:0]         tbl_pos,
  output logic                tbl_done,

  // Trial bank
  input  logic                search_active,
  output logic                tbl_write_waiting,
  input  logic                rd_en,
  input  logic [7:0]          rd_addr,
  output logic [3:0][127:0]   rd_contrib,
  output logic [3:0][31:0]    rd_pos,

  // Memory BIST (bist_fail[3:0] from u_syn0..3, bist_fail[7:4] from u_pos0..3)
  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_value,
  input  logic                bist_compare,
  input  logic                bist_clear,
  output logic [7:0]          bist_fail
);

  logic        written;
  logic        write_go;
  logic [3:0]  write_select;
  logic [3:0]  memory_ce;
  logic [7:0]  memory_addr;

  // Write handshake
  // The registers drop tbl_commit only after they see tbl_done, so we remember the write until
  // then to avoid writing the entry twice.
  assign tbl_write_waiting = tbl_commit & ~written;
  assign write_go = rst_sync_n & tbl_write_waiting & ~search_active;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      written <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      written <= tbl_commit & (written | write_go);
      tbl_done <= write_go;
    end
  end

  // Memory ports
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_select[i] = write_go & (tbl_index[1:0] == 2'(i));
      memory_ce[i] = rd_en | write_select[i];
    end
  end

  assign memory_addr = write_go ? tbl_index[9:2] : rd_addr;

  kecc_sram_256 #(.WIDTH(128)) u_syn0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[0]),
    .we           (write_select[0]),
    .addr         (memory_addr),
    .wdata        (tbl_contrib),
    .rdata        (rd_contrib[0]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  kecc_sram_256 #(.WIDTH(128)) u_syn1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[1]),
    .we           (write_select[1]),
    .addr         (memory_addr),
    .wdata        (tbl_contrib),
    .rdata        (rd_contrib[1]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  kecc_sram_256 #(.WIDTH(128)) u_syn2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[2]),
    .we           (write_select[2]),
    .addr         (memory_addr),
    .wdata        (tbl_contrib),
    .rdata        (rd_contrib[2]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  kecc_sram_256 #(.WIDTH(128)) u_syn3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[3]),
    .we           (write_select[3]),
    .addr         (memory_addr),
    .wdata        (tbl_contrib),
    .rdata        (rd_contrib[3]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  kecc_sram_256 #(.WIDTH(32)) u_pos0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[0]),
    .we           (write_select[0]),
    .addr         (memory_addr),
    .wdata        (tbl_pos),
    .rdata        (rd_pos[0]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  kecc_sram_256 #(.WIDTH(32)) u_pos1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[1]),
    .we           (write_select[1]),
    .addr         (memory_addr),
    .wdata        (tbl_pos),
    .rdata        (rd_pos[1]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  kecc_sram_256 #(.WIDTH(32)) u_pos2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[2]),
    .we           (write_select[2]),
    .addr         (memory_addr),
    .wdata        (tbl_pos),
    .rdata        (rd_pos[2]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  kecc_sram_256 #(.WIDTH(32)) u_pos3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[3]),
    .we           (write_select[3]),
    .addr         (memory_addr),
    .wdata        (tbl_pos),
    .rdata        (rd_pos[3]),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

endmodule
