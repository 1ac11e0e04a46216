// AXI4-Lite slave on clk_ctrl that passes one access at a time to the core registers
//
// A channel's ready is raised only after its valid has been seen, so a write
// takes its address and data at the same edge and only one access is open at
// a time. The access goes to kecc_regs over the four-phase level handshake,
// and a core reset seen while it is open answers it with SLVERR. No ready
// rises while the core reset is asserted. An address that is not word-aligned
// is answered SLVERR here and never reaches the core.

module kecc_axi_slave (
  input  logic        clk_ctrl,
  input  logic        ctrl_rst_sync_n,
  input  logic        core_rst_sync_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // register handshake
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        regs_busy,
  input  logic        core_reset_active,
  input  logic        irq_level
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    S_IDLE,
    S_TAKE_WRITE,
    S_TAKE_READ,
    S_REQUEST,
    S_RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         prefer_write;
  logic         can_start;
  logic         start_write;
  logic         start_read;
  logic         response_taken;

  // Start condition
  // regs_busy is high throughout a core reset and until kecc_regs has seen
  // req fall, so after a reset of this domain alone an old completion cannot
  // answer a new access.
  assign can_start = !regs_busy;
  assign start_write = can_start && s_axi_awvalid && s_axi_wvalid && (prefer_write || !s_axi_arvalid);
  assign start_read = can_start && s_axi_arvalid && !start_write;
  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_sync_n) begin
      state <= S_IDLE;
      prefer_write <= 1'b1;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start_write) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= S_TAKE_WRITE;
          end else if (start_read) begin
            s_axi_arready <= 1'b1;
            state <= S_TAKE_READ;
          end
        end

        // Handshake at this edge, since a valid must stay up until ready
        S_TAKE_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          prefer_write <= 1'b0;
          req_write <= 1'b1;
          req_addr <= s_axi_awaddr;
          req_wdata <= s_axi_wdata;
          if (core_reset_active || (s_axi_awaddr[1:0] != 2'b00)) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
            state <= S_RESPOND;
          end else begin
            req <= 1'b1;
            state <= S_REQUEST;
          end
        end

        S_TAKE_READ: begin
          s_axi_arready <= 1'b0;
          prefer_write <= 1'b1;
          req_write <= 1'b0;
          req_addr <= s_axi_araddr;
          if (core_reset_active || (s_axi_araddr[1:0] != 2'b00)) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rdata <= '0;
            s_axi_rresp <= RESP_SLVERR;
            state <= S_RESPOND;
          end else begin
            req <= 1'b1;
            state <= S_REQUEST;
          end
        end

        // ack and core_reset_active are never high in the same cycle
        S_REQUEST: begin
          if (ack || core_reset_active) begin
            req <= 1'b0;
            state <= S_RESPOND;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (ack && !ack_error) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata <= ack ? ack_rdata : 32'h0;
              s_axi_rresp <= (ack && !ack_error) ? RESP_OKAY : RESP_SLVERR;
            end
          end
        end

        default: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase

      // Nothing starts in a core reset
      // The core reset asserts at once, one clk cycle before regs_busy can
      // rise, so it holds the idle slave directly. A ready that is already
      // high when the reset asserts completes its transfer, which is then
      // answered SLVERR.
      if ((state == S_IDLE) && !core_rst_sync_n) begin
        s_axi_awready <= 1'b0;
        s_axi_wready <= 1'b0;
        s_axi_arready <= 1'b0;
        state <= S_IDLE;
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_sync_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
