// AXI4-Lite slave on clk_ctrl that passes one access at a time to the core registers
//
// A channel's ready is raised only after its valid has been seen, so a write
// takes its address and data at the same edge and only one access is open at
// a time. The access goes to kecc_regs over the four-phase level handshake,
// and a core reset seen while it is open answers it with SLVERR. No ready
// rises while the core reset is asserted. An address that is not word-aligned
// is answered SLVERR here and never reaches the core.
//
// The core reset asserts at any moment, unrelated to clk_ctrl. So that one
// flop alone takes that edge, the decision to start a write is the flop that
// drives both awready and wready, and the decision to start a read the flop
// that drives arready; the state does not change when an access starts. The
// request's write bit, address and data take no reset, so a request that a
// control reset does not stop in time carries what the master sent.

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

  typedef enum logic [1:0] {
    S_IDLE,
    S_REQUEST,
    S_RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         take_write;
  logic         take_read;
  logic         idle;
  logic         prefer_write;
  logic         can_start;
  logic         start_write;
  logic         start_read;
  logic         response_taken;

  // Start condition
  // regs_busy is high throughout a core reset and until kecc_regs has seen
  // req fall, so after a reset of this domain alone an old completion cannot
  // answer a new access.
  assign idle = (state == S_IDLE) && !take_write && !take_read;
  assign can_start = !regs_busy;
  assign start_write = can_start && s_axi_awvalid && s_axi_wvalid && (prefer_write || !s_axi_arvalid);
  assign start_read = can_start && s_axi_arvalid && !start_write;
  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  assign s_axi_awready = take_write;
  assign s_axi_wready = take_write;
  assign s_axi_arready = take_read;

  // Start decisions
  // Nothing starts in a core reset. The reset's fall reaches each of these
  // flops alone, so a ready either rises with its access taken or stays low.
  // A ready that is already high when the core reset asserts completes its
  // transfer at the next edge, and the access is answered SLVERR.
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_sync_n) begin
      take_write <= 1'b0;
      take_read <= 1'b0;
    end else begin
      take_write <= idle && start_write && core_rst_sync_n;
      take_read <= idle && start_read && core_rst_sync_n;
    end
  end

  // Request data, loaded at the handshake
  always_ff @(posedge clk_ctrl) begin
    if (take_write) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
    end else if (take_read) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_sync_n) begin
      state <= S_IDLE;
      prefer_write <= 1'b1;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
      req <= 1'b0;
    end else begin
      // Handshake at this edge, since a valid must stay up until ready
      if (take_write) begin
        prefer_write <= 1'b0;
        if (core_reset_active || (s_axi_awaddr[1:0] != 2'b00)) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
          state <= S_RESPOND;
        end else begin
          req <= 1'b1;
          state <= S_REQUEST;
        end
      end else if (take_read) begin
        prefer_write <= 1'b1;
        if (core_reset_active || (s_axi_araddr[1:0] != 2'b00)) begin
          s_axi_rvalid <= 1'b1;
          s_axi_rdata <= '0;
          s_axi_rresp <= RESP_SLVERR;
          state <= S_RESPOND;
        end else begin
          req <= 1'b1;
          state <= S_REQUEST;
        end
      end else begin
        case (state)
          // A core reset may clear ack and set core_reset_active at different
          // edges. An ack seen first means the access was done.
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

          S_RESPOND: begin
            if (response_taken) begin
              s_axi_bvalid <= 1'b0;
              s_axi_rvalid <= 1'b0;
              state <= S_IDLE;
            end
          end

          default: begin
          end
        endcase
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
