// Pins, clocks and pin copies of the 2K derivative's bench tops, included after bench is declared

  logic clk = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic rd_valid = '0;
  logic rd_half = '0;
  logic [7:0] rd_tag = '0;
  logic [319:0] rd_data = '0;
  logic rdo_valid;
  logic rdo_last;
  logic [7:0] rdo_tag;
  logic [1:0] rdo_status;
  logic [255:0] rdo_data;
  logic rdo_ready;
  logic rdo_credit = '0;
  logic s_axi_awvalid = '0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = '0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = '0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = '0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = '0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic tck = 1'b0;
  logic tms = '0;
  logic tdi = '0;
  logic tdo;
  logic trst_n = 1'b0;
  logic scan_mode = '0;
  logic scan_en = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kloten_ecc_2k dut (
    .clk(clk),
    .clk_ctrl(clk_ctrl),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .rd_valid(rd_valid),
    .rd_half(rd_half),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .rdo_valid(rdo_valid),
    .rdo_last(rdo_last),
    .rdo_tag(rdo_tag),
    .rdo_status(rdo_status),
    .rdo_data(rdo_data),
    .rdo_ready(rdo_ready),
    .rdo_credit(rdo_credit),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core and control clocks, rising edges aligned
  initial begin
    real high_ns = real'($rtoi(bench.period_ns * 500.0)) / 1000.0;
    real low_ns = bench.period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // TAP clock, stopped unless a run needs it
  initial begin
    #3.7;
    forever begin
      if (bench.tck_enable) begin
        #10.0;
        tck = 1'b1;
        #10.0;
        tck = 1'b0;
      end else begin
        #20.0;
      end
    end
  end

  // The bench samples at the falling edge of clk and its inputs reach the
  // pins a little later, after every bench process of that edge has run
  always @(negedge clk) begin
    bench.pins.rdo_valid = rdo_valid;
    bench.pins.rdo_last = rdo_last;
    bench.pins.rdo_tag = rdo_tag;
    bench.pins.rdo_status = rdo_status;
    bench.pins.rdo_data = rdo_data;
    bench.pins.rdo_ready = rdo_ready;
    bench.pins.s_axi_awready = s_axi_awready;
    bench.pins.s_axi_wready = s_axi_wready;
    bench.pins.s_axi_bvalid = s_axi_bvalid;
    bench.pins.s_axi_bresp = s_axi_bresp;
    bench.pins.s_axi_arready = s_axi_arready;
    bench.pins.s_axi_rvalid = s_axi_rvalid;
    bench.pins.s_axi_rdata = s_axi_rdata;
    bench.pins.s_axi_rresp = s_axi_rresp;
    bench.pins.irq = irq;
    bench.pins.clk_ctrl = clk_ctrl;
    bench.step();
  end

  always @(negedge clk) begin
    #0.05;
    rst_n = bench.pins.rst_n;
    ctrl_rst_n = bench.pins.ctrl_rst_n;
    rd_valid = bench.pins.rd_valid;
    rd_half = bench.pins.rd_half;
    rd_tag = bench.pins.rd_tag;
    rd_data = bench.pins.rd_data;
    rdo_credit = bench.pins.rdo_credit;
    s_axi_awvalid = bench.pins.s_axi_awvalid;
    s_axi_awaddr = bench.pins.s_axi_awaddr;
    s_axi_wvalid = bench.pins.s_axi_wvalid;
    s_axi_wdata = bench.pins.s_axi_wdata;
    s_axi_bready = bench.pins.s_axi_bready;
    s_axi_arvalid = bench.pins.s_axi_arvalid;
    s_axi_araddr = bench.pins.s_axi_araddr;
    s_axi_rready = bench.pins.s_axi_rready;
    trst_n = bench.pins.trst_n;
    scan_mode = bench.pins.scan_mode;
    scan_en = bench.pins.scan_en;
    scan_in = bench.pins.scan_in;
  end

  // AXI handshakes at each rising edge of clk_ctrl, read before the edge acts
  always @(posedge clk_ctrl)
    bench.ctrl_edge(rst_n, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready,
                    s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp);

  always @(negedge tck) begin
    bench.tck_fall();
    #0.05;
    tms = bench.pins.tms;
    tdi = bench.pins.tdi;
  end

  always @(posedge tck) begin
    bench.pins.tdo = tdo;
    bench.tck_rise();
  end
