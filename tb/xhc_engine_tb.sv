`timescale 1ns/1ps

// Self-checking top-level testbench of the engine
module xhc_engine_tb;
  import xhc_model_pkg::*;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONFIG = 16'h0008;
  localparam logic [15:0] REG_CTX_INDEX = 16'h0010;
  localparam logic [15:0] REG_CTX_CMD = 16'h0014;
  localparam logic [15:0] REG_CTX_DATA_LO = 16'h0018;
  localparam logic [15:0] REG_CTX_DATA_HI = 16'h001C;
  localparam logic [15:0] REG_DOORBELL = 16'h1000;
  localparam logic [15:0] REG_IMAN = 16'h2000;
  localparam logic [15:0] REG_IMOD = 16'h2004;
  localparam logic [15:0] REG_ERSTSZ = 16'h2008;
  localparam logic [15:0] REG_ERSTBA_LO = 16'h2010;
  localparam logic [15:0] REG_ERSTBA_HI = 16'h2014;
  localparam logic [15:0] REG_ERDP_LO = 16'h2018;
  localparam logic [15:0] REG_ERDP_HI = 16'h201C;

  // clocks, resets and cycle counts
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic bridge_rst_n = 1'b0;
  logic test_mode = 1'b0;
  real core_period = 8.333;
  longint core_cycle = 0;
  int core_since = 0;
  int lite_since = 0;
  int link_since = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  int walkers = 4;

  // engine ports
  logic [7:0] scan_out;
  logic [3:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [3:0] irq;
  logic usb0_in_valid;
  logic usb0_in_ready;
  logic [31:0] usb0_in_data;
  logic usb0_in_last;
  logic [31:0] usb0_in_desc;
  logic usb0_out_valid;
  logic usb0_out_ready;
  logic [31:0] usb0_out_data;
  logic usb0_out_last;
  logic [31:0] usb0_out_desc;
  logic usb1_in_valid;
  logic usb1_in_ready;
  logic [31:0] usb1_in_data;
  logic usb1_in_last;
  logic [31:0] usb1_in_desc;
  logic usb1_out_valid;
  logic usb1_out_ready;
  logic [31:0] usb1_out_data;
  logic usb1_out_last;
  logic [31:0] usb1_out_desc;
  logic [63:0] bridge_w_wr_data;
  logic [7:0] bridge_w_wr_strb;
  logic [7:0] bridge_w_wr_tag;
  logic bridge_w_wr_valid;
  logic bridge_w_wr_last;
  logic bridge_w_wr_error;
  logic [63:0] bridge_w_rd_data;
  logic [7:0] bridge_w_rd_strb;
  logic [7:0] bridge_w_rd_tag;
  logic bridge_w_rd_valid;
  logic bridge_w_rd_last;
  logic bridge_w_rd_error;
  logic bridge_w_wr_credit;
  logic bridge_w_rd_credit;
  logic [63:0] bridge_e_wr_data;
  logic [7:0] bridge_e_wr_strb;
  logic [7:0] bridge_e_wr_tag;
  logic bridge_e_wr_valid;
  logic bridge_e_wr_last;
  logic bridge_e_wr_error;
  logic [63:0] bridge_e_rd_data;
  logic [7:0] bridge_e_rd_strb;
  logic [7:0] bridge_e_rd_tag;
  logic bridge_e_rd_valid;
  logic bridge_e_rd_last;
  logic bridge_e_rd_error;
  logic bridge_e_wr_credit;
  logic bridge_e_rd_credit;

  wire core_window = !core_rst_n || (!test_mode && core_since < 3);
  wire lite_window = !lite_rst_n || (!test_mode && lite_since < 3);
  wire link_window = !link_rst_n || (!test_mode && link_since < 3);

  xhc_engine dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .lite_clk(lite_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .lite_rst_n(lite_rst_n),
    .bridge_rst_n(bridge_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .usb0_in_valid(usb0_in_valid),
    .usb0_in_ready(usb0_in_ready),
    .usb0_in_data(usb0_in_data),
    .usb0_in_last(usb0_in_last),
    .usb0_in_desc(usb0_in_desc),
    .usb0_out_valid(usb0_out_valid),
    .usb0_out_ready(usb0_out_ready),
    .usb0_out_data(usb0_out_data),
    .usb0_out_last(usb0_out_last),
    .usb0_out_desc(usb0_out_desc),
    .usb1_in_valid(usb1_in_valid),
    .usb1_in_ready(usb1_in_ready),
    .usb1_in_data(usb1_in_data),
    .usb1_in_last(usb1_in_last),
    .usb1_in_desc(usb1_in_desc),
    .usb1_out_valid(usb1_out_valid),
    .usb1_out_ready(usb1_out_ready),
    .usb1_out_data(usb1_out_data),
    .usb1_out_last(usb1_out_last),
    .usb1_out_desc(usb1_out_desc),
    .bridge_w_wr_data(bridge_w_wr_data),
    .bridge_w_wr_strb(bridge_w_wr_strb),
    .bridge_w_wr_tag(bridge_w_wr_tag),
    .bridge_w_wr_valid(bridge_w_wr_valid),
    .bridge_w_wr_last(bridge_w_wr_last),
    .bridge_w_wr_error(bridge_w_wr_error),
    .bridge_w_rd_data(bridge_w_rd_data),
    .bridge_w_rd_strb(bridge_w_rd_strb),
    .bridge_w_rd_tag(bridge_w_rd_tag),
    .bridge_w_rd_valid(bridge_w_rd_valid),
    .bridge_w_rd_last(bridge_w_rd_last),
    .bridge_w_rd_error(bridge_w_rd_error),
    .bridge_w_wr_credit(bridge_w_wr_credit),
    .bridge_w_rd_credit(bridge_w_rd_credit),
    .bridge_e_wr_data(bridge_e_wr_data),
    .bridge_e_wr_strb(bridge_e_wr_strb),
    .bridge_e_wr_tag(bridge_e_wr_tag),
    .bridge_e_wr_valid(bridge_e_wr_valid),
    .bridge_e_wr_last(bridge_e_wr_last),
    .bridge_e_wr_error(bridge_e_wr_error),
    .bridge_e_rd_data(bridge_e_rd_data),
    .bridge_e_rd_strb(bridge_e_rd_strb),
    .bridge_e_rd_tag(bridge_e_rd_tag),
    .bridge_e_rd_valid(bridge_e_rd_valid),
    .bridge_e_rd_last(bridge_e_rd_last),
    .bridge_e_rd_error(bridge_e_rd_error),
    .bridge_e_wr_credit(bridge_e_wr_credit),
    .bridge_e_rd_credit(bridge_e_rd_credit)
  );

  xhc_axi_memory u_memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(core_cycle),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  xhc_link_model #(.PORT(0)) u_link0 (
    .clk(link_clk),
    .link_rst_n(link_rst_n),
    .core_rst_n(core_rst_n),
    .core_window(core_window),
    .out_valid(usb0_out_valid),
    .out_ready(usb0_out_ready),
    .out_data(usb0_out_data),
    .out_last(usb0_out_last),
    .out_desc(usb0_out_desc),
    .in_valid(usb0_in_valid),
    .in_ready(usb0_in_ready),
    .in_data(usb0_in_data),
    .in_last(usb0_in_last),
    .in_desc(usb0_in_desc)
  );

  xhc_link_model #(.PORT(1)) u_link1 (
    .clk(link_clk),
    .link_rst_n(link_rst_n),
    .core_rst_n(core_rst_n),
    .core_window(core_window),
    .out_valid(usb1_out_valid),
    .out_ready(usb1_out_ready),
    .out_data(usb1_out_data),
    .out_last(usb1_out_last),
    .out_desc(usb1_out_desc),
    .in_valid(usb1_in_valid),
    .in_ready(usb1_in_ready),
    .in_data(usb1_in_data),
    .in_last(usb1_in_last),
    .in_desc(usb1_in_desc)
  );

  xhc_bridge_check u_bridge (
    .clk(core_clk),
    .rst_n(bridge_rst_n),
    .w_wr_data(bridge_w_wr_data),
    .w_wr_strb(bridge_w_wr_strb),
    .w_wr_tag(bridge_w_wr_tag),
    .w_wr_valid(bridge_w_wr_valid),
    .w_wr_last(bridge_w_wr_last),
    .w_wr_error(bridge_w_wr_error),
    .w_rd_data(bridge_w_rd_data),
    .w_rd_strb(bridge_w_rd_strb),
    .w_rd_tag(bridge_w_rd_tag),
    .w_rd_valid(bridge_w_rd_valid),
    .w_rd_last(bridge_w_rd_last),
    .w_rd_error(bridge_w_rd_error),
    .w_wr_credit(bridge_w_wr_credit),
    .w_rd_credit(bridge_w_rd_credit),
    .e_wr_data(bridge_e_wr_data),
    .e_wr_strb(bridge_e_wr_strb),
    .e_wr_tag(bridge_e_wr_tag),
    .e_wr_valid(bridge_e_wr_valid),
    .e_wr_last(bridge_e_wr_last),
    .e_wr_error(bridge_e_wr_error),
    .e_rd_data(bridge_e_rd_data),
    .e_rd_strb(bridge_e_rd_strb),
    .e_rd_tag(bridge_e_rd_tag),
    .e_rd_valid(bridge_e_rd_valid),
    .e_rd_last(bridge_e_rd_last),
    .e_rd_error(bridge_e_rd_error),
    .e_wr_credit(bridge_e_wr_credit),
    .e_rd_credit(bridge_e_rd_credit)
  );

  // cycle counts since each reset rose; logic is out of reset from the fourth edge on, or at once in test mode
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_since <= 0;
    else if (core_since < 1000) core_since <= core_since + 1;
  end

  always @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) lite_since <= 0;
    else if (lite_since < 1000) lite_since <= lite_since + 1;
  end

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) link_since <= 0;
    else if (link_since < 1000) link_since <= link_since + 1;
  end

  // TRB fetches seen, by 64-byte line
  int trb_line_reads[longint unsigned];

  always @(posedge core_clk) begin
    if (m_axi_arvalid && m_axi_arready && m_axi_arid == 4'd0) trb_line_reads[m_axi_araddr >> 6]++;
  end

  // The engine takes B in every cycle, and holds R back only for a data read's staging. A few cycles
  // after the window are left for its output registers, and two after the last data beat for RREADY.
  longint data_read_cycle = 0;

  always @(posedge core_clk) begin
    if (u_memory.data_reads_open > 0) data_read_cycle <= core_cycle;
    if (model != null && core_since > 8) begin
      if (!m_axi_bready) fail("BREADY low outside reset");
      if (!m_axi_rready && core_cycle > data_read_cycle + 2) fail("RREADY low with no data read open");
    end
  end

  // No port accepts a transfer while the logic behind it is in reset. Responses on s_axil_ that were
  // raised may complete during a core reset, and a packet begun on usbN_out_ is finished across it
  // (checked by the link models); only a port's own reset withdraws its valid signals.
  always @(posedge core_clk) begin
    if (model != null && core_window) begin
      if (m_axi_awvalid && m_axi_awready) fail("AW handshake while the core is in reset");
      if (m_axi_wvalid && m_axi_wready) fail("W handshake while the core is in reset");
      if (m_axi_arvalid && m_axi_arready) fail("AR handshake while the core is in reset");
    end
  end

  always @(posedge lite_clk) begin
    if (model != null && (lite_window || core_window)) begin
      if (s_axil_awvalid && s_axil_awready) fail("AXI4-Lite AW handshake while its logic is in reset");
      if (s_axil_wvalid && s_axil_wready) fail("AXI4-Lite W handshake while its logic is in reset");
      if (s_axil_arvalid && s_axil_arready) fail("AXI4-Lite AR handshake while its logic is in reset");
    end
    if (model != null && lite_window) begin
      if (s_axil_bvalid && s_axil_bready) fail("AXI4-Lite B handshake while the AXI4-Lite side is in reset");
      if (s_axil_rvalid && s_axil_rready) fail("AXI4-Lite R handshake while the AXI4-Lite side is in reset");
    end
  end

  always @(posedge link_clk) begin
    if (model != null && (link_window || core_window)) begin
      if (usb0_in_valid && usb0_in_ready) fail("usb0_in handshake while its logic is in reset");
      if (usb1_in_valid && usb1_in_ready) fail("usb1_in handshake while its logic is in reset");
    end
    if (model != null && link_window) begin
      if (usb0_out_valid && usb0_out_ready) fail("usb0_out handshake while the link is in reset");
      if (usb1_out_valid && usb1_out_ready) fail("usb1_out handshake while the link is in reset");
    end
  end

  // Each software thread acts at its own small delay after the clock edge and the AXI4-Lite driver after
  // all of them, so that the order of requests never depends on the simulator's process order.
  localparam real SOFTWARE_STEP = 1.0;
  localparam real SERVICE_STEP = 1.2;
  localparam real RECOVERY_STEP = 1.4;
  localparam real CONTEXT_STEP = 1.6;
  localparam real DRIVER_STEP = 2.0;

  // software threads
  bit service_on = 0;
  bit service_busy = 0;
  bit service_hold[4] = '{0, 0, 0, 0};
  bit recovery_on = 0;

  // AXI4-Lite responses only for an access in progress. Each is OKAY, or SLVERR with read data 0 for
  // an access that had been taken when a core reset cut it.
  bit lite_wait_b = 0;
  bit lite_wait_r = 0;
  bit lite_taken_w = 0;
  bit lite_taken_r = 0;
  bit lite_cut_w = 0;
  bit lite_cut_r = 0;
  longint lite_b_count = 0;
  longint lite_r_count = 0;
  logic [1:0] lite_last_bresp = '0;
  logic [1:0] lite_last_rresp = '0;
  logic [31:0] lite_last_rdata = '0;

  always @(negedge core_rst_n) begin
    if (lite_wait_b && lite_taken_w) lite_cut_w = 1;
    if (lite_wait_r && lite_taken_r) lite_cut_r = 1;
  end

  // responses stay with their content until taken; only the AXI4-Lite reset withdraws them
  logic lite_b_waiting = 1'b0;
  logic [1:0] lite_b_held = '0;
  logic lite_r_waiting = 1'b0;
  logic [33:0] lite_r_held = '0;

  always @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      lite_b_waiting <= 1'b0;
      lite_r_waiting <= 1'b0;
    end else if (model != null) begin
      if (lite_b_waiting && !s_axil_bvalid) fail("AXI4-Lite BVALID dropped before its handshake");
      if (lite_b_waiting && s_axil_bresp != lite_b_held)
        fail($sformatf("AXI4-Lite BRESP changed from %0d to %0d before its handshake", lite_b_held, s_axil_bresp));
      if (lite_r_waiting && !s_axil_rvalid) fail("AXI4-Lite RVALID dropped before its handshake");
      if (lite_r_waiting && {s_axil_rresp, s_axil_rdata} != lite_r_held)
        fail($sformatf("AXI4-Lite R response changed from %h to %h before its handshake", lite_r_held,
                       {s_axil_rresp, s_axil_rdata}));
      lite_b_waiting <= s_axil_bvalid && !s_axil_bready;
      lite_b_held <= s_axil_bresp;
      lite_r_waiting <= s_axil_rvalid && !s_axil_rready;
      lite_r_held <= {s_axil_rresp, s_axil_rdata};
    end
  end

  // BREADY and RREADY: held low by a test, or low at random under cfg_lite_stall
  bit lite_ready_hold = 0;
  xhc_random lite_rng = null;

  initial begin : lite_ready_driver
    forever begin
      @(posedge lite_clk);
      #(DRIVER_STEP - 0.2);
      if (lite_rng == null) lite_rng = new(base_seed * 16 + 5);
      s_axil_bready = !lite_ready_hold && !(cfg_lite_stall > 0 && lite_rng.chance(cfg_lite_stall));
      s_axil_rready = !lite_ready_hold && !(cfg_lite_stall > 0 && lite_rng.chance(cfg_lite_stall));
    end
  end

  always @(posedge lite_clk) begin
    if (model != null && model.verbose && (s_axil_awvalid || s_axil_arvalid || s_axil_bvalid || s_axil_rvalid))
      $display("[%0t] lite aw %b%b w %b%b b %b ar %b%b r %b addr %h", $time, s_axil_awvalid, s_axil_awready, s_axil_wvalid,
               s_axil_wready, s_axil_bvalid, s_axil_arvalid, s_axil_arready, s_axil_rvalid,
               s_axil_awvalid ? s_axil_awaddr : s_axil_araddr);
    if (model != null) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) lite_taken_w = 1;
      if (s_axil_arvalid && s_axil_arready) lite_taken_r = 1;
      if (s_axil_bvalid && s_axil_bready) begin
        if (!lite_wait_b) fail("AXI4-Lite B response without a write in progress");
        model.lite_response(0, lite_cut_w, s_axil_bresp, '0);
        lite_last_bresp = s_axil_bresp;
        lite_b_count++;
        lite_wait_b = 0;
        lite_taken_w = 0;
        lite_cut_w = 0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (!lite_wait_r) fail("AXI4-Lite R response without a read in progress");
        model.lite_response(1, lite_cut_r, s_axil_rresp, s_axil_rdata);
        lite_last_rresp = s_axil_rresp;
        lite_last_rdata = s_axil_rdata;
        lite_r_count++;
        lite_wait_r = 0;
        lite_taken_r = 0;
        lite_cut_r = 0;
      end
    end
  end

  task automatic lite_drop();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    lite_wait_b = 0;
    lite_wait_r = 0;
    lite_taken_w = 0;
    lite_taken_r = 0;
    lite_cut_w = 0;
    lite_cut_r = 0;
  endtask

  // One write. Inputs change a little after the clock edge, never on it, because Verilator lets a
  // process resumed by an edge update a signal before the flops of that edge have sampled it.
  // done stays 0 when a reset of the AXI4-Lite side dropped the access.
  task automatic lite_write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                output bit done, output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_taken;
    bit w_taken;
    done = 0;
    while (!lite_rst_n) begin
      @(posedge lite_clk);
      #(DRIVER_STEP);
    end
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    lite_wait_b = 1;
    while (!(aw_done && w_done)) begin
      @(posedge lite_clk or negedge lite_rst_n);
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      #(DRIVER_STEP);
      if (!lite_rst_n) begin
        lite_drop();
        return;
      end
      if (aw_taken) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
    end
    forever begin
      @(posedge lite_clk or negedge lite_rst_n);
      if (!lite_rst_n) begin
        lite_drop();
        return;
      end
      if (s_axil_bvalid && s_axil_bready) break;
    end
    resp = s_axil_bresp;
    done = 1;
  endtask

  // one read; the event tells a test when the address was taken
  event lite_ar_taken;

  task automatic lite_read_raw(input logic [15:0] addr, output logic [31:0] data, output bit done,
                               output logic [1:0] resp);
    bit taken;
    done = 0;
    data = '0;
    while (!lite_rst_n) begin
      @(posedge lite_clk);
      #(DRIVER_STEP);
    end
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    lite_wait_r = 1;
    forever begin
      @(posedge lite_clk or negedge lite_rst_n);
      taken = s_axil_arvalid && s_axil_arready && lite_rst_n;
      if (taken) -> lite_ar_taken;
      #(DRIVER_STEP);
      if (!lite_rst_n) begin
        lite_drop();
        return;
      end
      if (taken) begin
        s_axil_arvalid = 1'b0;
        break;
      end
    end
    forever begin
      @(posedge lite_clk or negedge lite_rst_n);
      if (!lite_rst_n) begin
        lite_drop();
        return;
      end
      if (s_axil_rvalid && s_axil_rready) break;
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    done = 1;
  endtask


  task automatic lite_step(real step = SOFTWARE_STEP);
    @(posedge lite_clk);
    #(step);
  endtask

  // one driver process owns the AXI4-Lite port; software threads queue their accesses in order
  lite_request lite_queue[$];
  bit lite_idle = 1;

  initial begin : lite_driver
    lite_request request;
    forever begin
      @(posedge lite_clk);
      #(DRIVER_STEP);
      if (lite_queue.size() > 0) begin
        lite_idle = 0;
        request = lite_queue.pop_front();
        if (request.write) lite_write_raw(request.addr, request.data, request.strobe, request.ok, request.resp);
        else lite_read_raw(request.addr, request.data, request.ok, request.resp);
        if (!request.ok && !request.may_drop)
          fail($sformatf("AXI4-Lite %s of %h dropped", request.write ? "write" : "read", request.addr));
        if (request.ok && request.clears_ip >= 0) model.intr[request.clears_ip].ip_clear_cycle = core_cycle;
        if (request.ok && request.sets_ie >= 0) model.intr[request.sets_ie].ie_cycle = core_cycle;
        request.done = 1;
        lite_idle = (lite_queue.size() == 0);
      end
    end
  end

  // writes are posted, reads wait for their data
  function automatic lite_request lite_post(bit write, logic [15:0] addr, logic [31:0] data,
                                            logic [3:0] strobe = 4'hF);
    lite_request request = new;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    lite_queue.push_back(request);
    return request;
  endfunction

  function automatic void reg_write(logic [15:0] addr, logic [31:0] data);
    void'(lite_post(1, addr, data));
  endfunction

  task automatic lite_wait(lite_request request, real step = SOFTWARE_STEP);
    while (!request.done) lite_step(step);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input real step = SOFTWARE_STEP);
    lite_request request = lite_post(0, addr, '0);
    lite_wait(request, step);
    data = request.data;
  endtask

  task automatic lite_sync();
    while (!(lite_idle && lite_queue.size() == 0)) lite_step();
  endtask

  // keep the event service off the port
  task automatic quiet_software();
    service_on = 0;
    while (service_busy) lite_step();
  endtask

  // registers of interrupter i
  function automatic logic [15:0] intr_reg(logic [15:0] base, int index);
    return base + 16'(32 * index);
  endfunction

  // context window commands, run one at a time by their own process
  context_request context_queue[$];
  bit context_idle = 1;

  task automatic context_command(context_request request);
    logic [31:0] value;
    reg_write(REG_CTX_INDEX, {24'd0, 6'(request.endpoint), 2'(request.word)});
    if (request.write) begin
      reg_write(REG_CTX_DATA_LO, request.value[31:0]);
      reg_write(REG_CTX_DATA_HI, request.value[63:32]);
    end
    reg_write(REG_CTX_CMD, request.write ? 32'd1 : 32'd2);
    for (int k = 0; k <= 200; k++) begin
      if (k == 200) fail("context command stays busy");
      reg_read(REG_CTX_CMD, value, CONTEXT_STEP);
      if (!value[0]) break;
    end
    if (!request.write) begin
      reg_read(REG_CTX_DATA_LO, value, CONTEXT_STEP);
      request.value[31:0] = value;
      reg_read(REG_CTX_DATA_HI, value, CONTEXT_STEP);
      request.value[63:32] = value;
    end
  endtask

  initial begin : context_process
    context_request request;
    forever begin
      lite_step(CONTEXT_STEP);
      if (context_queue.size() > 0) begin
        context_idle = 0;
        request = context_queue.pop_front();
        context_command(request);
        request.done = 1;
        context_idle = (context_queue.size() == 0);
      end
    end
  end

  function automatic context_request context_post(bit write, int ep, int word, logic [63:0] value);
    context_request request = new;
    request.write = write;
    request.endpoint = ep;
    request.word = word;
    request.value = value;
    context_queue.push_back(request);
    return request;
  endfunction

  function automatic void context_write(int ep, int word, logic [63:0] value);
    void'(context_post(1, ep, word, value));
  endfunction

  task automatic context_read(input int ep, input int word, output logic [63:0] value,
                              input real step = SOFTWARE_STEP);
    context_request request = context_post(0, ep, word, '0);
    while (!request.done) lite_step(step);
    value = request.value;
  endtask

  task automatic context_sync(real step = SOFTWARE_STEP);
    while (!(context_idle && context_queue.size() == 0)) lite_step(step);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(SOFTWARE_STEP);
  endtask

  // bridge_rst_n comes from a register on core_clk, so it changes just after an edge
  task automatic bridge_reset(int cycles);
    @(posedge core_clk);
    #(SOFTWARE_STEP);
    bridge_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(SOFTWARE_STEP);
    bridge_rst_n = 1'b1;
  endtask

  // interrupter and event ring set-up
  function automatic void interrupter_start(int index, int sizes[$], int imod, bit ie);
    interrupter_state it;
    lite_request request;
    model.interrupter_setup(index, sizes);
    it = model.intr[index];
    it.imod = imod;
    it.ie = ie;
    it.ie_cycle = 64'h0FFF_FFFF_FFFF;
    reg_write(intr_reg(REG_IMOD, index), 32'(imod));
    reg_write(intr_reg(REG_ERSTSZ, index), 32'(sizes.size()));
    reg_write(intr_reg(REG_ERDP_HI, index), it.seg_base[0][63:32]);
    reg_write(intr_reg(REG_ERDP_LO, index), it.seg_base[0][31:0]);
    request = lite_post(1, intr_reg(REG_IMAN, index), {30'd0, ie, 1'b1});
    request.sets_ie = index;
    reg_write(intr_reg(REG_ERSTBA_LO, index), it.table_base[31:0]);
    it.start();
    reg_write(intr_reg(REG_ERSTBA_HI, index), it.table_base[63:32]);
  endfunction

  // transfer ring and context of one endpoint
  task automatic endpoint_start(int ep, bit in_dir, int port, int interrupter, int slots[$], int entries[$],
                                bit garbage = 1);
    longint unsigned bases[$];
    foreach (slots[k]) bases.push_back(model.ring_segment(slots[k], entries[k]));
    model.endpoint_setup(ep, in_dir, port, interrupter, bases, slots, garbage);
    context_write(ep, 0, model.context_word0(ep));
    context_write(ep, 1, model.context_word1(ep));
    context_write(ep, 2, model.eps[ep].word2);
    context_write(ep, 3, model.eps[ep].word3);
    context_sync();
  endtask

  // software hands over one Normal TRB with its buffer
  function automatic void add_trb(int ep, int length, bit ioc, bit isp = 0, bit chain = 0, int offset = 0,
                                  trb_plan plan = null);
    longint unsigned buffer = model.alloc(length + offset + 64) + offset;
    if (!model.eps[ep].in_dir) begin
      for (int k = 0; k < length; k++) model.write_byte(buffer + k, byte'(model.rng.next64()));
    end
    void'(model.enqueue(ep, buffer, length, ioc, isp, chain, 1, plan));
  endfunction

  function automatic trb_plan make_plan(int short_at = -1, int short_length = 0, int long_length = 0,
                                        bit data_error = 0);
    trb_plan plan = new;
    plan.seed = model.rng.next64();
    plan.short_at = short_at;
    plan.short_length = short_length;
    plan.long_length = long_length;
    plan.data_error = data_error;
    return plan;
  endfunction

  function automatic void doorbell(int ep);
    reg_write(REG_DOORBELL + 16'(4 * ep), 32'h0101_0101 * 32'(ep));
  endfunction

  function automatic void set_run(bit run);
    reg_write(REG_CTRL, {31'd0, run});
  endfunction

  // software side of the event rings
  task automatic service_interrupter(int index, bit clear_ip);
    interrupter_state it = model.intr[index];
    int seg;
    longint unsigned ptr;
    bit ccs;
    int count = 0;
    lite_request request;
    if (clear_ip) begin
      request = lite_post(1, intr_reg(REG_IMAN, index), {30'd0, it.ie, 1'b1});
      request.clears_ip = index;
      lite_wait(request, SERVICE_STEP);
    end
    seg = it.deq_seg;
    ptr = it.deq_ptr;
    ccs = it.deq_ccs;
    forever begin
      logic [127:0] event_trb;
      event_trb = model.get_beat(ptr >> 4);
      if (event_trb[96] != ccs) break;
      it.next_position(seg, ptr, ccs);
      count++;
    end
    if (count > 0 && it.active) begin
      it.deq_seg = seg;
      it.deq_ptr = ptr;
      it.deq_ccs = ccs;
      it.consumed += count;
      reg_write(intr_reg(REG_ERDP_HI, index), ptr[63:32]);
      it.erdp = ptr;
      request = lite_post(1, intr_reg(REG_ERDP_LO, index), ptr[31:0]);
      lite_wait(request, SERVICE_STEP);
    end
  endtask

  initial begin : event_service
    int tick;
    tick = 0;
    forever begin
      repeat (16) @(posedge core_clk);
      #(SERVICE_STEP);
      tick++;
      if (service_on && model != null) begin
        service_busy = 1;
        for (int i = 0; i < 4; i++) begin
          if (model.intr[i].active && !service_hold[i]) begin
            if (model.intr[i].ie && irq[i]) service_interrupter(i, 1);
            else if (tick % 16 == 0) service_interrupter(i, 0);
          end
        end
        service_busy = 0;
      end
    end
  end

  // software restarts endpoints after a halt or an error, past the failed TRB where the engine left it
  task automatic recover(int ep);
    endpoint_state e = model.eps[ep];
    logic [63:0] word0;
    logic [63:0] word1;
    repeat (300) @(posedge core_clk);
    #(RECOVERY_STEP);
    context_read(ep, 0, word0, RECOVERY_STEP);
    context_read(ep, 1, word1, RECOVERY_STEP);
    if (word0[63:4] != e.halt_ptr[63:4] || word0[0] != e.halt_dcs)
      fail($sformatf("endpoint %0d: dequeue pointer %h after the halt, expected %h cycle %0d",
                     ep, word0, e.halt_ptr, e.halt_dcs));
    if (word1[1:0] != 2'(e.halt_state))
      fail($sformatf("endpoint %0d: state %0d after the halt, expected %0d", ep, word1[1:0], e.halt_state));
    context_write(ep, 0, {e.resume_ptr[63:4], 3'b000, e.resume_dcs});
    context_write(ep, 1, {word1[63:2], 2'b01});
    context_sync(RECOVERY_STEP);
    model.resume(ep, e.resume_ptr, e.resume_dcs);
    doorbell(ep);
  endtask

  initial begin : recovery
    forever begin
      repeat (128) @(posedge core_clk);
      #(RECOVERY_STEP);
      if (recovery_on && model != null) begin
        for (int ep = 0; ep < 64; ep++) begin
          if (model.eps[ep].used && model.eps[ep].awaiting_recovery) recover(ep);
        end
      end
    end
  end

  // interrupt lines against the moderation rules
  logic [3:0] irq_previous = '0;
  longint irq_last_rise[4] = '{0, 0, 0, 0};
  int irq_rises[4] = '{0, 0, 0, 0};
  longint irq_pending_since[4] = '{-1, -1, -1, -1};
  int irq_answered_seen[4] = '{0, 0, 0, 0};
  longint irq_min_interval[4] = '{0, 0, 0, 0};
  longint irq_max_interval[4] = '{0, 0, 0, 0};
  longint irq_high_cycle[4] = '{0, 0, 0, 0};

  interrupter_state irq_it;
  longint irq_due = 0;
  longint irq_window_end = 0;
  longint irq_interval = 0;

  always @(posedge core_clk) begin
    if (model != null && core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        irq_it = model.intr[i];
        if (!irq_it.active) begin
          irq_rises[i] = 0;
          irq_answered_seen[i] = 0;
          irq_pending_since[i] = -1;
          irq_last_rise[i] = core_cycle;
          continue;
        end
        if (irq_it.answered != irq_answered_seen[i]) begin
          irq_answered_seen[i] = irq_it.answered;
          if (irq_pending_since[i] < 0) irq_pending_since[i] = irq_it.last_answer_cycle;
        end
        if (irq_pending_since[i] >= 0 &&
            (irq_pending_since[i] <= irq_last_rise[i] + 8 || irq_pending_since[i] <= irq_it.ip_clear_cycle + 8))
          irq_pending_since[i] = (irq_it.last_answer_cycle > irq_pending_since[i] &&
                                  irq_it.last_answer_cycle > irq_last_rise[i] + 8 &&
                                  irq_it.last_answer_cycle > irq_it.ip_clear_cycle + 8) ? irq_it.last_answer_cycle : -1;
        if (irq[i] && !irq_previous[i]) begin
          irq_interval = core_cycle - irq_last_rise[i];
          if (irq_it.answered == 0 || (irq_rises[i] > 0 && irq_it.last_answer_cycle < irq_last_rise[i] - 16))
            fail($sformatf("irq[%0d] raised with no new event", i));
          if (irq_rises[i] > 0 && irq_it.imod > 0 && irq_interval < 32 * (irq_it.imod - 1))
            fail($sformatf("irq[%0d] raised %0d cycles after the last, IMOD %0d allows no less than %0d",
                           i, irq_interval, irq_it.imod, 32 * (irq_it.imod - 1)));
          if (irq_rises[i] > 1) begin
            if (irq_min_interval[i] == 0 || irq_interval < irq_min_interval[i]) irq_min_interval[i] = irq_interval;
            if (irq_interval > irq_max_interval[i]) irq_max_interval[i] = irq_interval;
          end
          irq_rises[i]++;
          irq_last_rise[i] = core_cycle;
          irq_pending_since[i] = -1;
        end
        if (irq[i] && !irq_it.ie && core_cycle > irq_it.ie_cycle + 16) fail($sformatf("irq[%0d] high with IE clear", i));

        // a pending event must raise IP once the moderation counter has run out
        if (irq[i]) irq_high_cycle[i] = core_cycle;
        if (!irq[i] && irq_it.ie && core_cycle > irq_it.ie_cycle + 16 && irq_pending_since[i] >= 0 &&
            core_cycle > irq_high_cycle[i] + 32) begin
          irq_due = irq_pending_since[i];
          irq_window_end = irq_last_rise[i] + 32 * (irq_it.imod + 1);
          if (irq_window_end > irq_due) irq_due = irq_window_end;
          irq_window_end = irq_it.ip_clear_cycle + 32 * (irq_it.imod + 1);
          if (irq_window_end > irq_due) irq_due = irq_window_end;
          if (core_cycle > irq_due + 48)
            fail($sformatf("irq[%0d] not raised for an event written in cycle %0d (IMOD %0d)",
                           i, irq_pending_since[i], irq_it.imod));
        end
      end
    end
    if (model != null && model.verbose && irq != irq_previous) $display("[%0t] cycle %0d irq %b", $time, core_cycle, irq);
    irq_previous <= irq;
  end

  // progress, end of run and checks common to every test
  task automatic wait_done(longint limit, string what);
    longint start = core_cycle;
    while (!model.all_done()) begin
      wait_core(64);
      if (core_cycle - start > limit) fail($sformatf("%s did not finish:%s", what, model.progress()));
    end
  endtask

  // a test that forces parking asks for at least this many endpoints of each port with word 3 written by the engine
  int word3_written_needed[2] = '{0, 0};

  // Context word 3 keeps software's value until the engine parks the endpoint. A park may happen in any
  // run with IN endpoints, so a changed word must hold the progress inside one of the endpoint's IN TRBs.
  function automatic string word3_fault(int ep, logic [63:0] word);
    endpoint_state e = model.eps[ep];
    int requests = int'(word[3:1]);
    int answered = int'(word[24:8]);
    int unrequested = int'(word[48:32]);
    if (word == e.word3) return "";
    if (!e.in_dir) return "written for an OUT endpoint";
    if (!word[0]) return "written without its valid bit";
    if (requests > 4) return "more than four requests outstanding";
    if (word[7:6] != 2'd0 || word[31:25] != 7'd0 || word[63:49] != 15'd0) return "reserved bits set";
    foreach (e.recs[j]) begin
      trb_record r = e.recs[j];
      int due = r.length - answered - unrequested;

      // bytes requested and not yet answered are exactly what the outstanding requests cover
      if (!r.in_dir || r.skipped || r.bad_type || r.length == 0 || due < 0) continue;
      if (word[5] && !r.data_error) continue;
      if (word[4] && (r.short_at < 0 || due == 0)) continue;
      if (!word[4] && (due < requests || due > 1024 * requests)) continue;
      return "";
    end
    return "fits no IN TRB of the endpoint";
  endfunction

  task automatic check_contexts();
    int word3_written[2] = '{0, 0};
    foreach (model.eps[ep]) begin
      endpoint_state e = model.eps[ep];
      if (e.used) begin
        logic [63:0] word;
        logic [63:0] expect_word;
        context_read(ep, 0, word);
        expect_word = model.context_word0(ep);
        if (word[63:4] != expect_word[63:4] || word[0] != expect_word[0])
          fail($sformatf("endpoint %0d: context word 0 is %h, expected %h", ep, word, expect_word));
        context_read(ep, 1, word);
        expect_word = model.context_word1(ep);
        if (word != expect_word) fail($sformatf("endpoint %0d: context word 1 is %h, expected %h", ep, word, expect_word));
        context_read(ep, 2, word);
        if (word != e.word2) fail($sformatf("endpoint %0d: context word 2 is %h, expected %h", ep, word, e.word2));
        context_read(ep, 3, word);
        if (word3_fault(ep, word) != "")
          fail($sformatf("endpoint %0d: context word 3 is %h, software wrote %h, and the engine's value %s", ep, word,
                         e.word3, word3_fault(ep, word)));
        if (word != e.word3) word3_written[e.port]++;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (word3_written[p] < word3_written_needed[p])
        fail($sformatf("context word 3 written for %0d endpoints of port %0d, so no IN endpoint of that port was parked",
                       word3_written[p], p));
    end
  endtask

  // Interrupter status. After a reset nothing is pending, full or failed. At the end no ring access has
  // failed since software last cleared ERR.
  task automatic check_interrupters(bit fresh, string when);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[11:8] != 4'd0 || (fresh && value[7:4] != 4'd0)) fail($sformatf("STATUS reads %h %s", value, when));
    for (int i = 0; i < 4; i++) begin
      reg_read(intr_reg(REG_IMAN, i), value);
      if (value[2] != 1'b0 || (fresh && value[0] != 1'b0)) fail($sformatf("IMAN %0d reads %h %s", i, value, when));
    end
  endtask

  task automatic wait_halted();
    logic [31:0] status;
    for (int k = 0; k < 400; k++) begin
      reg_read(REG_STATUS, status);
      if (status[0]) return;
      wait_core(32);
    end
    fail("STATUS.HALTED not set after RUN was cleared");
  endtask

  task automatic finish_run(longint limit = 90000);
    longint reads;
    longint writes;
    wait_done(limit, test_name);
    set_run(0);
    wait_halted();
    wait_core(200);
    reads = u_memory.reads;
    writes = u_memory.writes;
    wait_core(600);
    if (u_memory.reads != reads || u_memory.writes != writes) fail("AXI traffic after the engine reported HALTED");
    if (!u_memory.idle()) fail("AXI transactions left open at the end");
    if (!u_link0.idle() || !u_link1.idle()) fail("IN answers left over at the end");
    model.final_check(core_cycle);
    recovery_on = 0;
    check_contexts();
    check_interrupters(0, "at the end");
    $display("[%0t] checked %0d events, %0d OUT packets, %0d IN requests, %0d AXI reads, %0d AXI writes, %0d bridge cycles, %0d SLVERR",
             $time, model.events_total, u_link0.out_packets + u_link1.out_packets,
             u_link0.in_requests + u_link1.in_requests, u_memory.reads, u_memory.writes, u_bridge.checked,
             model.lite_errors);
    $display("irq rises %0d %0d %0d %0d", irq_rises[0], irq_rises[1], irq_rises[2], irq_rises[3]);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic boot();
    logic [31:0] value;
    wait_core(12);
    reg_read(REG_CONFIG, value);
    walkers = int'(value[3:0]);
    if (walkers < 4 || walkers > 6 || value[7:4] != 4'd4 || value[15:8] != 8'd64)
      fail($sformatf("CONFIG reads %h", value));
    reg_read(REG_STATUS, value);
    if (value[0] != 1'b1 || value[1] != 1'b0) fail($sformatf("STATUS reads %h after reset", value));
    reg_read(REG_CTRL, value);
    if (value != 32'd0) fail($sformatf("CTRL reads %h after reset", value));
    check_interrupters(1, "after reset");
    service_on = 1;
    recovery_on = 1;
  endtask

  // four bulk streams, one endpoint each: port 0 OUT and IN, port 1 OUT and IN
  int stream_ep[4] = '{1, 2, 3, 4};

  task automatic streams_start(int trbs, int length, int imod);
    for (int i = 0; i < 4; i++) interrupter_start(i, '{trbs + 8}, imod, 1);
    for (int s = 0; s < 4; s++) begin
      endpoint_start(stream_ep[s], s % 2, s / 2, s, '{trbs + 2}, '{s}, 1);
      for (int k = 0; k < trbs; k++) add_trb(stream_ep[s], length, 1);
    end
    set_run(1);
    for (int s = 0; s < 4; s++) doorbell(stream_ep[s]);
  endtask

  task automatic wait_stream_bytes(longint bytes, longint limit);
    longint start = core_cycle;
    forever begin
      bit all = 1;
      for (int s = 0; s < 4; s++) if (model.eps[stream_ep[s]].bytes < bytes) all = 0;
      if (all) return;
      wait_core(8);
      if (core_cycle - start > limit) fail($sformatf("streams stalled:%s", model.progress()));
    end
  endtask

  // tests
  task automatic test_workload();
    longint total = 3 * 65536;
    longint bytes_start[4];
    real time_start;
    real time_end;
    int minimum = 0;
    logic [31:0] status;
    streams_start(3, 65536, 4);
    wait_stream_bytes(total * 15 / 100, 100000);
    for (int s = 0; s < 4; s++) bytes_start[s] = model.eps[stream_ep[s]].bytes;
    time_start = $realtime;
    reg_read(REG_STATUS, status);
    if (status[0] != 1'b0) fail($sformatf("STATUS %h reports HALTED while the walkers stream", status));
    forever begin
      bit any = 0;
      for (int s = 0; s < 4; s++) if (model.eps[stream_ep[s]].bytes >= total * 85 / 100) any = 1;
      if (any) break;
      wait_core(8);
    end
    time_end = $realtime;
    for (int s = 0; s < 4; s++) begin
      int rate = int'(real'(model.eps[stream_ep[s]].bytes - bytes_start[s]) * 1000.0 / (time_end - time_start));
      string direction = (s % 2) ? "IN" : "OUT";
      $display("stream port %0d %s: %0d MB/s over %0.1f us", s / 2, direction, rate, (time_end - time_start) / 1000.0);
      if (s == 0 || rate < minimum) minimum = rate;
    end
    $display("FIGURE min_stream_mbps %0d", minimum);
    finish_run();
  endtask

  // One AXI4-Lite access driven straight onto the port with its response held back (BREADY or RREADY
  // low), returning once the port has taken it.
  task automatic lite_held_access(bit write, logic [15:0] addr, logic [31:0] data);
    lite_ready_hold = 1;
    lite_step(DRIVER_STEP);
    lite_step(DRIVER_STEP);
    if (write) begin
      s_axil_awaddr = addr;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      lite_wait_b = 1;
    end else begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      lite_wait_r = 1;
    end
    for (int k = 0; k <= 40 && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid); k++) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      if (k == 40) fail($sformatf("AXI4-Lite %s of %h not taken", write ? "write" : "read", addr));
      @(posedge lite_clk);
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      ar_taken = s_axil_arvalid && s_axil_arready;
      #(DRIVER_STEP);
      if (aw_taken) s_axil_awvalid = 1'b0;
      if (w_taken) s_axil_wvalid = 1'b0;
      if (ar_taken) s_axil_arvalid = 1'b0;
    end
  endtask

  // the response of a held access, after its ready is raised
  task automatic lite_held_response(bit write, longint count_before, int limit, string what);
    lite_ready_hold = 0;
    for (int k = 0; k < limit; k++) begin
      if ((write ? lite_b_count : lite_r_count) != count_before) return;
      wait_core(1);
    end
    fail($sformatf("AXI4-Lite %s got no response", what));
  endtask

  // an OUT data packet half sent on port 0 and an IN answer half taken on port 1
  function automatic bit packets_in_flight();
    return u_link0.words.size() >= 2 && u_link0.words.size() + 4 < ((int'(u_link0.first_desc[10:0]) + 3) / 4) &&
           u_link1.current != null && u_link1.word >= 2 && u_link1.word + 4 < (u_link1.current.length + 3) / 4;
  endfunction

  task automatic drain_links(string when);
    for (int k = 0; k < 200 && !(u_link0.idle() && (u_link1.idle() || u_link1.answer_paused)); k++) wait_core(64);
    if (u_link0.words.size() > 0 || u_link1.words.size() > 0)
      fail($sformatf("OUT packet begun before the core reset not finished %s: port 0 at beat %0d, port 1 at beat %0d",
                     when, u_link0.words.size(), u_link1.words.size()));
    if (!(u_link0.idle() && (u_link1.idle() || u_link1.answer_paused)))
      fail($sformatf("IN answers not taken %s", when));
  endtask

  // Two core resets in mid-traffic. The first cuts a register write held with BREADY low, an OUT
  // packet on port 0 and an IN answer on port 1, whose rest the link offers only once new requests of
  // the same endpoint are out. The second cuts a register read held with RREADY low.
  task automatic test_reset_core();
    logic [31:0] status;
    logic [63:0] saved[4][4];
    longint unsigned allowed[4][$];
    lite_request request;
    longint count_before;
    longint requests;
    longint start;
    bit placed = 0;
    bit status_posted = 0;
    cfg_link_stall = 10;
    streams_start(10, 4096, 2);
    for (int s = 0; s < 4; s++) begin
      endpoint_state e = model.eps[stream_ep[s]];
      saved[s][2] = e.word2;
      saved[s][3] = e.word3;
      saved[s][1] = model.context_word1(stream_ep[s]);
      allowed[s].push_back({e.seg_base[0][63:4], 4'b0001});
    end
    wait_stream_bytes(6000, 100000);
    quiet_software();
    lite_sync();
    u_link1.pause_cut_answer = 1;

    // write taken, then the reset one core cycle later while both packets are in flight
    for (int attempt = 0; attempt < 20 && !placed; attempt++) begin
      start = core_cycle;
      while (!packets_in_flight()) begin
        @(posedge link_clk);
        if (core_cycle - start > 20000) fail("no moment with an OUT and an IN packet in flight for the core reset");
      end
      count_before = lite_b_count;
      lite_held_access(1, intr_reg(REG_IMOD, 3), 32'd2);
      wait_core(1);
      #(0.37);
      if (packets_in_flight()) begin
        // context word 0 may rest on any TRB boundary reached so far
        for (int s = 0; s < 4; s++) begin
          endpoint_state e = model.eps[stream_ep[s]];
          foreach (e.recs[j]) allowed[s].push_back({e.recs[j].addr[63:4], 3'b000, e.recs[j].dcs});
          allowed[s].push_back({e.walk_ptr[63:4], 3'b000, e.walk_dcs});
        end
        model.core_reset();
        u_link0.stray_endpoint = stream_ep[1];
        u_link0.stray_after_core_reset = 1;
        core_rst_n = 1'b0;
        placed = 1;
      end else begin
        lite_held_response(1, count_before, 200, "write held with BREADY low");
      end
    end
    if (!placed) fail("core reset not placed inside an OUT and an IN packet in 20 attempts");
    $display("[%0t] core reset with OUT packet at beat %0d on port 0, IN answer at beat %0d on port 1", $time,
             u_link0.words.size(), u_link1.word);

    // the held response is taken during the reset; the next access waits across its end
    wait_core(6);
    lite_ready_hold = 0;
    for (int k = 0; k < 8; k++) begin
      wait_core(1);
      if (!status_posted && lite_b_count != count_before) begin
        request = lite_post(0, REG_STATUS, '0);
        status_posted = 1;
      end
    end
    #(1.11);
    core_rst_n = 1'b1;
    lite_held_response(1, count_before, 400, "write taken before the core reset");
    $display("[%0t] write cut by the core reset answered %s", $time, choose(lite_last_bresp == 2'b10, "SLVERR", "OKAY"));
    if (!status_posted) request = lite_post(0, REG_STATUS, '0);
    lite_wait(request);
    status = request.data;
    if (status[0] != 1'b1) fail($sformatf("STATUS %h after the core reset, HALTED expected", status));
    reg_read(REG_CTRL, status);
    if (status != 32'd0) fail($sformatf("CTRL %h after the core reset", status));
    check_interrupters(1, "after the core reset");

    // context memory keeps its contents
    for (int s = 0; s < 4; s++) begin
      logic [63:0] word;
      bit found = 0;
      context_read(stream_ep[s], 0, word);
      for (int k = 0; k < allowed[s].size(); k++)
        if (word[63:4] == allowed[s][k][63:4] && word[0] == allowed[s][k][0]) found = 1;
      if (!found) fail($sformatf("endpoint %0d: context word 0 %h after the core reset is no TRB boundary",
                                 stream_ep[s], word));
      for (int w = 1; w < 3; w++) begin
        context_read(stream_ep[s], w, word);
        if (word != saved[s][w])
          fail($sformatf("endpoint %0d: context word %0d %h after the core reset, expected %h",
                         stream_ep[s], w, word, saved[s][w]));
      end
      context_read(stream_ep[s], 3, word);
      if (word3_fault(stream_ep[s], word) != "")
        fail($sformatf("endpoint %0d: context word 3 %h after the core reset, software wrote %h, and the engine's value %s",
                       stream_ep[s], word, saved[s][3], word3_fault(stream_ep[s], word)));
    end

    // the OUT packet was finished; stale answers of old requests drain and are dropped
    drain_links("after the core reset");
    if (u_link0.cut_packets_finished != 1)
      fail($sformatf("%0d OUT packets of port 0 finished across the core reset, expected 1", u_link0.cut_packets_finished));
    if (!u_link1.answer_paused) fail("IN answer of port 1 not held after the core reset");

    // new requests of the cut answer's endpoint go out, then the link offers the rest of the cut answer
    service_on = 1;
    $display("[%0t] core reset checked, restarting", $time);
    requests = u_link1.in_requests;
    streams_start(4, 4096, 2);
    start = core_cycle;
    while (u_link1.in_requests == requests) begin
      wait_core(8);
      if (core_cycle - start > 20000) fail("no IN request on port 1 after the core reset");
    end
    u_link1.release_cut_answer = 1;
    start = core_cycle;
    while (u_link1.cut_answers_finished == 0) begin
      wait_core(8);
      if (core_cycle - start > 20000) fail("rest of the cut IN answer on port 1 not taken after the core reset");
    end
    u_link1.pause_cut_answer = 0;
    wait_stream_bytes(5000, 100000);

    // second reset: a read held with RREADY low
    quiet_software();
    lite_sync();
    count_before = lite_r_count;
    lite_held_access(0, intr_reg(REG_IMOD, 1), '0);
    wait_core(1);
    #(0.37);
    model.core_reset();
    core_rst_n = 1'b0;
    wait_core(6);
    lite_ready_hold = 0;
    wait_core(8);
    #(1.11);
    core_rst_n = 1'b1;
    lite_held_response(0, count_before, 400, "read taken before the core reset");
    $display("[%0t] read cut by the core reset answered %s data %h", $time,
             choose(lite_last_rresp == 2'b10, "SLVERR", "OKAY"), lite_last_rdata);
    if (lite_last_rresp == 2'b00 && lite_last_rdata[15:0] != 16'd2)
      fail($sformatf("read of IMOD 1 completed before the core reset with data %h, 2 expected", lite_last_rdata));
    reg_read(REG_STATUS, status);
    if (status[0] != 1'b1) fail($sformatf("STATUS %h after the second core reset, HALTED expected", status));
    drain_links("after the second core reset");
    service_on = 1;
    streams_start(3, 4096, 2);
    core_reset_out_held(3);
    core_reset_out_held(4);
    finish_run();
  endtask

  // Core reset inside an OUT packet of port 1 that the link then holds with usb1_out_ready low for
  // 3000 link cycles. Software restarts the port's OUT stream as soon as the core is out of reset, so
  // new packets are ready long before the cut one can finish. They must wait for it, and the cut packet
  // and every new one must come out whole. The second such reset cuts the first packet that the buffer
  // carries after the first one has cleared it.
  task automatic core_reset_out_held(int number);
    longint start;
    longint cut_before = u_link1.cut_packets_finished;
    longint packets_before;
    quiet_software();
    lite_sync();
    start = core_cycle;
    while (!(u_link1.words.size() >= 2 && !u_link1.first_desc[11] &&
             u_link1.words.size() + 8 < (int'(u_link1.first_desc[10:0]) + 3) / 4)) begin
      @(posedge link_clk);
      if (core_cycle - start > 20000) fail($sformatf("no OUT packet in flight on port 1 for core reset %0d", number));
    end
    #(0.37);
    u_link1.hold_out = 1;
    model.core_reset();
    core_rst_n = 1'b0;
    $display("[%0t] core reset %0d with OUT packet at beat %0d on port 1, held by the link", $time, number,
             u_link1.words.size());
    wait_core(6);
    #(1.11);
    core_rst_n = 1'b1;

    // only the OUT stream restarts; IN endpoints would meet answers to requests sent before the reset
    wait_core(4);
    service_on = 1;
    interrupter_start(2, '{11}, 2, 1);
    endpoint_start(stream_ep[2], 0, 1, 2, '{5}, '{2}, 1);
    for (int k = 0; k < 3; k++) add_trb(stream_ep[2], 4096, 1);
    set_run(1);
    doorbell(stream_ep[2]);

    packets_before = u_link1.out_packets;
    repeat (3000) @(posedge link_clk);
    if (u_link1.out_packets != packets_before || u_link1.words.size() == 0)
      fail("OUT packet of port 1 moved while the link held usb1_out_ready low");
    u_link1.hold_out = 0;
    start = core_cycle;
    while (u_link1.cut_packets_finished == cut_before) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail($sformatf("OUT packet of port 1 cut by core reset %0d not finished", number));
    end
    $display("[%0t] OUT packet of port 1 cut by core reset %0d finished", $time, number);
  endtask

  // The link reset comes while the mover is part way through an OUT packet of port 0 and an IN write
  // burst is held open with WREADY low, so a withdrawn W burst would be seen.
  task automatic test_reset_link();
    logic [31:0] value;
    bit busy[4];
    longint start;
    longint taken = 0;
    int offset = -1;
    streams_start(12, 4096, 2);
    wait_stream_bytes(8192, 100000);
    start = core_cycle;
    while (!(offset >= 528 && offset < 544)) begin
      wait_core(1);
      if (u_memory.r_taken != taken && u_memory.r_taken_id == 2) offset = model.out_packet_offset(u_memory.r_taken_addr);
      taken = u_memory.r_taken;
      if (core_cycle - start > 20000) fail("no data read of port 0 reached the middle of a packet");
    end
    u_memory.w_hold_request = 1;
    start = core_cycle;
    while (!u_memory.w_hold) begin
      wait_core(1);
      if (core_cycle - start > 2000) fail("no IN write burst opened to hold across the link reset");
    end
    if (u_memory.r_taken_id == 2) offset = model.out_packet_offset(u_memory.r_taken_addr);
    for (int s = 0; s < 4; s++) busy[s] = !model.endpoint_done(stream_ep[s]);
    #(0.77);
    $display("[%0t] link reset with %0d bytes of an OUT packet of port 0 read and a W burst held since cycle %0d",
             $time, offset + 16, u_memory.w_hold_cycle);
    model.link_reset();
    u_link0.stray_endpoint = stream_ep[1];
    u_link0.stray_after_link_reset = 1;
    link_rst_n = 1'b0;
    repeat (8) @(posedge link_clk);
    #(SOFTWARE_STEP);
    reg_read(REG_STATUS, value);
    if (value[1] != 1'b1) fail($sformatf("STATUS %h during the link reset, LINK_RESET expected", value));
    reg_read(REG_CTRL, value);
    if (value != 32'd1) fail($sformatf("CTRL %h during the link reset", value));
    repeat (24) @(posedge link_clk);
    #(3.3);
    link_rst_n = 1'b1;
    wait_core(40);
    u_memory.w_hold_request = 0;
    u_memory.w_hold = 0;
    wait_core(80);
    reg_read(REG_STATUS, value);
    if (value[1] != 1'b0) fail($sformatf("STATUS %h after the link reset", value));
    wait_done(90000, "recovery after the link reset");
    for (int s = 0; s < 4; s++) begin
      if (busy[s] && model.eps[stream_ep[s]].link_errors != 1)
        fail($sformatf("endpoint %0d: %0d transaction errors for the link reset, expected one",
                       stream_ep[s], model.eps[stream_ep[s]].link_errors));
    end
    finish_run();
  endtask

  task automatic test_reset_lite();
    logic [31:0] value;
    lite_request request;
    streams_start(6, 4096, 3);
    wait_stream_bytes(4096, 100000);
    quiet_software();
    reg_write(REG_CTX_INDEX, 32'h0000_00A6);
    lite_sync();

    // reset while a read waits for its data
    request = lite_post(0, intr_reg(REG_IMOD, 1), '0);
    request.may_drop = 1;
    @(lite_ar_taken);
    #(0.61);
    lite_rst_n = 1'b0;
    lite_wait(request);
    if (request.ok) fail("AXI4-Lite read completed across its reset");
    repeat (8) @(posedge lite_clk);
    #(2.9);
    lite_rst_n = 1'b1;

    // first access straight after the reset, then register contents
    reg_read(intr_reg(REG_IMOD, 1), value);
    if (value[15:0] != 16'd3) fail($sformatf("IMOD 1 reads %h after the AXI4-Lite reset", value));
    reg_read(REG_CTX_INDEX, value);
    if (value[7:0] != 8'hA6) fail($sformatf("CTX_INDEX reads %h after the AXI4-Lite reset", value));
    reg_read(REG_CTRL, value);
    if (value != 32'd1) fail($sformatf("CTRL reads %h after the AXI4-Lite reset", value));
    reg_read(intr_reg(REG_ERSTSZ, 2), value);
    if (value[15:0] != 16'd1) fail($sformatf("ERSTSZ 2 reads %h after the AXI4-Lite reset", value));
    reg_read(intr_reg(REG_IMAN, 0), value);
    if (value[1] != 1'b1) fail($sformatf("IMAN 0 reads %h after the AXI4-Lite reset", value));
    service_on = 1;
    finish_run();
  endtask

  // Test mode with scan_en low: the resets skip their synchronizers, and the engine works as usual.
  // The run then leaves test mode through a full reset.
  task automatic test_mode_phase();
    logic [31:0] value;
    lite_request request;
    streams_start(2, 3000, 1);
    wait_done(60000, "transfers in test mode");
    set_run(0);
    wait_halted();
    quiet_software();
    lite_sync();

    // link reset while idle; the stray packet offered as it ends must be dropped
    repeat (2) @(posedge link_clk);
    #(0.77);
    u_link0.stray_endpoint = stream_ep[1];
    u_link0.stray_after_link_reset = 1;
    link_rst_n = 1'b0;
    repeat (6) begin
      @(posedge link_clk);
      #(1.0);
      if (usb0_in_ready || usb1_in_ready || usb0_out_valid || usb1_out_valid)
        fail("link stream ready or valid high during the link reset in test mode");
    end
    #(2.3);
    link_rst_n = 1'b1;
    @(posedge link_clk);
    #(1.0);
    if (!(usb0_in_ready && usb1_in_ready))
      fail("link IN streams not ready in the first cycle after the link reset in test mode");

    // AXI4-Lite reset with a read waiting to be offered as it ends
    lite_step(DRIVER_STEP + 0.3);
    lite_rst_n = 1'b0;
    request = lite_post(0, intr_reg(REG_IMOD, 0), '0);
    repeat (6) @(posedge lite_clk);
    #(3.1);
    lite_rst_n = 1'b1;
    lite_wait(request);
    if (request.data[15:0] != 16'd1) fail($sformatf("IMOD 0 reads %h after the AXI4-Lite reset in test mode", request.data));

    // pass-through reset, checked by its own monitor
    bridge_reset(5);
    wait_core(20);
    for (int k = 0; k < 200 && !u_link0.idle(); k++) wait_core(16);
    if (!u_link0.idle()) fail("stray packet not taken after the link reset in test mode");

    // full reset out of test mode
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS %h before leaving test mode", value));
    wait_core(1);
    #(1.9);
    model.core_reset();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    bridge_rst_n = 1'b0;
    wait_core(6);
    test_mode = 1'b0;
    wait_core(6);
    #(1.1);
    bridge_rst_n = 1'b1;
    #(11.1);
    core_rst_n = 1'b1;
    #(7.7);
    link_rst_n = 1'b1;
    #(21.5);
    lite_rst_n = 1'b1;
    boot();
    $display("[%0t] test mode checked, full reset into functional mode", $time);
  endtask

  // Every release offers a beat and a credit on each bus in its first cycle; the monitor counts those
  // that came out two cycles later.
  task automatic test_reset_bridge();
    longint first_seen;
    if (test_mode) test_mode_phase();
    first_seen = u_bridge.first_after_release;
    streams_start(6, 4096, 2);
    wait_stream_bytes(6000, 100000);
    bridge_reset(7);
    wait_core(40);
    bridge_reset(1);
    wait_core(10);
    if (u_bridge.first_after_release != first_seen + 2)
      fail($sformatf("%0d of 2 pass-through releases passed the beats and credits of their first cycle",
                     u_bridge.first_after_release - first_seen));
    finish_run();
  endtask

  // rings that wrap through link TRBs placed in the middle of a prefetch line
  task automatic test_ring_wrap();
    int ring_ep[6] = '{5, 6, 7, 8, 14, 15};
    int total = 24;
    int sent[6] = '{0, 0, 0, 0, 0, 0};
    int round = 0;
    for (int i = 0; i < 4; i++) interrupter_start(i, '{6, 6}, 1, 1);
    endpoint_start(5, 0, 0, 0, '{4, 5}, '{2, 1});
    endpoint_start(6, 1, 1, 1, '{4, 5}, '{2, 1});
    endpoint_start(7, 1, 0, 2, '{7}, '{3});
    endpoint_start(8, 0, 1, 3, '{5}, '{0});
    endpoint_start(14, 0, 0, 1, '{5}, '{2});
    endpoint_start(15, 1, 1, 2, '{6}, '{1});
    set_run(1);
    forever begin
      bit all = 1;
      for (int i = 0; i < 6; i++) begin
        int ep = ring_ep[i];
        int batch = model.rng.range(1, 3);
        int added = 0;
        while (sent[i] < total && sent[i] - model.consumed(ep) < model.room(ep) && added < batch) begin
          int length = model.rng.range(1, 2500);
          add_trb(ep, length, 1, 0, 0, model.rng.range(0, 20));
          sent[i]++;
          added++;
        end
        if (added > 0) doorbell(ep);
        if (sent[i] < total) all = 0;
      end
      if (all) break;

      // every other round the walkers run dry and stop anywhere, also just past a link TRB, where the
      // dequeue pointer they write back is checked
      round++;
      if (round % 2 == 0) begin
        wait_done(50000, "ring wrap round");
        set_run(0);
        wait_halted();
        wait_core(100);
        foreach (ring_ep[i]) begin
          logic [63:0] word;
          logic [63:0] expect_word = model.context_word0(ring_ep[i]);
          context_read(ring_ep[i], 0, word);
          if (word[63:4] != expect_word[63:4] || word[0] != expect_word[0])
            fail($sformatf("endpoint %0d: dequeue pointer %h on an empty ring, expected %h", ring_ep[i], word, expect_word));
        end
        set_run(1);
        foreach (ring_ep[i]) doorbell(ring_ep[i]);
      end else begin
        wait_core(model.rng.range(20, 300));
      end
    end
    finish_run();
  endtask

  // Round-robin assignment. All walkers but one hold OUT endpoints with 8 KB TRBs that cannot finish,
  // because the link takes no port 0 packets and the OUT buffer holds 2 KB. The last walker taken holds
  // IN endpoint 40 on port 1, whose answer the link holds back. Endpoints 44, 39 and 41 are rung
  // meanwhile. OUT endpoints are never parked, so parking endpoint 40 frees exactly one walker, which
  // must serve them one after another as 41, 44, 39.
  task automatic check_assignment_order();
    int busy[$];
    int queued[3] = '{44, 39, 41};
    int order[3] = '{41, 44, 39};
    longint start;
    longint requests;
    longint parking_allowed;
    for (int k = 0; k < walkers - 1; k++) busy.push_back(45 + k);
    u_link0.hold_out = 1;
    u_link1.answers_allowed = 0;
    foreach (busy[k]) begin
      endpoint_start(busy[k], 0, 0, k % 4, '{6}, '{k % 4});
      add_trb(busy[k], 8192, 1);
    end
    endpoint_start(40, 1, 1, 0, '{6}, '{1});
    add_trb(40, 512, 1);
    foreach (queued[k]) begin
      endpoint_start(queued[k], 0, 1, k, '{6}, '{k + 1});
      add_trb(queued[k], 300 + 200 * k, 1, 0, 0, 5 * k);
    end
    set_run(1);

    // walkers taken one by one, each OUT walker seen by its first TRB fetch
    foreach (busy[k]) begin
      longint unsigned line = model.eps[busy[k]].seg_base[0] >> 6;
      doorbell(busy[k]);
      start = core_cycle;
      while (!trb_line_reads.exists(line)) begin
        wait_core(8);
        if (core_cycle - start > 4000) fail($sformatf("no TRB fetch for endpoint %0d", busy[k]));
      end
    end
    requests = u_link1.in_requests;
    doorbell(40);
    start = core_cycle;
    while (u_link1.in_requests == requests) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("no IN request for endpoint 40");
    end
    parking_allowed = core_cycle + 512;
    foreach (queued[k]) doorbell(queued[k]);
    lite_sync();

    // nothing is served before endpoint 40 may park, and parking it frees one walker
    start = core_cycle;
    while (!(model.endpoint_done(39) && model.endpoint_done(41) && model.endpoint_done(44))) begin
      foreach (queued[k]) begin
        endpoint_state e = model.eps[queued[k]];
        if (e.bytes != 0 && core_cycle < parking_allowed)
          fail($sformatf("endpoint %0d served in cycle %0d while every walker was busy", queued[k], core_cycle));
      end
      wait_core(8);
      if (core_cycle - start > 20000)
        fail($sformatf("queued endpoints not served, so endpoint 40 was not parked:%s", model.progress()));
    end
    for (int k = 1; k < 3; k++) begin
      if (model.eps[order[k]].first_event_cycle <= model.eps[order[k - 1]].first_event_cycle)
        fail($sformatf("endpoint %0d served in cycle %0d, before endpoint %0d in cycle %0d; the last assigned was 40",
                       order[k], model.eps[order[k]].first_event_cycle, order[k - 1],
                       model.eps[order[k - 1]].first_event_cycle));
    end
    $display("[%0t] assignment after endpoint 40: first events of 41, 44, 39 in cycles %0d, %0d, %0d", $time,
             model.eps[41].first_event_cycle, model.eps[44].first_event_cycle, model.eps[39].first_event_cycle);
    u_link0.hold_out = 0;
    u_link1.answers_allowed = -1;
    wait_done(20000, "assignment order");
  endtask

  task automatic test_short_packet();
    cfg_link_gap = 10;
    for (int i = 0; i < 4; i++) interrupter_start(i, '{24}, 0, 1);
    endpoint_start(10, 1, 0, 0, '{20}, '{1});
    endpoint_start(11, 1, 1, 1, '{20}, '{2});
    endpoint_start(12, 0, 0, 2, '{12}, '{3});
    endpoint_start(13, 0, 1, 3, '{12}, '{0});
    check_assignment_order();

    // port 0 IN: short on the last packet, in a chain, zero-length answers, longer answers
    add_trb(10, 3000, 0, 1, 0, 0, make_plan(2, 100));
    add_trb(10, 2048, 0, 0, 1, 0, make_plan());
    add_trb(10, 1497, 0, 1, 1, 0, make_plan(0, 10));
    add_trb(10, 2048, 1, 0, 0, 0, make_plan());
    add_trb(10, 1024, 1, 0, 0, 0, make_plan(0, 0));
    add_trb(10, 0, 1, 0, 0, 0, make_plan());
    add_trb(10, 700, 1, 0, 0, 0, make_plan(-1, 0, 900));
    add_trb(10, 1024, 0, 0, 1, 0, make_plan(0, 1000));
    add_trb(10, 512, 0, 0, 0, 0, make_plan());
    add_trb(10, 2000, 1, 0, 0, 5, make_plan());
    add_trb(10, 1537, 1, 0, 0, 13, make_plan());

    // port 1 IN: short in the middle of a TD with ISP only, then a clean TD
    add_trb(11, 4096, 0, 0, 1, 3, make_plan());
    add_trb(11, 2093, 0, 1, 1, 0, make_plan(1, 77));
    add_trb(11, 3000, 1, 0, 1, 0, make_plan());
    add_trb(11, 100, 1, 0, 0, 0, make_plan());
    add_trb(11, 1024, 1, 1, 0, 0, make_plan(0, 1023));
    add_trb(11, 5, 1, 0, 0, 7, make_plan(0, 4));
    add_trb(11, 3333, 1, 0, 0, 9, make_plan());

    // OUT: zero-length and odd lengths from unaligned buffers
    add_trb(12, 0, 1);
    add_trb(12, 1, 1, 0, 0, 3);
    add_trb(12, 1023, 0, 0, 0, 1);
    add_trb(12, 1025, 1, 0, 0, 15);
    add_trb(12, 3, 1, 0, 0, 13);
    add_trb(13, 2049, 1, 0, 1, 7);
    add_trb(13, 0, 1);
    add_trb(13, 4097, 1, 0, 0, 63);
    set_run(1);
    for (int ep = 10; ep < 14; ep++) doorbell(ep);
    finish_run();
  endtask

  task automatic test_many_endpoints();
    int count = 2 * walkers + 4;
    longint reads;
    longint unsigned idle_ring[2];
    logic [63:0] idle_word[2][2];
    for (int i = 0; i < 4; i++) interrupter_start(i, '{12, 8}, 2, 1);
    for (int k = 0; k < count; k++) begin
      int ep = 30 + 2 * k;
      endpoint_start(ep, k % 2, (k / 2) % 2, k % 4, '{12}, '{k % 4});
      // Three rings' first lines fail to fetch, so walkers meet TRB errors at the start of a ring. The
      // rings start past slot 0, so that every TRB in the failing line has been handed over.
      if (k % 3 == 0 && k % 4 != 0) model.mark_error(model.eps[ep].seg_base[0] & ~64'h3F, 64);
      for (int t = 0; t < 3; t++) begin
        int length = model.rng.range(500, 3000);
        add_trb(ep, length, t > 0, 0, t == 0, model.rng.range(0, 16));
      end
    end

    // a disabled and a halted endpoint with TRBs on their rings
    for (int k = 0; k < 2; k++) begin
      int ep = 60 + k;
      idle_ring[k] = model.ring_segment(8, 0);
      model.zero(idle_ring[k], 8 * 16);
      model.mem[idle_ring[k] >> 4] = model.make_trb(64'h0000_0BAD_0000_0000, 900, 1, 1, 1, 0, 0, 0);
      idle_word[k][0] = {idle_ring[k][63:4], 4'b0001};
      idle_word[k][1] = {58'd0, 2'd0, 1'b0, 1'(k), 2'(2 * k)};
      context_write(ep, 0, idle_word[k][0]);
      context_write(ep, 1, idle_word[k][1]);
    end

    // a ring whose second line fails to fetch after good TRBs
    endpoint_start(62, 0, 1, 1, '{16}, '{0});
    model.mark_error(model.eps[62].seg_base[0] + 64, 64);
    for (int t = 0; t < 10; t++) add_trb(62, model.rng.range(50, 700), 1);

    // doorbells before RUN: the endpoints wait pending
    reads = u_memory.reads;
    for (int k = count - 1; k >= 0; k--) doorbell(30 + 2 * k);
    doorbell(60);
    doorbell(61);
    doorbell(62);
    wait_core(200);
    if (u_memory.reads != reads) fail("TRB fetch while RUN is 0");
    set_run(1);
    wait_done(90000, "many endpoints");
    for (int k = 0; k < 2; k++) begin
      logic [63:0] word;
      context_read(60 + k, 0, word);
      if (word != idle_word[k][0]) fail($sformatf("endpoint %0d not running, but its word 0 changed to %h", 60 + k, word));
      context_read(60 + k, 1, word);
      if (word != idle_word[k][1]) fail($sformatf("endpoint %0d not running, but its word 1 changed to %h", 60 + k, word));
    end
    finish_run();
  endtask

  // a failed segment table read sets ERR and RING_ERROR of its interrupter; software clears ERR
  task automatic check_table_error(int index);
    logic [31:0] value;
    longint unsigned table_base = model.alloc(64, 64);
    model.zero(table_base, 64);
    model.mark_error(table_base, 64);
    model.table_line[table_base >> 6] = 1;
    reg_write(intr_reg(REG_ERSTSZ, index), 32'd1);
    reg_write(intr_reg(REG_ERSTBA_LO, index), table_base[31:0]);
    reg_write(intr_reg(REG_ERSTBA_HI, index), table_base[63:32]);
    lite_sync();
    wait_core(400);
    reg_read(intr_reg(REG_IMAN, index), value);
    if (value[2] != 1'b1) fail($sformatf("IMAN %0d reads %h after its segment table read failed", index, value));
    reg_read(REG_STATUS, value);
    if (value[8 + index] != 1'b1)
      fail($sformatf("STATUS %h after the segment table read of interrupter %0d failed", value, index));
    reg_write(intr_reg(REG_IMAN, index), 32'h0000_0004);
    reg_read(intr_reg(REG_IMAN, index), value);
    if (value[2] != 1'b0) fail($sformatf("IMAN %0d reads %h after ERR was cleared", index, value));
  endtask

  task automatic test_event_ring();
    logic [31:0] value;
    longint start;
    check_table_error(3);
    interrupter_start(0, '{4, 5, 4}, 0, 1);
    interrupter_start(1, '{4, 4}, 0, 0);
    interrupter_start(2, '{32}, 12, 1);
    interrupter_start(3, '{6, 6}, 2, 1);
    service_hold[0] = 1;
    endpoint_start(20, 0, 0, 0, '{17, 17}, '{1, 2});
    endpoint_start(21, 1, 1, 1, '{12}, '{3});
    endpoint_start(22, 1, 0, 2, '{26}, '{0});
    endpoint_start(23, 0, 1, 3, '{12}, '{1});
    for (int k = 0; k < 30; k++) begin
      int length = model.rng.range(16, 400);
      add_trb(20, length, 1, 0, 0, model.rng.range(0, 15));
    end
    for (int k = 0; k < 10; k++) begin
      int length = model.rng.range(100, 900);
      add_trb(21, length, 1, 0, 0, model.rng.range(0, 15));
    end
    for (int k = 0; k < 24; k++) add_trb(22, model.rng.range(64, 300), 1);
    for (int k = 0; k < 10; k++) add_trb(23, model.rng.range(100, 1500), 1);
    set_run(1);
    for (int ep = 20; ep < 24; ep++) doorbell(ep);

    // ring 0 fills while the others go on
    start = core_cycle;
    while (model.intr[0].written < model.intr[0].capacity()) begin
      wait_core(32);
      if (core_cycle - start > 60000) fail($sformatf("event ring 0 did not fill:%s", model.progress()));
    end
    start = core_cycle;
    while (!(model.endpoint_done(21) && model.endpoint_done(22) && model.endpoint_done(23))) begin
      wait_core(64);
      if (core_cycle - start > 60000) fail($sformatf("other rings stalled behind a full one:%s", model.progress()));
    end
    wait_core(400);
    if (model.intr[0].written != model.intr[0].capacity()) fail("events written past a full ring");
    reg_read(REG_STATUS, value);
    if (value[4] != 1'b1) fail($sformatf("STATUS %h with ring 0 full", value));
    reg_read(intr_reg(REG_IMAN, 1), value);
    if (value[1:0] != 2'b01) fail($sformatf("IMAN 1 reads %h with events and IE clear", value));
    if (irq_rises[2] < 3) fail($sformatf("only %0d moderated interrupts on interrupter 2", irq_rises[2]));
    $display("interrupter 2: %0d interrupts, intervals %0d to %0d cycles with IMOD %0d", irq_rises[2],
             irq_min_interval[2], irq_max_interval[2], model.intr[2].imod);

    // software frees ring 0
    service_interrupter(0, 1);
    reg_read(REG_STATUS, value);
    if (value[4] != 1'b0) fail($sformatf("STATUS %h after ERDP moved, RING_FULL still set", value));
    service_hold[0] = 0;
    wait_done(90000, "event ring");
    if (model.intr[0].written != 30) fail("ring 0 did not take every event");
    finish_run();
  endtask

  // Every walker holds an IN endpoint of one port whose answers the link withholds until it has seen an
  // OUT packet of another endpoint of that port, rung afterwards. Only parking an IN endpoint frees a
  // walker for it. The round runs on port 0, then on port 1.
  //
  // On port 0 the first endpoint is 47, so that a parked endpoint in the upper half of the range is woken
  // too. Its first TRB gets one answer, whose last write response the memory holds back and then answers
  // with an error. Only that line of the buffer fails, so no later write can bring the error back. The endpoint's walker is the first to wait, so it starts to park while that response
  // is still due. Word 3 records a failed write, so the park must wait for the response, and the TRB
  // must still end with a transaction error once the endpoint is resumed. The link keeps the other
  // answers until after the response, so that a walker which parked without it is idle when it comes.
  task automatic parking_round(int port, int in_eps[$], int out_ep, bit held_error);
    longint start;
    longint requests;
    longint answers;
    longint unsigned buffer;
    if (port == 0) begin
      u_link0.answers_allowed = held_error ? 1 : 0;
      u_link0.release_on_out_endpoint = held_error ? -1 : out_ep;
    end else begin
      u_link1.answers_allowed = 0;
      u_link1.release_on_out_endpoint = out_ep;
    end
    foreach (in_eps[k]) begin
      endpoint_start(in_eps[k], 1, port, k % 4, '{8}, '{k % 4});
      if (held_error && k == 0) begin
        buffer = model.alloc(6144 + 64);
        model.mark_error(buffer + 960, 64);
        void'(model.enqueue(in_eps[k], buffer, 6144, 1, 0, 0, 1, make_plan(-1, 0, 0, 1)));
        u_memory.b_hold_beat = (buffer + 1023) >> 4;
        u_memory.b_hold = 1;
      end else begin
        add_trb(in_eps[k], 6144, 1, 0, 1, 4 * k);
      end
      add_trb(in_eps[k], 1500 + 100 * k, 1, 0, 0, 7);
    end
    endpoint_start(out_ep, 0, port, 1, '{8}, '{2});
    word3_written_needed[port] = 1;
    set_run(1);
    foreach (in_eps[k]) begin
      requests = (port == 0) ? u_link0.in_requests : u_link1.in_requests;
      answers = (port == 0) ? u_link0.in_packets : u_link1.in_packets;
      doorbell(in_eps[k]);
      start = core_cycle;
      while (((port == 0) ? u_link0.in_requests : u_link1.in_requests) == requests) begin
        wait_core(8);
        if (core_cycle - start > 4000)
          fail($sformatf("parking: no IN request for endpoint %0d on port %0d", in_eps[k], port));
      end
      if (held_error && k == 0) begin
        while (u_link0.in_packets == answers) begin
          wait_core(8);
          if (core_cycle - start > 4000) fail($sformatf("parking: first answer for endpoint %0d not taken", in_eps[k]));
        end
        wait_core(600);
      end
    end
    add_trb(out_ep, 2000, 1, 0, 0, 5);
    doorbell(out_ep);
    lite_sync();
    start = core_cycle;
    while (held_error ? (model.eps[out_ep].bytes < 2000) :
           (((port == 0) ? u_link0.release_on_out_endpoint : u_link1.release_on_out_endpoint) >= 0)) begin
      wait_core(16);
      if (core_cycle - start > 8000)
        fail($sformatf("parking: OUT endpoint %0d of port %0d not served %0d cycles after its doorbell while every walker waits on withheld IN answers, so no IN endpoint was parked:%s",
                       out_ep, port, core_cycle - start, model.progress()));
    end
    $display("[%0t] parking: OUT endpoint %0d of port %0d served %0d cycles after its doorbell", $time, out_ep, port,
             core_cycle - start);
    if (held_error) begin
      wait_core(100);
      u_memory.b_hold = 0;
      wait_core(200);
      u_link0.answers_allowed = -1;
    end
    wait_done(60000, $sformatf("parking on port %0d", port));
  endtask

  task automatic test_parking();
    int port0_eps[$];
    int port1_eps[$];
    for (int i = 0; i < 4; i++) interrupter_start(i, '{16}, 0, 1);
    for (int k = 0; k < walkers; k++) begin
      port0_eps.push_back((k == 0) ? 47 : 20 + 3 * k);
      port1_eps.push_back(52 + 2 * k);
    end
    parking_round(0, port0_eps, 50, 1);
    parking_round(1, port1_eps, 36, 0);
    finish_run();
  endtask

  // random mix of everything above
  task automatic test_random();
    int count;
    int ep_list[$];
    int tds_left[64];
    bit bad_used = 0;
    bit error_used = 0;
    bit run_toggled = 0;
    cfg_axi_stall = model.rng.range(0, 25);
    cfg_axi_gap = model.rng.range(0, 25);
    cfg_link_stall = model.rng.range(0, 30);
    cfg_link_gap = model.rng.range(0, 30);
    cfg_link_turnaround = model.rng.range(3, 20);
    cfg_lite_stall = 30;
    foreach (tds_left[k]) tds_left[k] = 0;
    $display("random seed %0d: AXI stall %0d gap %0d, link stall %0d gap %0d turnaround %0d", seed, cfg_axi_stall,
             cfg_axi_gap, cfg_link_stall, cfg_link_gap, cfg_link_turnaround);
    for (int i = 0; i < 4; i++) begin
      int sizes[$];
      int segments = model.rng.range(1, 3);
      int imod;
      bit ie;
      for (int k = 0; k < segments; k++) sizes.push_back(model.rng.range(4, 12));
      imod = model.rng.range(0, 6);
      ie = (i == 3) ? model.rng.chance(50) : 1;
      interrupter_start(i, sizes, imod, ie);
    end
    count = model.rng.range(4, 8);
    while (ep_list.size() < count) begin
      int ep = model.rng.range(0, 63);
      bit taken = 0;
      foreach (ep_list[k]) if (ep_list[k] == ep) taken = 1;
      if (!taken) ep_list.push_back(ep);
    end
    foreach (ep_list[k]) begin
      int slots[$];
      int entries[$];
      int segments = model.rng.range(1, 3);
      bit in_dir;
      int port;
      int interrupter;
      for (int s = 0; s < segments; s++) begin
        slots.push_back(model.rng.range(5, 10));
        entries.push_back(model.rng.range(0, 3));
      end
      in_dir = model.rng.chance(50);
      port = model.rng.range(0, 1);
      interrupter = model.rng.range(0, 3);
      endpoint_start(ep_list[k], in_dir, port, interrupter, slots, entries);
      tds_left[ep_list[k]] = model.rng.range(3, 6);
    end
    if (model.rng.chance(50)) set_run(1);
    forever begin
      bit more = 0;
      foreach (ep_list[k]) begin
        int ep = ep_list[k];
        endpoint_state e = model.eps[ep];
        int trbs = model.rng.range(1, 3);
        if (tds_left[ep] == 0) continue;
        more = 1;
        if (e.awaiting_recovery || e.stopped) continue;
        // software writes a TD only into slots the engine has finished with
        if (e.enqueued + trbs > model.room(ep) + model.consumed(ep)) continue;
        if (e.enqueued > model.consumed(ep) + 2 && model.rng.chance(60)) continue;
        for (int t = 0; t < trbs; t++) begin
          bit last = (t == trbs - 1);
          bit ioc;
          bit isp;
          int length = model.rng.chance(15) ? model.rng.range(0, 8) : model.rng.range(9, 4000);
          trb_plan plan = make_plan();
          if (!last) length = 1024 * model.rng.range(1, 3);
          if (e.in_dir && length > 0 && model.rng.chance(20)) begin
            int packets = (length + 1023) / 1024;
            if (packets == 1 || length % 1024 == 0) begin
              plan.short_at = packets - 1;
            end else begin
              // the stale second request must differ from every first request
              length = 1024 * (packets - 1) + 4 * model.rng.range(1, 255) + 1;
              plan.short_at = model.rng.range(packets - 2, packets - 1);
            end
            plan.short_length = model.rng.range(0, ((length - 1024 * plan.short_at > 1024) ? 1024 :
                                                     length - 1024 * plan.short_at) - 1);
          end else if (e.in_dir && length % 1024 != 0 && model.rng.chance(10)) begin
            plan.long_length = (length % 1024) + model.rng.range(1, 1024 - length % 1024);
          end
          if (e.in_dir && length < 1024 && length % 4 == 1) length = length + 1;
          // error TRBs stand alone in their TD, so that no short packet before them skips them
          if (e.in_dir && trbs == 1 && !error_used && length > 0 && plan.short_at < 0 && model.rng.chance(8)) begin
            longint unsigned buffer = model.alloc(length + 64);
            model.mark_error(buffer, length);
            plan.data_error = 1;
            $display("[%0t] endpoint %0d: TRB with an error response on its data", $time, ep);
            void'(model.enqueue(ep, buffer, length, 1, 0, 0, 1, plan));
            error_used = 1;
            continue;
          end
          if (trbs == 1 && !bad_used && model.rng.chance(8)) begin
            $display("[%0t] endpoint %0d: TRB of an unknown type", $time, ep);
            void'(model.enqueue(ep, 0, 64, 1, 0, 0, 3, plan));
            bad_used = 1;
            continue;
          end
          // a short TRB inside a TD reports itself, so software learns that the TD ended
          ioc = last || model.rng.chance(30);
          isp = model.rng.chance(50) || (!last && plan.short_at >= 0);
          add_trb(ep, length, ioc, isp, !last, model.rng.range(0, 40), plan);
        end
        tds_left[ep]--;
        if (model.rng.chance(70)) doorbell(ep);
      end
      foreach (ep_list[k]) if (model.rng.chance(30)) doorbell(ep_list[k]);
      if (!run_toggled && model.rng.chance(20)) begin
        set_run(1);
        if (model.rng.chance(50)) begin
          longint reads;
          $display("[%0t] RUN cleared", $time);
          set_run(0);
          wait_halted();
          wait_core(100);
          reads = u_memory.reads;
          wait_core(300);
          if (u_memory.reads != reads) fail("TRB or data reads while HALTED");
          set_run(1);
          foreach (ep_list[k]) doorbell(ep_list[k]);
        end
        run_toggled = 1;
      end
      if (!more) break;
      wait_core(model.rng.range(50, 1500));
    end
    set_run(1);
    foreach (ep_list[k]) doorbell(ep_list[k]);
    finish_run(100000);
  endtask

  // AXI4-Lite decode corners
  task automatic check_register_corners();
    logic [31:0] value;
    reg_write(REG_CTX_INDEX, 32'h0000_0031);
    void'(lite_post(1, REG_CTX_INDEX, 32'h0000_00FE, 4'h3));
    reg_read(REG_CTX_INDEX, value);
    if (value[7:0] != 8'h31) fail($sformatf("partial-strobe write changed CTX_INDEX to %h", value));
    reg_read(16'h0100, value);
    if (value != 32'd0) fail($sformatf("unlisted address reads %h", value));
    reg_write(16'h0104, 32'hFFFF_FFFF);
    reg_read(REG_DOORBELL + 16'd12, value);
    if (value != 32'd0) fail($sformatf("doorbell reads %h", value));
    reg_write(intr_reg(REG_ERSTBA_LO, 3), 32'h1234_567F);
    reg_read(intr_reg(REG_ERSTBA_LO, 3), value);
    if (value != 32'h1234_5640) fail($sformatf("ERSTBA_LO reads %h", value));
    reg_write(intr_reg(REG_ERDP_LO, 2), 32'h89AB_CDEF);
    reg_read(intr_reg(REG_ERDP_LO, 2), value);
    if (value != 32'h89AB_CDE0) fail($sformatf("ERDP_LO reads %h", value));
    reg_write(intr_reg(REG_IMOD, 1), 32'h0000_ABCD);
    reg_read(intr_reg(REG_IMOD, 1), value);
    if (value[15:0] != 16'hABCD) fail($sformatf("IMOD reads %h", value));
    reg_write(intr_reg(REG_ERSTSZ, 0), 32'h0000_0123);
    reg_read(intr_reg(REG_ERSTSZ, 0), value);
    if (value[15:0] != 16'h0123) fail($sformatf("ERSTSZ reads %h", value));
    reg_write(intr_reg(REG_ERDP_HI, 1), 32'hFEDC_BA98);
    reg_read(intr_reg(REG_ERDP_HI, 1), value);
    if (value != 32'hFEDC_BA98) fail($sformatf("ERDP_HI reads %h", value));
    reg_write(REG_CTX_DATA_HI, 32'h1357_9BDF);
    reg_read(REG_CTX_DATA_HI, value);
    if (value != 32'h1357_9BDF) fail($sformatf("CTX_DATA_HI reads %h", value));
  endtask

  // clocks: lite_clk rises on every second core_clk rising edge, from the same process
  task automatic run_clocks();
    int period_ps = int'(core_period * 1000.0);
    int high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      lite_clk = !lite_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  initial begin : link_clock
    #(3.217);
    forever begin
      link_clk = 1'b1;
      #(4.0);
      link_clk = 1'b0;
      #(4.0);
    end
  end

  initial begin : main
    longint watchdog_ns;
    watchdog_ns = 1000000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "reset_bridge") begin
      test_mode = 1'b1;
      u_bridge.offer_on_release = 1;
    end
    base_seed = longint'(seed) * 1000 + longint'(test_name.len());
    model = new(base_seed);
    model.verbose = $test$plusargs("verbose");
    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    fork
      run_clocks();
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: %s still running at %0t:%s", test_name, $time, model.progress()));
      end
    join_none

    // resets released one by one, between clock edges
    #(97.3);
    bridge_rst_n = 1'b1;
    #(11.1);
    core_rst_n = 1'b1;
    #(7.7);
    link_rst_n = 1'b1;
    #(21.5);
    lite_rst_n = 1'b1;
    boot();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_lite": test_reset_lite();
      "reset_bridge": test_reset_bridge();
      "ring_wrap": test_ring_wrap();
      "short_packet": test_short_packet();
      "many_endpoints": test_many_endpoints();
      "parking": test_parking();
      "event_ring": begin
        check_register_corners();
        test_event_ring();
      end
      "random": begin
        if (seed % 2 == 1) check_register_corners();
        test_random();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
