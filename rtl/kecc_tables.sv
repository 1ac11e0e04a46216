// Pattern tables of the trial bank and their load path
//
// Pattern k lives in memory pair k % 4, at row (k % 1024) / 4, in the low half of the row below
// entry 1024 and in the high half above it (the block's tables have only the low half). A staged
// entry is written only while no search runs, and tbl_write_waiting tells the bank to hold its
// next search until the write is done. The memories have no write mask, so with two entries a row
// we read the row in the search's last cycle, merge the entry beside each macro and write the row
// back two cycles later.
//
// The memories keep their contents through the core reset, which asserts at any moment. So the
// write is decided by one flop that the reset clears, write_q, and every memory pin of the write
// comes from registers: write_q, the staged entry (which clears one edge after the reset at the
// earliest) and, with two entries a row, the row read back. The flop is loaded at the edge where
// the entry was written before it existed, so a reset before that edge still stops the write.

module kecc_tables #(
  parameter int ENTRIES = 1024,
  localparam int HALVES = ENTRIES / 1024,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int CONTRIB_BITS = 128 * HALVES,
  localparam int POS_BITS = 32 * HALVES
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  // Load path from the registers
  input  logic                         tbl_commit,
  input  logic [INDEX_BITS-1:0]        tbl_index,
  input  logic [127:0]                 tbl_contrib,
  input  logic [31:0]                  tbl_pos,
  output logic                         tbl_done,

  // Trial bank
  input  logic                         search_active,
  input  logic                         search_ending,
  output logic                         tbl_write_waiting,
  input  logic                         rd_en,
  input  logic                         rd_fetch,
  input  logic [7:0]                   rd_addr,
  output logic [3:0][CONTRIB_BITS-1:0] rd_contrib,
  output logic [3:0][POS_BITS-1:0]     rd_pos,

  // Memory BIST (bist_fail[3:0] from u_syn0..3, bist_fail[7:4] from u_pos0..3)
  input  logic                         bist_sel,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_value,
  input  logic                         bist_compare,
  input  logic                         bist_clear,
  output logic [7:0]                   bist_fail
);

  logic                          written;
  logic                          write_go;
  logic                          write_q;
  logic [3:0]                    write_select;
  logic [3:0]                    memory_ce;
  logic [3:0]                    position_ce;
  logic [7:0]                    memory_addr;
  logic [3:0][CONTRIB_BITS-1:0]  contrib_wdata;
  logic [3:0][POS_BITS-1:0]      pos_wdata;

  // Write handshake
  // The registers drop tbl_commit only after they see tbl_done, so we remember the write until
  // then to avoid writing the entry twice.
  // The bank waits until the write has landed.
  logic pending;

  assign pending = tbl_commit & ~written;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      written <= 1'b0;
      write_q <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      written <= tbl_commit & (written | write_go);
      write_q <= write_go;
      tbl_done <= write_q;
    end
  end

  // Memory ports
  if (HALVES == 1) begin : g_single
    assign write_go = pending & ~search_active;
    assign tbl_write_waiting = pending | write_q;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        write_select[i] = write_q & (tbl_index[1:0] == 2'(i));
        memory_ce[i] = rd_en | write_select[i];
        position_ce[i] = memory_ce[i];
        contrib_wdata[i] = tbl_contrib;
        pos_wdata[i] = tbl_pos;
      end
    end

    assign memory_addr = write_q ? tbl_index[9:2] : rd_addr;
  end else begin : g_merge
    logic       merge_read;
    logic       merge_read_q;
    logic [3:0] read_select;
    logic       high;

    // Read the row, hold it a cycle with the memories idle, then write it back merged. The
    // read may take the search's last cycle, since the bank has fetched its hit by then and
    // reads nothing more.
    assign merge_read = pending & ~merge_read_q & (~search_active | search_ending);
    assign write_go = merge_read_q;
    assign tbl_write_waiting = pending | write_q;
    assign high = tbl_index[10];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        merge_read_q <= 1'b0;
      end else begin
        merge_read_q <= merge_read;
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        read_select[i] = merge_read & (tbl_index[1:0] == 2'(i));
        write_select[i] = write_q & (tbl_index[1:0] == 2'(i));
        memory_ce[i] = rd_en | read_select[i] | write_select[i];
        position_ce[i] = rd_fetch | read_select[i] | write_select[i];
        contrib_wdata[i] = high ? {tbl_contrib, rd_contrib[i][127:0]} : {rd_contrib[i][255:128], tbl_contrib};
        pos_wdata[i] = high ? {tbl_pos, rd_pos[i][31:0]} : {rd_pos[i][63:32], tbl_pos};
      end
    end

    assign memory_addr = (merge_read | write_q) ? tbl_index[9:2] : rd_addr;
  end

  kecc_sram_256 #(.WIDTH(CONTRIB_BITS)) u_syn0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[0]),
    .we           (write_select[0]),
    .addr         (memory_addr),
    .wdata        (contrib_wdata[0]),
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

  kecc_sram_256 #(.WIDTH(CONTRIB_BITS)) u_syn1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[1]),
    .we           (write_select[1]),
    .addr         (memory_addr),
    .wdata        (contrib_wdata[1]),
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

  kecc_sram_256 #(.WIDTH(CONTRIB_BITS)) u_syn2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[2]),
    .we           (write_select[2]),
    .addr         (memory_addr),
    .wdata        (contrib_wdata[2]),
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

  kecc_sram_256 #(.WIDTH(CONTRIB_BITS)) u_syn3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (memory_ce[3]),
    .we           (write_select[3]),
    .addr         (memory_addr),
    .wdata        (contrib_wdata[3]),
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

  kecc_sram_256 #(.WIDTH(POS_BITS)) u_pos0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (position_ce[0]),
    .we           (write_select[0]),
    .addr         (memory_addr),
    .wdata        (pos_wdata[0]),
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

  kecc_sram_256 #(.WIDTH(POS_BITS)) u_pos1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (position_ce[1]),
    .we           (write_select[1]),
    .addr         (memory_addr),
    .wdata        (pos_wdata[1]),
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

  kecc_sram_256 #(.WIDTH(POS_BITS)) u_pos2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (position_ce[2]),
    .we           (write_select[2]),
    .addr         (memory_addr),
    .wdata        (pos_wdata[2]),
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

  kecc_sram_256 #(.WIDTH(POS_BITS)) u_pos3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (position_ce[3]),
    .we           (write_select[3]),
    .addr         (memory_addr),
    .wdata        (pos_wdata[3]),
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
