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
  localparam logic [15:0] REG_MBIST_CTRL = 16'h0020;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h0024;
  localparam logic [15:0] REG_MBIST_FAIL = 16'h0028;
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
  localparam real LINK_PERIOD = 8.0;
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

  // RREADY is low only while a data read's staging has no room for the next beat
  localparam int RREADY_LOW_LIMIT = 12;
  int rready_low_run = 0;
  int rready_low_longest = 0;
  int rready_low_window = 0;
  bit rready_low_missed = 0;

  always @(posedge core_clk) begin
    if (model != null && core_rst_n && core_since > 8 && !m_axi_rready) begin
      rready_low_run++;
      if (rready_low_run > rready_low_longest) rready_low_longest = rready_low_run;
      if (rready_low_run > rready_low_window) rready_low_window = rready_low_run;
      if (rready_low_run > RREADY_LOW_LIMIT && !rready_low_missed) begin
        miss($sformatf("RREADY low for more than %0d cycles in a row, from cycle %0d", RREADY_LOW_LIMIT,
                       core_cycle - rready_low_run));
        rready_low_missed = 1;
      end
    end else begin
      rready_low_run = 0;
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

  // IMAN write seen by the irq monitor
  function automatic void iman_handshake(logic [15:0] addr, logic [31:0] data);
    int index;
    if (model == null || addr < REG_IMAN || addr >= REG_IMAN + 16'h0080 || addr[4:2] != 3'd0) return;
    index = int'((addr - REG_IMAN) >> 5);
    model.intr[index].iman_w = core_cycle;
    model.intr[index].iman_bits = data[2:0];
  endfunction

  real lite_w_ns = 0.0;

  // One write. Inputs change a little after the clock edge, never on it, because Verilator lets a
  // process resumed by an edge update a signal before the flops of that edge have sampled it.
  // done stays 0 when a reset of the AXI4-Lite side dropped the access.
  task automatic lite_write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                output bit done, output logic [1:0] resp, output longint w_cycle,
                                output longint b_cycle);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_taken;
    bit w_taken;
    done = 0;
    w_cycle = -1;
    b_cycle = -1;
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
      if (w_taken) begin
        w_cycle = core_cycle;
        lite_w_ns = $realtime;
      end
      if (w_taken && lite_rst_n && strobe == 4'hF) iman_handshake(addr, data);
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
    b_cycle = core_cycle;
    resp = s_axil_bresp;
    done = 1;
  endtask

  // one read; the event tells a test when the address was taken
  event lite_ar_taken;
  longint lite_ar_cycle = -1;
  real lite_ar_ns = 0.0;
  longint lite_r_cycle = -1;
  real lite_r_ns = 0.0;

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
      if (taken) begin
        lite_ar_cycle = core_cycle;
        lite_ar_ns = $realtime;
        -> lite_ar_taken;
      end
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
    lite_r_cycle = core_cycle;
    lite_r_ns = $realtime;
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
        if (request.write)
          lite_write_raw(request.addr, request.data, request.strobe, request.ok, request.resp, request.w_cycle,
                         request.b_cycle);
        else begin
          lite_read_raw(request.addr, request.data, request.ok, request.resp);
          request.ar_cycle = lite_ar_cycle;
          request.ar_ns = lite_ar_ns;
          request.r_cycle = lite_r_cycle;
          request.r_ns = lite_r_ns;
        end
        if (request.write) request.w_ns = lite_w_ns;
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

  // Interrupt lines. IP is held to the moderation rules and ERR to its edges: irq[i] rises right after the
  // third core_clk edge past the error response, or the second past the W handshake of the IMAN write
  // that sets IE, and may fall only from the second edge past the W handshake of a write that clears
  // ERR. A rise that ERR explains is no moderated interrupt and leaves the interval figures alone.
  logic [3:0] irq_previous = '0;
  longint irq_last_rise[4] = '{0, 0, 0, 0};
  int irq_rises[4] = '{0, 0, 0, 0};
  longint irq_pending_since[4] = '{-1, -1, -1, -1};
  int irq_answered_seen[4] = '{0, 0, 0, 0};
  longint irq_min_interval[4] = '{0, 0, 0, 0};
  longint irq_max_interval[4] = '{0, 0, 0, 0};
  longint irq_high_cycle[4] = '{0, 0, 0, 0};

  // history of each line, by the edge after which it changed
  longint irq_rise_edge[4] = '{-1, -1, -1, -1};
  longint irq_fall_edge[4] = '{-1, -1, -1, -1};
  int irq_changes[4] = '{0, 0, 0, 0};
  longint irq_log_edge[4][$];
  bit irq_log_level[4][$];

  interrupter_state irq_it;
  longint irq_due = 0;
  longint irq_window_end = 0;
  longint irq_interval = 0;
  bit irq_by_error = 0;

  // a directed test that checks every change of a line itself
  bit irq_exact[4] = '{0, 0, 0, 0};

  function automatic bit ie_set_at(interrupter_state it, longint cycle);
    return it.iman_w >= 0 && it.iman_bits[1] && cycle == it.iman_w + 2;
  endfunction

  // A clear at the edge that the error sets ERR loses to the error.
  function automatic bit err_cleared_by(interrupter_state it, longint cycle);
    return it.iman_w >= 0 && it.iman_bits[2] && cycle >= it.iman_w + 2 && it.iman_w + 1 > it.error_cycle + 2;
  endfunction

  always @(posedge core_clk) begin
    if (model != null) begin
      for (int i = 0; i < 4; i++) begin
        if (irq[i] !== irq_previous[i]) begin
          irq_changes[i]++;
          if (irq[i]) irq_rise_edge[i] = core_cycle - 1;
          else irq_fall_edge[i] = core_cycle - 1;
          irq_log_edge[i].push_back(core_cycle - 1);
          irq_log_level[i].push_back(irq[i]);
        end
      end
    end
    if (model != null && core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        irq_it = model.intr[i];
        if (irq_exact[i]) continue;
        irq_by_error = irq_it.err && irq_it.ie &&
                       (core_cycle - 1 == irq_it.error_cycle + 3 || ie_set_at(irq_it, core_cycle - 1));
        if (irq[i] && !irq_it.ie && core_cycle > irq_it.ie_cycle + 16) fail($sformatf("irq[%0d] high with IE clear", i));

        // ERR stands until software clears it, so the line must be high three edges after the error
        if (irq_it.err && irq_it.ie && core_cycle > irq_it.ie_cycle + 16 && !err_cleared_by(irq_it, core_cycle - 1) &&
            irq_it.error_cycle >= 0 && core_cycle - 1 >= irq_it.error_cycle + 3 && !irq[i])
          fail($sformatf("irq[%0d] low after edge %0d with ERR and IE set, the error response was taken at edge %0d",
                         i, core_cycle - 1, irq_it.error_cycle));

        if (!irq_it.active) begin
          if (irq[i] && !irq_previous[i] && !irq_by_error &&
              !(irq_it.answered > 0 && irq_it.last_answer_cycle + 8 > irq_it.ip_clear_cycle))
            fail($sformatf("irq[%0d] raised with no ring running, no event and no error", i));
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
        if (irq[i] && !irq_previous[i] && !irq_by_error) begin
          irq_interval = core_cycle - irq_last_rise[i];
          if (irq_it.answered == 0 || (irq_rises[i] > 0 && irq_it.last_answer_cycle < irq_last_rise[i] - 16))
            fail($sformatf("irq[%0d] raised with no new event and no error", i));
          if (irq_rises[i] > 0 && irq_it.imod > 0 && irq_interval < 32 * irq_it.imod + 1)
            fail($sformatf("irq[%0d] raised %0d cycles after the last, IMOD %0d allows no less than %0d",
                           i, irq_interval, irq_it.imod, 32 * irq_it.imod + 1));
          if (irq_rises[i] > 1) begin
            if (irq_min_interval[i] == 0 || irq_interval < irq_min_interval[i]) irq_min_interval[i] = irq_interval;
            if (irq_interval > irq_max_interval[i]) irq_max_interval[i] = irq_interval;
          end
          irq_rises[i]++;
          irq_last_rise[i] = core_cycle;
          irq_pending_since[i] = -1;
        end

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

  // An edge check that misses is listed with the model's misses, and the run goes on
  function automatic void edge_miss(string reason);
    miss(reason);
  endfunction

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
    $display("longest RREADY low %0d cycles, %0d R beats interleaved with another burst", rready_low_longest,
             u_memory.r_interleaved);
    if (misses.size() > 0) fail($sformatf("%0d checks missed, the first: %s", misses.size(), misses[0]));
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
    mbist_expect("after reset");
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
    check_reset_with_error("core");
    run_job("core_resets");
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

    // The OUT buffer's core side stays in reset until the held packet has gone, so a start is refused.
    // Only the OUT stream restarts; IN endpoints would meet answers to requests sent before the reset.
    wait_core(4);
    if (number == 3) run_job("refuse_cut_packet");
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

  // link_rst_n low for a number of link_clk cycles, released between edges
  task automatic link_reset_pulse(int cycles);
    @(posedge link_clk);
    #(0.77);
    link_rst_n = 1'b0;
    repeat (cycles) @(posedge link_clk);
    #(2.3);
    link_rst_n = 1'b1;
  endtask

  // polls STATUS and MBIST_STATUS until HALTED reads 1 and LINK_RESET and NOT_EMPTY read 0
  task automatic wait_link_settled(string when);
    logic [31:0] value;
    for (int k = 0; k <= 40; k++) begin
      if (k == 40) fail($sformatf("STATUS %h, HALTED not set or LINK_RESET or NOT_EMPTY still set %s", value, when));
      reg_read(REG_STATUS, value);
      if (value[1:0] == 2'b01) begin
        reg_read(REG_MBIST_STATUS, value);
        if (!value[6]) break;
      end
    end
  endtask

  // Every walker parks an IN endpoint of port 0 (8 and up), whose device holds its answers, for OUT
  // endpoint 50 of port 1. RUN is then cleared, HALTED and PARKED read 1, and a link reset must end
  // every parked TRB with a transaction error of its full length while RUN stays 0. PARKED then
  // clears and a self-test start is taken, which a second link reset ends. The self-test leaves the
  // contexts undefined, so software does not use these endpoints again.
  task automatic check_link_reset_parked();
    int endpoints[$];
    longint requests = u_link0.in_requests;
    longint start;
    longint released;
    logic [31:0] value;
    bit ended = 0;
    bit taken;
    recovery_on = 0;
    for (int i = 0; i < 4; i++) interrupter_start(i, '{16}, 0, 1);
    for (int k = 0; k < walkers; k++) endpoints.push_back(8 + k);
    u_link0.answers_allowed = 0;
    foreach (endpoints[k]) begin
      endpoint_start(endpoints[k], 1, 0, k % 4, '{4}, '{k % 4});
      add_trb(endpoints[k], 4096, 1);
    end
    endpoint_start(50, 0, 1, 0, '{4}, '{0});
    set_run(1);
    foreach (endpoints[k]) doorbell(endpoints[k]);
    start = core_cycle;
    while (u_link0.in_requests < requests + 4 * walkers) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("IN endpoints of port 0 did not send four requests each before the link reset");
    end
    add_trb(50, 200, 1);
    doorbell(50);
    start = core_cycle;
    while (!model.endpoint_done(50)) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("OUT endpoint 50 not served, so no walker parked before the link reset");
    end
    set_run(0);
    for (int k = 0; k <= 100; k++) begin
      if (k == 100) begin
        miss($sformatf("STATUS %h with RUN 0 before the link reset, HALTED expected once every walker parked", value));
        break;
      end
      reg_read(REG_STATUS, value);
      if (value[0]) break;
      wait_core(16);
    end
    reg_read(REG_MBIST_STATUS, value);
    if (!value[5]) fail($sformatf("MBIST_STATUS %h before the link reset, PARKED expected", value));

    // the reset ends the parked TRBs with RUN at 0
    model.link_reset();
    link_reset_pulse(model.rng.range(4, 20));
    released = core_cycle;
    start = core_cycle;
    while (!ended && core_cycle - start < 2000) begin
      reg_read(REG_MBIST_STATUS, value);
      ended = !value[5];
      foreach (endpoints[k]) if (model.eps[endpoints[k]].link_errors == 0) ended = 0;
    end
    if (!ended)
      miss($sformatf("MBIST_STATUS %h 2000 cycles after a link reset with RUN at 0 and %0d endpoints parked, PARKED 0 and %0d transaction errors expected",
                     value, walkers, walkers));
    reg_read(REG_CTRL, value);
    if (value != 32'd0) fail($sformatf("CTRL reads %h after the link reset", value));

    // a self-test start is taken now, and a second link reset ends the test
    wait_link_settled("after the link reset of the parked endpoints");
    lite_wait(lite_post(1, REG_MBIST_CTRL, 32'h0000_0001));
    reg_read(REG_MBIST_STATUS, value);
    taken = value[0];
    model.mbist.start(0, taken);
    model.mbist.live_unknown();
    if (!taken) miss($sformatf("self-test start refused after a link reset with RUN at 0 and endpoints parked: MBIST_STATUS %h", value));
    $display("[%0t] link reset %0d cycles before with %0d endpoints parked and RUN 0: parked TRBs %s, self-test start %s",
             $time, core_cycle - released, walkers, choose(ended, "ended", "still parked"), choose(taken, "taken", "refused"));
    if (taken) begin
      wait_core(200);
      model.link_reset();
      link_reset_pulse(model.rng.range(4, 20));
      wait_link_settled("after the link reset that ended the self-test");
    end

    // the TRBs end once RUN is set, where the reset did not end them
    if (!ended) begin
      set_run(1);
      start = core_cycle;
      foreach (endpoints[k]) begin
        while (model.eps[endpoints[k]].link_errors == 0) begin
          wait_core(8);
          if (core_cycle - start > 4000) fail($sformatf("no transaction error for parked endpoint %0d", endpoints[k]));
        end
      end
      set_run(0);
      wait_halted();
    end
    model.mbist.live(0, 0);
    mbist_expect("after the link resets of the parked endpoints");
    foreach (endpoints[k]) begin
      endpoint_state e = model.eps[endpoints[k]];
      if (e.link_errors != 1 || e.link_residual != 4096)
        miss($sformatf("endpoint %0d: %0d transaction errors for the link reset, the last with residual %0d, one with 4096 expected",
                       endpoints[k], e.link_errors, e.link_residual));
      e.used = 0;
    end
    model.eps[50].used = 0;
    u_link0.answers_allowed = -1;
    recovery_on = 1;
  endtask

  // The link reset comes while the mover is part way through an OUT packet of port 0 and an IN write
  // burst is held open with WREADY low, so a withdrawn W burst would be seen.
  task automatic test_reset_link();
    logic [31:0] value;
    bit busy[4];
    longint start;
    longint taken = 0;
    int offset = -1;
    check_reset_with_error("link");
    check_link_reset_parked();
    run_job("link_resets");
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

  // RUN cleared while the four streams move, every TRB a TD of its own. Each walker finishes the TD it is
  // in and releases, so at most two TDs of a stream complete after the write's response: the one in
  // progress, and one whose event was still on its way. The endpoints are marked pending again, so the
  // streams resume when RUN is set, without a doorbell.
  task automatic check_run_cleared(int tds);
    int events_before[4];
    int events_halted[4];
    longint start;
    lite_request request = lite_post(1, REG_CTRL, 32'd0);
    lite_wait(request);
    for (int s = 0; s < 4; s++) begin
      events_before[s] = model.eps[stream_ep[s]].events_seen;
      if (events_before[s] + 2 >= tds)
        fail($sformatf("endpoint %0d had %0d of %0d TDs done when RUN was cleared, too few left to check the stop",
                       stream_ep[s], events_before[s], tds));
    end
    wait_halted();
    wait_core(200);
    for (int s = 0; s < 4; s++) begin
      events_halted[s] = model.eps[stream_ep[s]].events_seen;
      if (events_halted[s] > events_before[s] + 2)
        fail($sformatf("endpoint %0d completed %0d TDs after RUN was cleared, so its walker did not stop at the end of its TD",
                       stream_ep[s], events_halted[s] - events_before[s]));
    end
    $display("[%0t] RUN cleared: TDs done %0d %0d %0d %0d, then %0d %0d %0d %0d at HALTED", $time,
             events_before[0], events_before[1], events_before[2], events_before[3],
             events_halted[0], events_halted[1], events_halted[2], events_halted[3]);
    set_run(1);
    start = core_cycle;
    for (int s = 0; s < 4; s++) begin
      while (model.eps[stream_ep[s]].events_seen == events_halted[s]) begin
        wait_core(16);
        if (core_cycle - start > 20000)
          fail($sformatf("endpoint %0d did not resume when RUN was set again", stream_ep[s]));
      end
    end
  endtask

  // A full-strobe write driven straight onto the port, with lite_rst_n asserted at a moment fixed
  // against it: after VALID is raised (anchor 0), after the edge that raises AWREADY and WREADY
  // (anchor 1, the cycle of the handshake), after the edge of the W handshake (anchor 2) or after the
  // B handshake (anchor 3), by the given delay. Returns whether the W handshake and the response came.
  task automatic lite_write_cut(input logic [15:0] addr, input logic [31:0] data, input int anchor, input real delay,
                                output bit handshake, output bit answered);
    longint count_before = lite_b_count;
    bit aw_done = 0;
    handshake = 0;
    lite_step(DRIVER_STEP);
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    lite_wait_b = 1;
    fork
      begin
        while (lite_rst_n && !(aw_done && handshake)) begin
          bit aw_taken;
          bit w_taken;
          @(posedge lite_clk or negedge lite_rst_n);
          aw_taken = s_axil_awvalid && s_axil_awready && lite_rst_n;
          w_taken = s_axil_wvalid && s_axil_wready && lite_rst_n;
          if (w_taken) handshake = 1;
          #(DRIVER_STEP);
          if (aw_taken) begin
            aw_done = 1;
            s_axil_awvalid = 1'b0;
          end
          if (w_taken) s_axil_wvalid = 1'b0;
        end
      end
      begin
        case (anchor)
          0: #(delay);
          1: begin
            for (int k = 0; !(s_axil_awready && s_axil_wready); k++) begin
              if (k == 8) fail("bench: AWREADY and WREADY not raised for the write cut by a lite reset");
              @(posedge lite_clk);
              #(0.01);
            end
            #(delay - 0.01);
          end
          2: begin
            do @(posedge lite_clk); while (!(s_axil_wvalid && s_axil_wready));
            #(delay);
          end
          default: begin
            do @(posedge lite_clk); while (!(s_axil_bvalid && s_axil_bready));
            #(delay);
          end
        endcase
        lite_rst_n = 1'b0;
      end
    join
    answered = lite_b_count != count_before;
    lite_drop();
    repeat (5) @(posedge lite_clk);
    core_edge_at_phase(anchor % 2);
    lite_rst_n = 1'b1;
  endtask

  // A write of CTX_DATA_HI that a lite reset meets takes effect whole or not at all. The access
  // before it has another address and data: a write of CTX_DATA_LO, a read of CTX_INDEX after such
  // a write, or a doorbell of an endpoint that is rung nowhere else, whose ring is empty, so that each
  // ring shows as one TRB fetch. A write done with the earlier access's address, or with one's address
  // and the other's data, would show in one of those registers or as a second fetch.
  task automatic check_lite_reset_writes();
    int anchors[11] = '{0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3};
    real delays[11] = '{0.5, 0.3, 4.2, 8.6, 12.5, 16.6, 0.05, 4.2, 8.6, 16.9, 0.3};
    int rung[$];
    int trials = 0;
    int taken = 0;
    logic [31:0] value;
    logic [31:0] high_before;
    logic [31:0] high_value;
    logic [31:0] low_value;
    logic [7:0] index_value = 8'hA6;
    bit handshake;
    bit answered;
    quiet_software();
    lite_sync();
    foreach (anchors[p]) begin
      for (int variant = 0; variant < 3; variant++) begin
        string when;
        trials++;
        high_before = 32'h4800_0011 | 32'(trials << 8);
        high_value = 32'hC300_005D | 32'(trials << 8);
        low_value = 32'h2900_003B | 32'(trials << 8);
        // A walker prefetches up to four lines of its ring, so the rings of these endpoints are kept
        // 1 KB apart, on both of the model's heaps, to make every fetch of a ring's line its own.
        if (variant == 2) begin
          void'(model.alloc(1024));
          void'(model.alloc(1024));
          endpoint_start(40 + rung.size(), 0, rung.size() % 2, rung.size() % 4, '{4}, '{rung.size() % 4});
          void'(model.alloc(1024));
          quiet_software();
        end
        reg_write(REG_CTX_INDEX, {24'd0, index_value});
        reg_write(REG_CTX_DATA_HI, high_before);
        reg_write(REG_CTX_DATA_LO, low_value);
        if (variant == 1) reg_read(REG_CTX_INDEX, value);
        if (variant == 2) begin
          doorbell(40 + rung.size());
          rung.push_back(40 + rung.size());
        end
        lite_sync();
        lite_write_cut(REG_CTX_DATA_HI, high_value, anchors[p], delays[p], handshake, answered);
        if (handshake) taken++;
        if (answered && !handshake) fail("bench: a response to a write without its W handshake");
        when = $sformatf("a lite reset %0.2f ns past anchor %0d of a write of CTX_DATA_HI after a %s", delays[p], anchors[p],
                         choose(variant == 0, "write of CTX_DATA_LO", choose(variant == 1, "read of CTX_INDEX", "doorbell")));
        reg_read(REG_CTX_DATA_HI, value);
        if (value != (handshake ? high_value : high_before))
          miss($sformatf("CTX_DATA_HI reads %h after %s, %h expected (W handshake %0d, response %0d)", value, when,
                         handshake ? high_value : high_before, handshake, answered));
        reg_read(REG_CTX_DATA_LO, value);
        if (value != low_value) miss($sformatf("CTX_DATA_LO reads %h after %s, %h expected", value, when, low_value));
        reg_read(REG_CTX_INDEX, value);
        if (value[7:0] != index_value) miss($sformatf("CTX_INDEX reads %h after %s, %h expected", value, when, index_value));
      end
    end

    // every doorbell rang its endpoint exactly once
    wait_core(400);
    foreach (rung[k]) begin
      longint unsigned line = model.eps[rung[k]].seg_base[0] >> 6;
      int fetches = trb_line_reads.exists(line) ? trb_line_reads[line] : 0;
      if (fetches != 1)
        miss($sformatf("endpoint %0d rung once before a write cut by a lite reset, %0d TRB fetches", rung[k], fetches));
    end
    $display("[%0t] %0d writes cut by a lite reset at 11 moments: %0d taken whole, the others not at all", $time, trials,
             taken);
    service_on = 1;
  endtask

  task automatic test_reset_lite();
    logic [31:0] value;
    lite_request request;
    check_reset_with_error("lite");
    streams_start(6, 4096, 3);
    wait_stream_bytes(4096, 100000);
    run_job("refuse with RUN at 1");
    check_run_cleared(6);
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
    wait_done(90000, test_name);
    check_lite_reset_writes();
    finish_run();
  endtask

  // Test mode with scan_en low: the resets skip their synchronizers, and the engine works as usual.
  // The run then leaves test mode through a full reset.
  task automatic test_mode_phase();
    logic [31:0] value;
    lite_request request;
    streams_start(2, 3000, 1);
    wait_done(60000, "transfers in test mode");
    run_job("test_mode_resets");
    set_run(0);
    wait_halted();
    quiet_software();
    lite_sync();

    // a self-test in test mode leaves the macros on their functional inputs, so the contexts keep their values
    run_job("test_mode_self_test");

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

  // Core reset in test mode inside an OUT packet of port 0 and an IN answer of port 1. The core
  // leaves reset with its input, the OUT packet is finished with its own data, the rest of the IN
  // answer is taken and dropped, and the streams run again.
  task automatic test_mode_core_reset();
    longint start;
    longint finished = u_link0.cut_packets_finished;
    logic [31:0] status;
    bit done;
    logic [1:0] resp;
    streams_start(4, 4096, 1);
    wait_stream_bytes(6000, 100000);
    quiet_software();
    lite_sync();
    start = core_cycle;
    while (!packets_in_flight()) begin
      @(posedge link_clk);
      if (core_cycle - start > 20000) fail("no moment with an OUT and an IN packet in flight for the core reset in test mode");
    end
    #(0.37);
    $display("[%0t] core reset in test mode with OUT packet at beat %0d on port 0, IN answer at beat %0d on port 1", $time,
             u_link0.words.size(), u_link1.word);
    model.core_reset();
    core_rst_n = 1'b0;
    wait_core(4);
    core_edge_at_phase(1);
    core_rst_n = 1'b1;
    lite_read_raw(REG_STATUS, status, done, resp);
    if (!done || resp != 2'b00 || status[1:0] != 2'b01)
      fail($sformatf("STATUS reads %h in the first cycle after the core reset in test mode", status));
    drain_links("after the core reset in test mode");
    if (u_link0.cut_packets_finished != finished + 1)
      fail($sformatf("%0d OUT packets of port 0 finished across the core reset in test mode, expected 1",
                     u_link0.cut_packets_finished - finished));
    service_on = 1;
    streams_start(1, 4096, 1);
    wait_done(60000, "transfers after the core reset in test mode");
  endtask

  // Link reset in test mode inside an OUT packet of port 0: every TRB in progress ends with one
  // transaction error, and software restarts its endpoint past it.
  task automatic test_mode_link_reset();
    bit busy[4];
    longint start;
    streams_start(4, 4096, 1);
    wait_stream_bytes(4096, 100000);
    start = core_cycle;
    while (!(u_link0.words.size() >= 2 && !u_link0.first_desc[11] &&
             u_link0.words.size() + 8 < (int'(u_link0.first_desc[10:0]) + 3) / 4)) begin
      @(posedge link_clk);
      if (core_cycle - start > 20000) fail("no OUT packet in flight on port 0 for the link reset in test mode");
    end
    #(0.77);
    $display("[%0t] link reset in test mode with OUT packet at beat %0d on port 0", $time, u_link0.words.size());
    for (int s = 0; s < 4; s++) busy[s] = !model.endpoint_done(stream_ep[s]);
    model.link_reset();
    link_rst_n = 1'b0;
    repeat (6) @(posedge link_clk);
    #(2.3);
    link_rst_n = 1'b1;
    wait_done(90000, "recovery after the link reset in test mode");
    for (int s = 0; s < 4; s++) begin
      if (busy[s] && model.eps[stream_ep[s]].link_errors != 1)
        fail($sformatf("endpoint %0d: %0d transaction errors for the link reset in test mode, expected one",
                       stream_ep[s], model.eps[stream_ep[s]].link_errors));
    end
  endtask

  // Every release offers a beat and a credit on each bus in its first cycle; the monitor counts those
  // that came out two cycles later.
  task automatic test_reset_bridge();
    longint first_seen;
    if (test_mode) test_mode_phase();
    check_reset_with_error("bridge");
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
    // Every OUT endpoint here ends with a zero-length TRB, which still sends one packet. The busy ones
    // and the queued ones together reach every walker's channel, whichever walker the round-robin
    // pointer has come to.
    foreach (busy[k]) begin
      endpoint_start(busy[k], 0, 0, k % 4, '{6}, '{k % 4});
      add_trb(busy[k], 8192, 1);
      add_trb(busy[k], 0, 1);
    end
    endpoint_start(40, 1, 1, 0, '{6}, '{1});
    add_trb(40, 512, 1);
    foreach (queued[k]) begin
      endpoint_start(queued[k], 0, 1, k, '{6}, '{k + 1});
      add_trb(queued[k], 300 + 200 * k, 1, 0, 0, 5 * k);
      add_trb(queued[k], 0, 1);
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
    // Wait for the first event of each only, so that an unfinished TRB fails at the end of the check
    // and not as a missed park.
    while (model.eps[39].first_event_cycle < 0 || model.eps[41].first_event_cycle < 0 ||
           model.eps[44].first_event_cycle < 0) begin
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

  // OUT TRBs whose data read fails on one R beat, each followed by a good TRB that runs once software
  // has restarted the ring. Endpoint 9 (port 1) has 3000 bytes from a line-aligned buffer and fails
  // on bytes 1520 to 1535, in its second packet. Endpoint 15 (port 0) has 2500 bytes from an odd
  // address and fails in its last packet, endpoint 16 (port 1) 1500 bytes that fail in the first, so
  // that none of its packets may be sent. The model holds every packet to memory and the residual
  // to the packets that reached the link.
  task automatic check_out_read_errors();
    int endpoints[3] = '{9, 15, 16};
    int ports[3] = '{1, 0, 1};
    int lengths[3] = '{3000, 2500, 1500};
    int offsets[3] = '{0, 13, 7};
    int failing[3] = '{1520, 2100, 5};
    for (int i = 0; i < 4; i++) interrupter_start(i, '{16}, 0, 1);
    foreach (endpoints[k]) begin
      longint unsigned buffer = model.alloc(lengths[k] + offsets[k] + 64) + offsets[k];
      endpoint_start(endpoints[k], 0, ports[k], k, '{6}, '{k});
      for (int b = 0; b < lengths[k]; b++) model.write_byte(buffer + b, byte'(model.rng.next64()));
      model.fail_beat(buffer + failing[k]);
      void'(model.enqueue(endpoints[k], buffer, lengths[k], 1, 0, 0, 1, make_plan(-1, 0, 0, 1)));
      add_trb(endpoints[k], 600 + 100 * k, 1, 0, 0, 3);
    end
    set_run(1);
    foreach (endpoints[k]) doorbell(endpoints[k]);
    wait_done(20000, "OUT TRBs with a failed data read");
    foreach (endpoints[k]) begin
      trb_record r = model.eps[endpoints[k]].recs[0];
      $display("[%0t] endpoint %0d: OUT TRB of %0d bytes, read failed in packet %0d, %0d packets sent, residual %0d",
               $time, endpoints[k], r.length, r.fail_packet, r.out_seen, r.length - model.packet_bytes(r, r.out_limit));
    end
  endtask

  // Port 0's link stops taking OUT words while 24 OUT TDs of 100 to 600 bytes of endpoint 12 queue
  // for it. The first four are of 400 bytes at most, so that they fill the OUT buffer's four packets
  // with words to spare. 3000 cycles later port 1 gets a 16 KB OUT TD (endpoint 13) and an 8 KB IN TD
  // (endpoint 14), and its link takes every beat and answers every request at once. Port 1 must not
  // wait for port 0, and port 0's TDs must all go once its link runs again.
  task automatic check_stalled_port();
    lite_request requests[2];
    int endpoints[2] = '{13, 14};
    int lengths[2] = '{16384, 8192};
    longint bounds[2];
    longint took[2] = '{-1, -1};
    endpoint_start(12, 0, 0, 0, '{32}, '{0});
    endpoint_start(13, 0, 1, 1, '{4}, '{1});
    endpoint_start(14, 1, 1, 2, '{4}, '{2});
    u_link0.hold_out = 1;
    set_run(1);
    for (int k = 0; k < 24; k++) begin
      int length = model.rng.range(100, (k < 4) ? 400 : 600);
      int offset = model.rng.range(0, 63);
      add_trb(12, length, 1, 0, 0, offset);
      doorbell(12);
    end
    lite_sync();
    wait_core(3000);
    rready_low_window = 0;
    foreach (endpoints[k]) begin
      add_trb(endpoints[k], lengths[k], 1);
      requests[k] = lite_post(1, REG_DOORBELL + 16'(4 * endpoints[k]), 32'h0101_0101 * 32'(endpoints[k]));
    end

    // A TD of L bytes at 400 MB/s takes L / 0.4 ns. The TRB fetch and, for OUT, the first data read
    // each add one read latency, and 200 cycles cover the doorbell, the event write and its response.
    foreach (endpoints[k]) begin
      lite_wait(requests[k]);
      bounds[k] = longint'(real'(lengths[k]) / 0.4 / core_period) + (2 - k) * u_memory.read_latency + 200;
    end
    while ((took[0] < 0 || took[1] < 0) && core_cycle < requests[0].w_cycle + bounds[0] + 400) begin
      wait_core(8);
      foreach (endpoints[k]) begin
        if (took[k] < 0 && model.endpoint_done(endpoints[k])) took[k] = core_cycle - requests[k].w_cycle;
      end
    end
    foreach (endpoints[k]) begin
      if (took[k] < 0)
        miss($sformatf("port 1 %s TD of endpoint %0d not done %0d cycles after its doorbell, %0d allowed, while port 0's link stalls",
                       choose(k == 0, "OUT", "IN"), endpoints[k], core_cycle - requests[k].w_cycle, bounds[k]));
      else if (took[k] > bounds[k])
        miss($sformatf("port 1 %s TD of endpoint %0d done %0d cycles after its doorbell, %0d allowed, while port 0's link stalls",
                       choose(k == 0, "OUT", "IN"), endpoints[k], took[k], bounds[k]));
    end
    if (rready_low_window > RREADY_LOW_LIMIT)
      miss($sformatf("RREADY low for %0d cycles in a row while port 0's link stalls, %0d allowed", rready_low_window,
                     RREADY_LOW_LIMIT));
    $display("[%0t] port 0 stalled: port 1 OUT 16 KB in %0d cycles (bound %0d), IN 8 KB in %0d cycles (bound %0d), RREADY low up to %0d cycles",
             $time, took[0], bounds[0], took[1], bounds[1], rready_low_window);
    u_link0.hold_out = 0;
    wait_done(40000, "endpoint 12 once port 0's link runs again");
    set_run(0);
    wait_halted();
  endtask

  task automatic test_short_packet();
    check_out_read_errors();
    check_stalled_port();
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

    // OUT: an error response on two lines of data, which ends its TRB with a transaction error;
    // eight beats in a row pass every entry of the read staging. Then zero-length and odd
    // lengths from unaligned buffers, after software has restarted the ring.
    begin
      longint unsigned buffer = model.alloc(128 + 64);
      trb_plan plan = make_plan(-1, 0, 0, 1);
      model.mark_error(buffer, 128);
      void'(model.enqueue(12, buffer, 128, 1, 0, 0, 1, plan));
    end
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

    // the self-test at power-on; the endpoints below are rung while it runs
    for (int k = count - 1; k >= 0; k--) mbist_doorbells.push_back(30 + 2 * k);
    run_job("power_on");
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

    // doorbells before RUN: the endpoints wait pending, those rung in the self-test too
    reads = u_memory.reads;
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
    longint unsigned table_base = model.failing_table(index);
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
    model.intr[index].err = 0;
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

  // core_clk cycle of the last beat on each port's link streams and of its last IN request, and IN words given
  longint link_progress[2] = '{0, 0};
  longint link_request[2] = '{0, 0};
  longint in_words[2] = '{0, 0};

  always @(posedge link_clk) begin
    if ((usb0_out_valid && usb0_out_ready) || (usb0_in_valid && usb0_in_ready)) link_progress[0] = core_cycle;
    if ((usb1_out_valid && usb1_out_ready) || (usb1_in_valid && usb1_in_ready)) link_progress[1] = core_cycle;
    if (usb0_out_valid && usb0_out_ready && usb0_out_desc[11]) link_request[0] = core_cycle;
    if (usb1_out_valid && usb1_out_ready && usb1_out_desc[11]) link_request[1] = core_cycle;
    if (usb0_in_valid && usb0_in_ready) in_words[0]++;
    if (usb1_in_valid && usb1_in_ready) in_words[1]++;
  end

  // RUN is cleared while the walkers of IN endpoints 20 and 21 of port 0 wait for answers that the
  // device holds, with no other endpoint pending. Both must park once port 0 has moved no word for 512
  // cycles, so that HALTED is reached. The bench allows 64 cycles more for the synchronizer of the
  // link's progress, the context writes of words 0 and 3, the release and the status read.
  localparam int PARK_WAIT = 512;
  localparam int PARK_ALLOWANCE = 64;

  task automatic check_park_run_cleared();
    int endpoints[2] = '{20, 21};
    longint requests = u_link0.in_requests;
    longint start;
    longint last;
    lite_request request;
    logic [31:0] value;
    logic [63:0] word;
    bit halted = 0;
    u_link0.answers_allowed = 0;
    foreach (endpoints[k]) begin
      endpoint_start(endpoints[k], 1, 0, k, '{4}, '{k});
      add_trb(endpoints[k], 4096, 1);
    end
    set_run(1);
    foreach (endpoints[k]) doorbell(endpoints[k]);
    start = core_cycle;
    while (u_link0.in_requests < requests + 8) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("endpoints 20 and 21 did not send their eight IN requests");
    end
    request = lite_post(1, REG_CTRL, 32'd0);
    lite_wait(request);
    last = link_progress[0];
    if (request.w_cycle > last + PARK_WAIT - 100)
      fail($sformatf("bench: RUN cleared at edge %0d, too late after port 0's last beat at cycle %0d", request.w_cycle, last));

    // STATUS polled until the walkers may no longer wait
    while (!halted) begin
      request = lite_post(0, REG_STATUS, '0);
      lite_wait(request);
      if (request.data[0]) halted = 1;
      else if (request.r_cycle > last + PARK_WAIT + PARK_ALLOWANCE) break;
    end
    if (!halted)
      miss($sformatf("RUN 0 and IN endpoints 20 and 21 waiting on port 0, whose last beat was at cycle %0d: STATUS %h at cycle %0d, so the walkers did not park within %0d cycles",
                     last, request.data, request.r_cycle, PARK_WAIT + PARK_ALLOWANCE));
    else if (request.r_cycle < last + PARK_WAIT)
      miss($sformatf("HALTED read at cycle %0d, %0d cycles after port 0's last beat, so a walker parked before %0d cycles without progress",
                     request.r_cycle, request.r_cycle - last, PARK_WAIT));
    if (halted) begin
      $display("[%0t] RUN cleared with IN endpoints 20 and 21 waiting: HALTED read at cycle %0d, %0d cycles after port 0's last beat",
               $time, request.r_cycle, request.r_cycle - last);
      reg_read(REG_MBIST_STATUS, value);
      if (!value[5]) miss($sformatf("MBIST_STATUS %h with endpoints 20 and 21 parked, PARKED expected", value));

      // every request out, none answered
      foreach (endpoints[k]) begin
        context_read(endpoints[k], 3, word);
        if (word != 64'h9) miss($sformatf("endpoint %0d parked with context word 3 %h, 0000000000000009 expected", endpoints[k], word));
      end
    end

    // the device answers, and the endpoints complete once RUN is set
    u_link0.answers_allowed = -1;
    set_run(1);
    wait_done(20000, "IN endpoints 20 and 21 after the park with RUN at 0");
  endtask

  // An IN answer that the link gives slowly keeps its walker. Its 256 words come in about 40% of the
  // link's cycles, a few cycles apart at most, so the packet takes longer than the parking wait
  // although the port never waits that long for a word.
  localparam int SLOW_PERCENT = 40;
  localparam int SLOW_WORDS = 256;
  bit slow_parked_missed = 0;
  bit slow_halted_missed = 0;

  // MBIST_STATUS, and STATUS where HALTED must still read 0, while a slow answer comes on port 0. Unless
  // strict, a park is allowed once port 0 has moved no word for the parking wait.
  task automatic slow_answer_poll(string what, int ep, longint request_cycle, longint words_before, bit strict,
                                  bit halted_checked);
    lite_request parked_read = lite_post(0, REG_MBIST_STATUS, '0);
    lite_request halted_read = null;
    if (halted_checked) halted_read = lite_post(0, REG_STATUS, '0);
    lite_wait(parked_read);
    if (parked_read.data[5] && (strict || parked_read.r_cycle < link_progress[0] + PARK_WAIT) &&
        !slow_parked_missed) begin
      slow_parked_missed = 1;
      miss($sformatf("%s: MBIST_STATUS.PARKED read 1 at cycle %0d after the IN request of endpoint %0d, with %0d of its answer's %0d words given and port 0's last word at cycle %0d, so a walker parked while its port's link gave words",
                     what, parked_read.r_cycle - request_cycle, ep, in_words[0] - words_before, SLOW_WORDS,
                     link_progress[0] - request_cycle));
    end
    if (halted_read == null) return;
    lite_wait(halted_read);
    if (halted_read.data[0] && in_words[0] - words_before < SLOW_WORDS && !slow_halted_missed) begin
      slow_halted_missed = 1;
      miss($sformatf("%s: STATUS.HALTED read 1 at cycle %0d after the IN request of endpoint %0d, with %0d of its answer's %0d words given, so its walker released the endpoint without the answer",
                     what, halted_read.r_cycle - request_cycle, ep, in_words[0] - words_before, SLOW_WORDS));
    end
  endtask

  // the whole answer given, later than a walker that saw no word would park
  task automatic slow_answer_given(string what, longint request_cycle, longint release_cycle, longint words_before);
    if (in_words[0] - words_before != SLOW_WORDS || link_progress[0] < request_cycle + PARK_WAIT + PARK_ALLOWANCE)
      fail($sformatf("bench: %s: %0d words given, the last at cycle %0d after the request, so the answer does not outlast the parking wait",
                     what, in_words[0] - words_before, link_progress[0] - request_cycle));
    $display("[%0t] %s: %0d words given from cycle %0d to %0d after the request", $time, what, SLOW_WORDS,
             release_cycle - request_cycle, link_progress[0] - request_cycle);
  endtask

  // word 3 is written only when the engine parks the endpoint
  task automatic expect_word3_kept(int ep, string what);
    logic [63:0] word;
    context_read(ep, 3, word);
    if (word != model.eps[ep].word3)
      miss($sformatf("%s: context word 3 of endpoint %0d reads %h, software wrote %h, so the endpoint was parked", what, ep,
                     word, model.eps[ep].word3));
  endtask

  // one TRB of 1,024 bytes completed with success
  function automatic void expect_slow_trb_done(int ep, string what);
    endpoint_state e = model.eps[ep];
    if (e.recs.size() != 1 || !e.recs[0].event_seen || e.recs[0].code != 1 || e.bytes != 4 * SLOW_WORDS ||
        !model.endpoint_done(ep))
      miss($sformatf("%s: endpoint %0d's TRB of %0d bytes has not completed with success (%0d bytes given, %0d events)",
                     what, ep, 4 * SLOW_WORDS, e.bytes, e.events_seen));
  endfunction

  // RUN is cleared just after endpoint 8 sends its request on port 0, with nothing else moving, and the
  // answer starts 35 cycles after the request. The walker must take it, complete the TRB and release
  // at the end of the TD, so HALTED follows the event.
  task automatic check_slow_answer_run_cleared();
    string what = "slow answer with RUN 0";
    int ep = 8;
    endpoint_state e;
    longint requests = u_link0.in_requests;
    longint answers = u_link0.in_packets;
    longint words_before = in_words[0];
    longint start;
    longint request_cycle;
    longint release_cycle;
    lite_request request;
    logic [63:0] word;
    logic [63:0] expect_word;
    slow_parked_missed = 0;
    slow_halted_missed = 0;
    u_link0.answers_allowed = 0;
    endpoint_start(ep, 1, 0, 0, '{4}, '{1});
    e = model.eps[ep];
    add_trb(ep, 4 * SLOW_WORDS, 1);
    doorbell(ep);
    start = core_cycle;
    while (u_link0.in_requests == requests) begin
      wait_core(1);
      if (core_cycle - start > 4000) fail($sformatf("%s: no IN request for endpoint %0d", what, ep));
    end
    request_cycle = link_request[0];
    request = lite_post(1, REG_CTRL, 32'd0);
    lite_wait(request);
    if (request.b_cycle > request_cycle + 30)
      fail($sformatf("bench: %s: the CTRL write answered at cycle %0d after the request", what, request.b_cycle - request_cycle));
    while (core_cycle < request_cycle + 35) wait_core(1);
    release_cycle = core_cycle;
    u_link0.slow_percent = SLOW_PERCENT;
    u_link0.slow_gap = 8;
    u_link0.answers_allowed = 1;
    while (u_link0.in_packets == answers) begin
      slow_answer_poll(what, ep, request_cycle, words_before, 1, 1);
      if (core_cycle - request_cycle > 4000) fail($sformatf("%s: the link did not give endpoint %0d's answer", what, ep));
    end
    u_link0.slow_percent = 0;
    slow_answer_given(what, request_cycle, release_cycle, words_before);

    // the event, then HALTED once the walker has released
    start = core_cycle;
    while (e.events_seen == 0 && core_cycle - start < 3000) slow_answer_poll(what, ep, request_cycle, words_before, 1, 0);
    if (e.events_seen == 0)
      miss($sformatf("%s: no event for endpoint %0d's TRB %0d cycles after its answer was given, so its walker did not take the answer",
                     what, ep, core_cycle - link_progress[0]));
    else begin
      expect_slow_trb_done(ep, what);
      wait_halted();
      slow_answer_poll(what, ep, request_cycle, words_before, 1, 0);
      context_read(ep, 0, word);
      expect_word = model.context_word0(ep);
      if (word[63:4] != expect_word[63:4] || word[0] != expect_word[0])
        miss($sformatf("%s: context word 0 of endpoint %0d reads %h at HALTED, %h expected past its TRB", what, ep, word,
                       expect_word));
    end
    u_link0.answers_allowed = -1;
    set_run(1);
    wait_done(20000, what);
    expect_word3_kept(ep, what);
  endtask

  // Every walker holds an IN endpoint of port 0 whose answer the device holds. An OUT endpoint of port 1
  // rings 180 cycles after the last request, and endpoint 8's answer starts at cycle 260, slowly. No
  // walker may park while the words come, so the OUT endpoint waits for endpoint 8's walker to finish.
  // That walker marks endpoint 8 pending again as it releases, so the other walkers may park later,
  // once port 0 has been still for the parking wait.
  task automatic check_slow_answer_walkers_busy();
    string what = "slow answer with every walker busy";
    int in_eps[$];
    int out_ep = 14;
    longint requests;
    longint answers;
    longint words_before;
    longint start;
    longint request_cycle;
    longint release_cycle;
    longint out_line;
    int out_reads;
    bit out_taken_missed = 0;
    slow_parked_missed = 0;
    u_link0.answers_allowed = 0;

    // the OUT ring goes below the IN rings, so that no walker's read-ahead past a segment reaches its line
    endpoint_start(out_ep, 0, 1, 1, '{4}, '{0});
    out_line = model.eps[out_ep].seg_base[0] >> 6;
    for (int k = 0; k < walkers; k++) begin
      in_eps.push_back(8 + k);
      endpoint_start(8 + k, 1, 0, k % 4, '{4}, '{k % 4});
      add_trb(8 + k, 4 * SLOW_WORDS, 1);
    end
    out_reads = trb_line_reads.exists(out_line) ? trb_line_reads[out_line] : 0;
    requests = u_link0.in_requests;
    answers = u_link0.in_packets;
    words_before = in_words[0];
    foreach (in_eps[k]) doorbell(in_eps[k]);
    start = core_cycle;
    while (u_link0.in_requests < requests + walkers) begin
      wait_core(1);
      if (core_cycle - start > 4000) fail($sformatf("%s: the walkers did not send their IN requests", what));
    end
    request_cycle = link_request[0];
    while (core_cycle < request_cycle + 170) wait_core(1);
    add_trb(out_ep, 2000, 1);
    doorbell(out_ep);
    while (core_cycle < request_cycle + 260) slow_answer_poll(what, in_eps[0], request_cycle, words_before, 0, 0);
    release_cycle = core_cycle;
    u_link0.slow_percent = SLOW_PERCENT;
    u_link0.slow_gap = 12;
    u_link0.answers_allowed = 1;
    while (u_link0.in_packets == answers || model.eps[in_eps[0]].events_seen == 0 || !model.endpoint_done(out_ep)) begin
      slow_answer_poll(what, in_eps[0], request_cycle, words_before, 0, 0);
      if (u_link0.in_packets == answers && !out_taken_missed &&
          (trb_line_reads.exists(out_line) ? trb_line_reads[out_line] : 0) != out_reads) begin
        out_taken_missed = 1;
        miss($sformatf("%s: OUT endpoint %0d of port 1 taken by a walker at cycle %0d after the last IN request, with %0d of endpoint %0d's %0d words given, so a walker of port 0 released its endpoint while the link gave words",
                       what, out_ep, core_cycle - request_cycle, in_words[0] - words_before, in_eps[0], SLOW_WORDS));
      end
      if (u_link0.in_packets != answers && u_link0.slow_percent != 0) begin
        u_link0.slow_percent = 0;
        slow_answer_given(what, request_cycle, release_cycle, words_before);
      end
      if (core_cycle - request_cycle > 6000)
        fail($sformatf("%s: endpoint %0d's TRB or OUT endpoint %0d not done:%s", what, in_eps[0], out_ep, model.progress()));
    end
    expect_slow_trb_done(in_eps[0], what);
    $display("[%0t] %s: OUT endpoint %0d served by cycle %0d after the last IN request", $time, what, out_ep,
             core_cycle - request_cycle);
    u_link0.answers_allowed = -1;
    wait_done(20000, what);
    expect_word3_kept(in_eps[0], what);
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
    run_job("refusals_halted");
    wait_done(20000, "refused starts");
    check_park_run_cleared();
    check_slow_answer_run_cleared();
    check_slow_answer_walkers_busy();
    finish_run();
  endtask

  // Starts refused with HALTED set: while an IN endpoint is parked, then while its answer waits at the
  // head of the IN buffer, then while the OUT buffer holds words that the link has not taken.
  task automatic mbist_refusals_halted();
    longint start;
    longint requests = u_link1.in_requests;
    longint answers;
    logic [63:0] word;
    u_link1.answers_allowed = 0;
    endpoint_start(57, 1, 1, 0, '{8}, '{1});
    add_trb(57, 2048, 1);
    set_run(1);
    doorbell(57);
    start = core_cycle;
    while (u_link1.in_requests == requests) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("no IN request for endpoint 57");
    end

    // a walker parks only for a pending endpoint, here a disabled one
    set_run(0);
    context_write(59, 1, 64'd0);
    context_sync();
    doorbell(59);
    wait_halted();
    context_read(57, 3, word);
    if (!word[0]) fail($sformatf("endpoint 57 not parked at HALTED, context word 3 reads %h", word));
    model.mbist.live(1, 0);
    mbist_start(0, 0, "with an IN endpoint parked");
    answers = u_link1.in_packets;
    u_link1.answers_allowed = 1;
    start = core_cycle;
    while (u_link1.in_packets == answers) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("IN answer for parked endpoint 57 not taken");
    end
    wait_core(100);
    model.mbist.live(1, 1);
    mbist_start(0, 0, "with an IN answer waiting in its buffer");
    u_link1.answers_allowed = -1;
    set_run(1);
    wait_done(20000, "parked endpoint after the refused starts");

    u_link0.hold_out = 1;
    endpoint_start(58, 0, 0, 1, '{8}, '{2});
    add_trb(58, 600, 1);
    doorbell(58);
    start = core_cycle;
    while (model.eps[58].events_seen == 0) begin
      wait_core(8);
      if (core_cycle - start > 4000) fail("OUT TRB of endpoint 58 not completed into its buffer");
    end
    set_run(0);
    wait_halted();
    model.mbist.live(0, 1);
    mbist_start(0, 0, "with OUT words in the buffer");
    model.mbist.live(0, 0);
    u_link0.hold_out = 0;
    set_run(1);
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

  // IMAN of one interrupter, written with the core_clk edges at which its data and its response were taken
  task automatic iman_write(input int index, input logic [2:0] bits, output longint w_cycle, output longint b_cycle);
    interrupter_state it = model.intr[index];
    lite_request request;
    it.ie = bits[1];
    it.ie_cycle = 64'h0FFF_FFFF_FFFF;
    request = lite_post(1, intr_reg(REG_IMAN, index), {29'd0, bits});
    request.sets_ie = index;
    if (bits[0]) request.clears_ip = index;
    lite_wait(request);
    w_cycle = request.w_cycle;
    b_cycle = request.b_cycle;
  endtask

  task automatic expect_iman(int index, logic [2:0] bits, string when);
    logic [31:0] value;
    reg_read(intr_reg(REG_IMAN, index), value);
    if (value[2:0] != bits) fail($sformatf("IMAN %0d reads %h %s, %b expected in bits 2:0", index, value, when, bits));
  endtask

  task automatic wait_error(input int index, input int errors, output longint error_cycle);
    longint start = core_cycle;
    while (model.intr[index].errors == errors) begin
      wait_core(1);
      if (core_cycle - start > 4000) fail($sformatf("no error response on a ring access of interrupter %0d", index));
    end
    error_cycle = model.intr[index].error_cycle;
  endtask

  // restart a ring on a segment table whose read fails
  task automatic table_error(input int index, output longint error_cycle, output longint unsigned table_base);
    int errors = model.intr[index].errors;
    table_base = model.failing_table(index);
    reg_write(intr_reg(REG_ERSTSZ, index), 32'd1);
    reg_write(intr_reg(REG_ERSTBA_LO, index), table_base[31:0]);
    reg_write(intr_reg(REG_ERSTBA_HI, index), table_base[63:32]);
    wait_error(index, errors, error_cycle);
  endtask

  function automatic void expect_others_still(int index, int changes[4], string what);
    for (int j = 0; j < 4; j++) begin
      if (j != index && irq_changes[j] != changes[j]) fail($sformatf("irq[%0d] moved on %s of interrupter %0d", j, what, index));
    end
  endfunction

  // ERR raises the line right after the third edge past the error response, and no other line moves
  task automatic expect_error_rise(int index, longint error_cycle, int changes[4]);
    while (core_cycle < error_cycle + 8) wait_core(1);
    if (!irq[index] || irq_changes[index] != changes[index] + 1 || irq_rise_edge[index] != error_cycle + 3)
      fail($sformatf("irq[%0d] is %0d after %0d changes, last rise after edge %0d; the error response was taken at edge %0d, so one rise after edge %0d expected",
                     index, irq[index], irq_changes[index] - changes[index], irq_rise_edge[index], error_cycle,
                     error_cycle + 3));
    expect_others_still(index, changes, "an error");
  endtask

  task automatic expect_line_still(int index, bit level, int changes[4], int cycles, string what);
    wait_core(cycles);
    if (irq[index] != level || irq_changes[index] != changes[index])
      fail($sformatf("irq[%0d] is %0d after %0d changes %s, %0d expected without a change", index, irq[index],
                     irq_changes[index] - changes[index], what, level));
    expect_others_still(index, changes, what);
  endtask

  // A register write takes effect at the first edge after its W handshake and the line follows one
  // edge later.
  task automatic expect_write_change(int index, bit level, longint w_cycle, longint b_cycle, int changes[4],
                                     string what);
    longint changed;
    while (core_cycle < w_cycle + 6 || core_cycle < b_cycle + 2) wait_core(1);
    changed = level ? irq_rise_edge[index] : irq_fall_edge[index];
    if (irq[index] != level || irq_changes[index] != changes[index] + 1)
      fail($sformatf("irq[%0d] is %0d after %0d changes since %s, one change to %0d expected", index, irq[index],
                     irq_changes[index] - changes[index], what, level));
    if (changed != w_cycle + 2)
      edge_miss($sformatf("irq[%0d] went %0d after edge %0d for %s, whose W handshake was at edge %0d, so after edge %0d expected",
                          index, level, changed, what, w_cycle, w_cycle + 2));
    expect_others_still(index, changes, what);
  endtask

  // With the counter at zero, IP is set at the fourth edge after the event's write response and the
  // line follows at the fifth.
  task automatic expect_event_rise(int index, string what);
    interrupter_state it = model.intr[index];
    if (irq_rise_edge[index] != it.last_answer_cycle + 5)
      edge_miss($sformatf("irq[%0d] rose after edge %0d for %s, whose write response was taken at edge %0d, so after edge %0d expected",
                          index, irq_rise_edge[index], what, it.last_answer_cycle, it.last_answer_cycle + 5));
  endtask

  // An error on each interrupter's segment table read with IE set, cleared by software; then the same
  // with IE clear, where the line waits for IE.
  task automatic check_error_interrupts();
    longint error_cycle;
    longint w_cycle;
    longint b_cycle;
    longint unsigned table_base;
    logic [31:0] value;
    int changes[4];
    quiet_software();
    lite_sync();
    for (int i = 0; i < 4; i++) iman_write(i, 3'b010, w_cycle, b_cycle);
    wait_core(8);
    if (irq != 4'd0) fail($sformatf("irq %b with IE set and nothing pending", irq));

    for (int i = 0; i < 4; i++) begin
      changes = irq_changes;
      table_error(i, error_cycle, table_base);
      expect_error_rise(i, error_cycle, changes);
      expect_iman(i, 3'b110, "after its segment table read failed");
      reg_read(REG_STATUS, value);
      if (value[11:8] != 4'(1 << i)) fail($sformatf("STATUS %h after the segment table read of interrupter %0d failed", value, i));
      changes = irq_changes;
      iman_write(i, 3'b110, w_cycle, b_cycle);
      model.intr[i].err = 0;
      expect_write_change(i, 0, w_cycle, b_cycle, changes, $sformatf("the write clearing ERR of interrupter %0d", i));
      expect_iman(i, 3'b010, "after ERR was cleared");
    end
    $display("[%0t] ERR on each interrupter: irq three edges after the error response, down after edge %0d for a W handshake at edge %0d",
             $time, irq_fall_edge[3], w_cycle);

    // IE clear: ERR is set and read, and the line rises only once IE is set
    iman_write(2, 3'b000, w_cycle, b_cycle);
    changes = irq_changes;
    table_error(2, error_cycle, table_base);
    expect_line_still(2, 0, changes, 40, "after an error with IE clear");
    expect_iman(2, 3'b100, "after an error with IE clear");
    iman_write(2, 3'b010, w_cycle, b_cycle);
    expect_write_change(2, 1, w_cycle, b_cycle, changes, "the write setting IE of interrupter 2 with ERR set");
    expect_iman(2, 3'b110, "after IE was set");
    changes = irq_changes;
    iman_write(2, 3'b000, w_cycle, b_cycle);
    expect_write_change(2, 0, w_cycle, b_cycle, changes, "the write clearing IE of interrupter 2 with ERR set");
    expect_iman(2, 3'b100, "after IE was cleared");
    changes = irq_changes;
    iman_write(2, 3'b100, w_cycle, b_cycle);
    model.intr[2].err = 0;
    expect_line_still(2, 0, changes, 8, "after ERR was cleared with IE clear");
    expect_iman(2, 3'b000, "after ERR was cleared with IE clear");

    check_event_write_error();
    check_error_moderation();
    check_error_against_clear();
    check_restart_against_table_read();

    // back to the reset state of IMAN for the event ring test
    for (int i = 0; i < 4; i++) iman_write(i, 3'b001, w_cycle, b_cycle);
    wait_core(4);
    if (irq != 4'd0) fail($sformatf("irq %b with IE clear on every interrupter", irq));
    service_on = 1;
  endtask

  // An event write fails while IP already holds the line: the event is lost, ERR is set, clearing ERR
  // leaves the line to IP, and the next event takes the lost one's slot.
  task automatic check_event_write_error();
    interrupter_state it = model.intr[0];
    longint error_cycle;
    longint w_cycle;
    longint b_cycle;
    longint start;
    longint unsigned slot;
    int changes[4];
    interrupter_start(0, '{8}, 0, 1);
    endpoint_start(24, 0, 0, 0, '{8}, '{0});
    set_run(1);
    add_trb(24, 64, 1);
    doorbell(24);
    start = core_cycle;
    while (!(it.answered == 1 && irq[0])) begin
      wait_core(4);
      if (core_cycle - start > 4000) fail("no interrupt for the first event of interrupter 0");
    end

    // the line monitor logs a change at the edge after it
    wait_core(1);
    expect_event_rise(0, "the first event of interrupter 0");

    slot = it.enq_ptr;
    model.fail_beat(slot);
    changes = irq_changes;
    add_trb(24, 64, 1);
    doorbell(24);
    wait_error(0, it.errors, error_cycle);
    model.heal_beat(slot);
    expect_line_still(0, 1, changes, 8, "after an event write failed with IP set");
    if (it.answered != 1) fail("failed event write counted as a written event");
    expect_iman(0, 3'b111, "after an event write failed with IP set");
    iman_write(0, 3'b110, w_cycle, b_cycle);
    it.err = 0;
    expect_line_still(0, 1, changes, 40, "after ERR was cleared with IP set");
    expect_iman(0, 3'b011, "after ERR was cleared with IP set");
    iman_write(0, 3'b011, w_cycle, b_cycle);
    expect_write_change(0, 0, w_cycle, b_cycle, changes, "the write clearing IP of interrupter 0");
    expect_iman(0, 3'b010, "after IP was cleared");

    // the lost event's slot is used again
    add_trb(24, 64, 1);
    doorbell(24);
    wait_done(4000, "event after a failed event write");
    if (it.written != 2 || model.get_beat(slot >> 4) == '0)
      fail($sformatf("interrupter 0: %0d events written, slot %h of the lost event not used again", it.written, slot));
    $display("[%0t] event write failed at edge %0d with IP set: line held by IP, slot %h used again", $time, error_cycle, slot);

    // two events in a row, the first write fails and the second takes its slot
    iman_write(0, 3'b011, w_cycle, b_cycle);
    wait_core(8);
    slot = it.enq_ptr;
    model.fail_beat(slot, 1);
    changes = irq_changes;
    add_trb(24, 64, 1);
    add_trb(24, 64, 1);
    doorbell(24);
    wait_error(0, it.errors, error_cycle);
    wait_done(4000, "event after a failed event write in a row");
    if (it.written != 3 || it.answered != 3 || model.get_beat(slot >> 4) == '0)
      fail($sformatf("interrupter 0: %0d events written and %0d answered after two in a row, the first lost; slot %h %s",
                     it.written, it.answered, slot, choose(model.get_beat(slot >> 4) == '0, "empty", "written")));
    if (it.last_answer_cycle <= error_cycle)
      fail($sformatf("second event of a pair answered at edge %0d, not after the lost one at edge %0d", it.last_answer_cycle,
                     error_cycle));
    while (!irq[0]) begin
      wait_core(1);
      if (core_cycle > it.last_answer_cycle + 40) fail("irq[0] low after the failed write and the event behind it");
    end
    changes = irq_changes;
    iman_write(0, 3'b111, w_cycle, b_cycle);
    it.err = 0;
    expect_write_change(0, 0, w_cycle, b_cycle, changes, "the write clearing IP and ERR of interrupter 0");
    $display("[%0t] two events in a row, the first write failed at edge %0d: the second written into slot %h, answered at edge %0d",
             $time, error_cycle, slot, it.last_answer_cycle);
  endtask

  // ERR with an event pending behind the moderation counter: the error raises the line at once, and IP
  // is set when the counter runs out, as it would have been without the error.
  task automatic check_error_moderation();
    interrupter_state it = model.intr[1];
    int imod = 24;
    longint error_cycle;
    longint w_cycle;
    longint b_cycle;
    longint start;
    longint first_rise;
    longint second_rise;
    longint unsigned slot;
    int seg;
    bit ccs;
    int changes[4];
    interrupter_start(1, '{16}, imod, 1);
    endpoint_start(25, 0, 1, 1, '{16}, '{0});
    changes = irq_changes;
    add_trb(25, 64, 1);
    doorbell(25);
    start = core_cycle;
    while (!(it.answered == 1 && irq_changes[1] != changes[1])) begin
      wait_core(1);
      if (core_cycle - start > 4000) fail("no interrupt for the first event of interrupter 1");
    end
    first_rise = irq_rise_edge[1];
    expect_event_rise(1, "the first event of interrupter 1");
    iman_write(1, 3'b011, w_cycle, b_cycle);
    wait_core(4);
    if (irq[1]) fail("irq[1] high after IP was cleared");

    // two events, the second one's write fails
    seg = it.enq_seg;
    slot = it.enq_ptr;
    ccs = it.enq_ccs;
    it.next_position(seg, slot, ccs);
    model.fail_beat(slot);
    changes = irq_changes;
    add_trb(25, 64, 1);
    add_trb(25, 64, 1);
    doorbell(25);
    wait_error(1, it.errors, error_cycle);
    model.heal_beat(slot);
    if (it.answered != 2) fail($sformatf("interrupter 1: %0d events answered before the failed write, 2 expected", it.answered));
    if (error_cycle + 3 > first_rise + 32 * (imod - 1) - 8)
      fail($sformatf("bench: event write error at edge %0d, too late in the moderation interval from edge %0d",
                     error_cycle, first_rise));
    expect_error_rise(1, error_cycle, changes);
    expect_iman(1, 3'b110, "after an event write failed with an event held by moderation");
    changes = irq_changes;
    iman_write(1, 3'b110, w_cycle, b_cycle);
    it.err = 0;
    expect_write_change(1, 0, w_cycle, b_cycle, changes, "the write clearing ERR of interrupter 1");

    // IP at the end of the interval that the first interrupt started
    changes = irq_changes;
    start = core_cycle;
    while (irq_changes[1] == changes[1]) begin
      wait_core(1);
      if (core_cycle - start > 32 * imod + 200) fail("held event of interrupter 1 never raised IP after the error");
    end
    second_rise = irq_rise_edge[1];
    if (second_rise - first_rise != 32 * imod + 1)
      edge_miss($sformatf("irq[1] rose for the held event %0d cycles after the first interrupt, IMOD %0d gives %0d",
                          second_rise - first_rise, imod, 32 * imod + 1));
    expect_iman(1, 3'b011, "after the moderation interval");
    iman_write(1, 3'b011, w_cycle, b_cycle);
    $display("[%0t] ERR during moderation: irq at edge %0d, three after the error; IP %0d cycles after the first interrupt (IMOD %0d)",
             $time, error_cycle + 3, second_rise - first_rise, imod);
    add_trb(25, 64, 1);
    doorbell(25);
    wait_done(4000, "event after a failed event write");
  endtask

  // The error response and a write of 1 to ERR land on one register edge: the error wins and ERR stays
  // set. The write takes effect at the first edge after its W handshake and the error at the second
  // after its response, and the fabric's read latency moves the error one edge at a time against the write.
  task automatic check_error_against_clear();
    interrupter_state it = model.intr[3];
    int latency = u_memory.read_latency;
    int shift = 0;
    int shift_met = 0;
    bit met = 0;
    bit clear_first = 0;
    bit clear_later = 0;
    longint error_cycle;
    longint w_cycle;
    longint b_cycle;
    longint unsigned table_base;
    logic [31:0] value;
    int changes[4];
    iman_write(3, 3'b010, w_cycle, b_cycle);
    changes = irq_changes;
    table_error(3, error_cycle, table_base);
    expect_error_rise(3, error_cycle, changes);
    irq_exact[3] = 1;
    for (int trial = 0; trial < 8 && !(met && clear_first && clear_later); trial++) begin
      int errors = it.errors;
      int first = irq_log_edge[3].size();
      longint clear_edge;
      longint set_edge;
      longint expect_edge[$];
      bit expect_level[$];
      bit err_after;
      lite_request request;
      u_memory.read_latency = latency + shift;
      request = lite_post(1, intr_reg(REG_ERSTBA_HI, 3), table_base[63:32]);
      lite_wait(request);
      wait_core(100);
      iman_write(3, 3'b110, w_cycle, b_cycle);
      wait_error(3, errors, error_cycle);
      clear_edge = w_cycle + 1;
      set_edge = error_cycle + 2;
      while (core_cycle < clear_edge + 8 || core_cycle < set_edge + 8) wait_core(1);
      if (clear_edge < set_edge) begin
        expect_edge = '{clear_edge + 1, set_edge + 1};
        expect_level = '{0, 1};
        err_after = 1;
        clear_first = 1;
      end else if (clear_edge == set_edge) begin
        err_after = 1;
        met = 1;
        shift_met = shift;
      end else begin
        expect_edge = '{clear_edge + 1};
        expect_level = '{0};
        err_after = 0;
        clear_later = 1;
      end
      if (irq_log_edge[3].size() - first != expect_edge.size())
        edge_miss($sformatf("irq[3] changed %0d times with the error at edge %0d and the ERR clear at edge %0d, %0d expected",
                            irq_log_edge[3].size() - first, set_edge, clear_edge, expect_edge.size()));
      else
        foreach (expect_edge[k]) begin
          if (irq_log_edge[3][first + k] != expect_edge[k] || irq_log_level[3][first + k] != expect_level[k])
            edge_miss($sformatf("irq[3] went %0d after edge %0d with the error at edge %0d and the ERR clear at edge %0d, %0d after edge %0d expected",
                                irq_log_level[3][first + k], irq_log_edge[3][first + k], set_edge, clear_edge,
                                expect_level[k], expect_edge[k]));
        end
      reg_read(intr_reg(REG_IMAN, 3), value);
      if (value[1:0] != 2'b10) fail($sformatf("IMAN 3 reads %h in the same-edge trials, IE alone expected in bits 1:0", value));
      if (value[2] != err_after)
        edge_miss($sformatf("IMAN 3 reads %h with the error at edge %0d and the ERR clear at edge %0d, ERR %0d expected",
                            value, set_edge, clear_edge, err_after));
      it.err = value[2];
      $display("[%0t] ERR set at edge %0d, cleared by software at edge %0d: ERR %0d, irq changes %0d (expected ERR %0d, %0d changes)",
               $time, set_edge, clear_edge, value[2], irq_log_edge[3].size() - first, err_after, expect_edge.size());

      // ERR back for the next trial
      if (!value[2]) begin
        errors = it.errors;
        first = irq_log_edge[3].size();
        request = lite_post(1, intr_reg(REG_ERSTBA_HI, 3), table_base[63:32]);
        wait_error(3, errors, error_cycle);
        wait_core(8);
        if (irq_log_edge[3].size() != first + 1 || irq_log_edge[3][first] != error_cycle + 3 || !irq[3])
          fail($sformatf("irq[3] did not rise after edge %0d for the error at edge %0d", error_cycle + 3, error_cycle));
      end

      // aim at the same edge, then at the side not yet seen
      if (!met) shift += int'(clear_edge - set_edge);
      else if (!clear_first) shift = shift_met + 1;
      else shift = shift_met - 1;
    end
    u_memory.read_latency = latency;
    if (!(met && clear_first && clear_later))
      fail("the error response and the ERR clear did not meet on one edge, with both sides seen, in 8 trials");
    changes = irq_changes;
    iman_write(3, 3'b110, w_cycle, b_cycle);
    it.err = 0;
    expect_write_change(3, 0, w_cycle, b_cycle, changes, "the last write clearing ERR of interrupter 3");
    irq_exact[3] = 0;
    expect_iman(3, 3'b010, "at the end of the same-edge trials");
  endtask

  // ERSTBA high written again while the segment table read that the first write started is in flight,
  // and that read fails. Its response comes first and sets ERR, then the restart reads entry 0 again
  // and the ring runs. The table line fails only for the first read.
  task automatic check_restart_against_table_read();
    interrupter_state it = model.intr[2];
    int latency = u_memory.read_latency;
    int errors = it.errors;
    int reads;
    longint first_read;
    longint error_cycle;
    longint w_cycle;
    longint b_cycle;
    longint restart_w;
    longint start;
    longint unsigned table_base;
    lite_request request;
    int changes[4];
    iman_write(2, 3'b010, w_cycle, b_cycle);
    model.interrupter_setup(2, '{8});
    table_base = it.table_base;
    model.mark_error(table_base, 16);
    it.imod = 0;
    reg_write(intr_reg(REG_IMOD, 2), 32'd0);
    reg_write(intr_reg(REG_ERSTSZ, 2), 32'd1);
    reg_write(intr_reg(REG_ERDP_HI, 2), it.seg_base[0][63:32]);
    reg_write(intr_reg(REG_ERDP_LO, 2), it.seg_base[0][31:0]);
    reg_write(intr_reg(REG_ERSTBA_LO, 2), table_base[31:0]);
    lite_sync();
    it.start();
    u_memory.read_latency = 200;
    reads = it.table_reads;
    changes = irq_changes;
    reg_write(intr_reg(REG_ERSTBA_HI, 2), table_base[63:32]);

    // first read out, then the restart
    start = core_cycle;
    while (it.table_reads == reads) begin
      wait_core(1);
      if (core_cycle - start > 400) fail("no segment table read of interrupter 2 after ERSTBA high was written");
    end
    first_read = it.table_read_cycle;
    model.error_line.delete(table_base >> 6);
    request = lite_post(1, intr_reg(REG_ERSTBA_HI, 2), table_base[63:32]);
    lite_wait(request);
    restart_w = request.w_cycle;
    wait_error(2, errors, error_cycle);
    u_memory.read_latency = latency;
    if (restart_w >= error_cycle - 2)
      fail($sformatf("bench: restart written at edge %0d, not while the table read of edge %0d was in flight (response at edge %0d)",
                     restart_w, first_read, error_cycle));
    if (it.table_reads != reads + 1)
      fail($sformatf("interrupter 2: %0d segment table reads before the response of the first, taken at edge %0d",
                     it.table_reads - reads, error_cycle));
    expect_error_rise(2, error_cycle, changes);

    // entry 0 read again after the response
    start = core_cycle;
    while (it.table_reads == reads + 1) begin
      wait_core(1);
      if (core_cycle - start > 400) fail("interrupter 2: no segment table read for the restart after the failed one");
    end
    if (it.table_read_addr != table_base || it.table_read_cycle <= error_cycle)
      fail($sformatf("interrupter 2: restart read %h at edge %0d, entry 0 at %h after edge %0d expected", it.table_read_addr,
                     it.table_read_cycle, table_base, error_cycle));
    expect_iman(2, 3'b110, "after the table read failed under a restart");

    // the ring runs, and the line follows IP once ERR is cleared
    changes = irq_changes;
    iman_write(2, 3'b110, w_cycle, b_cycle);
    it.err = 0;
    expect_write_change(2, 0, w_cycle, b_cycle, changes, "the write clearing ERR of interrupter 2 after the restart");
    changes = irq_changes;
    endpoint_start(26, 0, 0, 2, '{8}, '{0});
    add_trb(26, 64, 1);
    doorbell(26);
    wait_done(4000, "event after the restart against a table read");
    start = core_cycle;
    while (irq_changes[2] == changes[2]) begin
      wait_core(1);
      if (core_cycle - start > 400) fail("irq[2] not raised for the first event after the restart");
    end
    if (it.written != 1 || it.answered != 1)
      fail($sformatf("interrupter 2: %0d events written after the restart, 1 expected", it.written));
    expect_event_rise(2, "the first event after the restart");
    expect_iman(2, 3'b011, "after the first event of the restarted ring");
    $display("[%0t] restart against a table read: read at edge %0d, restart W at edge %0d, error at edge %0d, entry 0 read again at edge %0d, event answered at edge %0d",
             $time, first_read, restart_w, error_cycle, it.table_read_cycle, it.last_answer_cycle);
  endtask

  // Both link IN streams ready again after a core reset, as seen from the link side
  bit in_ready_wait = 0;
  real in_ready_back_ns = 0.0;
  real core_release_ns = 0.0;
  int ready_after_reset = -1;

  always @(posedge link_clk) begin
    if (in_ready_wait && core_rst_n && usb0_in_ready && usb1_in_ready) begin
      in_ready_back_ns = $realtime;
      in_ready_wait = 0;
    end
  end

  // Just after a core_clk edge. With lite_next set, the next core_clk edge is also a lite_clk edge.
  task automatic core_edge_at_phase(bit lite_next);
    @(posedge core_clk);
    #(0.3);
    if (lite_clk == lite_next) begin
      @(posedge core_clk);
      #(0.3);
    end
  endtask

  // A reset alone with ERR and IE set on interrupter 1, then a read of IMAN 1 offered in the first
  // cycle after the reset input rises: the core reset clears IMAN and drops irq as it asserts, the
  // others leave both alone. The reset is released just after a core_clk edge, once with a lite_clk
  // edge next and once with a core_clk edge alone next, since the access can meet either.
  task automatic check_reset_with_error(string kind);
    longint error_cycle;
    longint w_cycle;
    longint b_cycle;
    longint release_cycle;
    longint unsigned table_base;
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    int changes[4];
    for (int phase = 0; phase < 2; phase++) begin
      bit lite_next = (phase == 1);
      quiet_software();
      lite_sync();
      iman_write(1, 3'b010, w_cycle, b_cycle);
      changes = irq_changes;
      table_error(1, error_cycle, table_base);
      expect_error_rise(1, error_cycle, changes);
      lite_sync();
      changes = irq_changes;
      case (kind)
        "core": begin
          wait_core(1);
          #(0.37);
          model.core_reset();
          core_rst_n = 1'b0;
          #(0.5);
          if (irq != 4'd0) fail($sformatf("irq %b just after core_rst_n fell", irq));
          for (int k = 0; k < 6; k++) begin
            wait_core(1);
            if (irq != 4'd0) fail($sformatf("irq %b during the core reset", irq));
          end
          in_ready_wait = 1;
          core_edge_at_phase(lite_next);
          core_rst_n = 1'b1;
          core_release_ns = $realtime;
        end
        "link": begin
          lite_step(0.3);
          link_rst_n = 1'b0;
          repeat (8) @(posedge link_clk);
          core_edge_at_phase(lite_next);
          link_rst_n = 1'b1;
        end
        "lite": begin
          lite_step(0.3);
          lite_rst_n = 1'b0;
          repeat (6) @(posedge lite_clk);
          core_edge_at_phase(lite_next);
          lite_rst_n = 1'b1;
        end
        "bridge": begin
          core_edge_at_phase(lite_next);
          bridge_rst_n = 1'b0;
          repeat (4) @(posedge core_clk);
          core_edge_at_phase(lite_next);
          bridge_rst_n = 1'b1;
        end
        default: fail($sformatf("bench: unknown reset %s", kind));
      endcase
      release_cycle = core_cycle - 1;
      lite_read_raw(intr_reg(REG_IMAN, 1), value, done, resp);
      if (!done || resp != 2'b00) fail($sformatf("IMAN 1 read after the %s reset not answered OKAY", kind));
      $display("[%0t] %s reset with ERR and IE set, released before a %s edge: IMAN 1 read offered after edge %0d, taken at edge %0d, reads %h",
               $time, kind, choose(lite_next, "lite_clk", "core_clk"), release_cycle, lite_ar_cycle, value);
      if (kind == "core") begin
        if (value[2:0] != 3'b000) fail($sformatf("IMAN 1 reads %h after the core reset, 0 expected", value));
        if (irq != 4'd0 || irq_changes[1] != changes[1] + 1) fail($sformatf("irq %b after the core reset", irq));
        expect_others_still(1, changes, "a core reset");
        check_interrupters(1, "after the core reset with ERR set");
        while (in_ready_wait) @(posedge link_clk);
        ready_after_reset = int'((in_ready_back_ns - core_release_ns) / LINK_PERIOD);
        $display("[%0t] link IN streams ready %0d link_clk cycles after the core reset ended", $time, ready_after_reset);
      end else begin
        if (value[2:0] != 3'b110) fail($sformatf("IMAN 1 reads %h after the %s reset, ERR and IE expected", value, kind));
        expect_line_still(1, 1, changes, 4, $sformatf("across the %s reset", kind));
        changes = irq_changes;
        iman_write(1, 3'b110, w_cycle, b_cycle);
        model.intr[1].err = 0;
        expect_write_change(1, 0, w_cycle, b_cycle, changes, $sformatf("the write clearing ERR after the %s reset", kind));
      end
      service_on = 1;
    end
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

  // Memory self-test. The monitor notes each link_clk edge at which a ready or valid of the link
  // streams is high while a test is watched. Each stream stops at its next packet boundary, which for
  // an idle link comes at once, and the core side's March waits for that; so the stop takes at most
  // the 40 core_clk cycles that BUSY's bounds leave besides the two Marches. From then until BUSY
  // falls there must be none.
  bit mbist_watch = 0;
  real mbist_stream_high[$];

  always @(posedge link_clk) begin
    if (mbist_watch && (usb0_in_ready || usb1_in_ready || usb0_out_valid || usb1_out_valid))
      mbist_stream_high.push_back($realtime);
  end

  // The edge at which the last taken start raised BUSY, and the last edge after which a read showed
  // BUSY still set. A read may show the state after any edge from the one before its AR handshake to
  // the one before its R handshake.
  longint mbist_start_edge = -1;
  real mbist_start_ns = 0.0;
  longint mbist_busy_edge = -1;
  real mbist_busy_ns = 0.0;
  longint mbist_read_end = -1;
  real mbist_read_end_ns = 0.0;

  function automatic longint mbist_elapsed();
    return core_cycle - mbist_start_edge;
  endfunction

  function automatic void mbist_check_streams(string when);
    foreach (mbist_stream_high[k]) begin
      if (mbist_stream_high[k] > mbist_start_ns + 40.0 * core_period && mbist_stream_high[k] < mbist_busy_ns + 0.01)
        fail($sformatf("link stream ready or valid high at %0t in the self-test %s, which raised BUSY at %0t and still showed it at %0t",
                       mbist_stream_high[k], when, mbist_start_ns, mbist_busy_ns));
    end
    mbist_stream_high.delete();
  endfunction

  // MBIST_STATUS and MBIST_FAIL against the model; PASS is compared only once BUSY has fallen, and
  // PARKED and NOT_EMPTY where the bench knows the engine's state
  function automatic void mbist_compare(logic [31:0] status, logic [31:0] first_fail, string when);
    logic [31:0] expected = model.mbist.status();
    logic [31:0] mask = model.mbist.known();
    if ((status & mask) != (expected & mask))
      fail($sformatf("MBIST_STATUS reads %h %s, %h expected in the bits %h", status, when, expected, mask));
    if (!model.mbist.fail_matches(first_fail))
      fail($sformatf("MBIST_FAIL reads %h %s, %h expected", first_fail, when, model.mbist.first_fail));
  endfunction

  task automatic mbist_expect(string when);
    logic [31:0] status;
    logic [31:0] first_fail;
    reg_read(REG_MBIST_STATUS, status);
    reg_read(REG_MBIST_FAIL, first_fail);
    mbist_compare(status, first_fail, when);
  endtask

  // one read of MBIST_STATUS while a test may run
  task automatic mbist_poll(output logic [31:0] status);
    lite_request request = lite_post(0, REG_MBIST_STATUS, '0);
    lite_wait(request);
    status = request.data;
    if (status[0]) begin
      mbist_busy_edge = request.ar_cycle - 1;
      mbist_busy_ns = request.ar_ns - core_period;
    end
    mbist_read_end = request.r_cycle;
    mbist_read_end_ns = request.r_ns;
  endtask

  // START written through the driver, or offered straight onto the port (first); the bench states
  // whether the engine must take it. A check run's setting gives GROUP in bits 1:0 and READ in bit 2.
  task automatic mbist_start(bit check_run, bit taken, string when, bit first = 0, int setting = 0);
    logic [31:0] data = {27'd0, 3'(setting), check_run, 1'b1};
    lite_request request;
    longint w_cycle;
    longint b_cycle;
    bit done;
    logic [1:0] resp;
    if (taken) begin
      mbist_stream_high.delete();
      mbist_watch = 1;
    end
    if (first) begin
      lite_write_raw(REG_MBIST_CTRL, data, 4'hF, done, resp, w_cycle, b_cycle);
      if (!done || resp != 2'b00) fail($sformatf("MBIST_CTRL write %s not answered OKAY", when));
    end else begin
      request = lite_post(1, REG_MBIST_CTRL, data);
      lite_wait(request);
      w_cycle = request.w_cycle;
    end
    model.mbist.start(check_run, taken);
    if (taken) begin
      mbist_start_edge = w_cycle + 1;
      mbist_start_ns = lite_w_ns + core_period;
      mbist_busy_edge = mbist_start_edge;
      mbist_busy_ns = mbist_start_ns;
    end
    $display("[%0t] self-test start%s %s, W handshake at edge %0d, %s", $time,
             choose(check_run, $sformatf(" with CHECK, GROUP %0d and READ %0d", setting % 4, setting / 4), ""), when, w_cycle,
             choose(taken, "taken", "refused"));
    mbist_expect(when);
  endtask

  // polls every 512 cycles until the test has run this many core_clk cycles
  task automatic mbist_wait(longint cycles, string when);
    logic [31:0] status;
    while (mbist_elapsed() < cycles) begin
      longint left = cycles - mbist_elapsed();
      wait_core((left > 512) ? 512 : int'(left));
      if (mbist_elapsed() > 1100) model.mbist.core_side_read();
      mbist_poll(status);
      if (status[4:0] != model.mbist.flags())
        fail($sformatf("MBIST_STATUS reads %h %0d cycles into the self-test %s", status, mbist_elapsed(), when));
    end
  endtask

  // The test runs to its end: the result (unless it is not specified), MBIST_FAIL and the length of
  // BUSY against the specification's bounds.
  task automatic mbist_finish(string when, bit result = 1);
    logic [31:0] status;
    logic [31:0] first_fail;
    real min_ns = model.mbist.busy_min_ns(core_period, LINK_PERIOD);
    real max_ns = model.mbist.busy_max_ns(core_period, LINK_PERIOD);
    real low_ns;
    real high_ns;
    mbist_wait(longint'(min_ns / core_period) - 48, when);
    forever begin
      mbist_poll(status);
      if (!status[0]) break;
      if (status[4:0] != model.mbist.flags())
        fail($sformatf("MBIST_STATUS reads %h %0d cycles into the self-test %s", status, mbist_elapsed(), when));
      if (real'(mbist_elapsed()) * core_period > max_ns + 2000.0)
        fail($sformatf("BUSY still set %0d cycles after the self-test %s started", mbist_elapsed(), when));
    end
    mbist_watch = 0;
    model.mbist.finish();

    // the streams return at most six link_clk cycles after BUSY falls, which is before that read's R handshake
    while ($realtime <= mbist_read_end_ns + 6.0 * LINK_PERIOD) @(posedge link_clk);
    if (!(usb0_in_ready && usb1_in_ready))
      fail($sformatf("link IN streams not ready six link_clk cycles after the self-test %s ended", when));
    low_ns = real'(mbist_busy_edge + 1 - mbist_start_edge) * core_period;
    high_ns = real'(mbist_read_end - mbist_start_edge) * core_period;
    reg_read(REG_MBIST_FAIL, first_fail);
    $display("[%0t] self-test %s: MBIST_STATUS %h MBIST_FAIL %h, BUSY for %0.1f to %0.1f ns, %0.1f to %0.1f ns allowed",
             $time, when, status, first_fail, low_ns, high_ns, min_ns, max_ns);
    if (result) mbist_compare(status, first_fail, when);
    else if (status[4:0] != model.mbist.flags())
      fail($sformatf("MBIST_STATUS reads %h at the end of the self-test %s", status, when));
    if (low_ns > max_ns || high_ns < min_ns)
      fail($sformatf("self-test %s: BUSY lasted %0.1f to %0.1f ns, outside %0.1f to %0.1f ns", when, low_ns, high_ns,
                     min_ns, max_ns));
    mbist_check_streams(when);
  endtask

  // Sixteen context words read 0, one of every fourth endpoint with the word index turning, so that
  // every bit of the context address takes both values.
  task automatic check_contexts_cleared(string when);
    for (int k = 0; k < 16; k++) begin
      logic [63:0] word;
      int ep = 4 * k + k % 4;
      context_read(ep, k % 4, word);
      if (word != 64'd0) fail($sformatf("endpoint %0d: context word %0d reads %h %s, 0 expected", ep, k % 4, word, when));
    end
  endtask

  // Self-test at power-on, with software's accesses while it runs. A CTRL write and both context
  // commands are ignored, doorbells wait pending for RUN, a write with START at 0 does nothing, a
  // second start is refused, and other registers read as usual. Every context word then reads 0.
  int mbist_doorbells[$];

  task automatic mbist_power_on(int doorbells[$]);
    logic [31:0] value;
    logic [31:0] config_value;
    quiet_software();
    lite_sync();
    reg_read(REG_CONFIG, config_value);
    reg_write(REG_CTX_INDEX, 32'h0000_0015);
    reg_write(REG_CTX_DATA_LO, 32'hC0DE_5A5A);
    reg_write(REG_CTX_DATA_HI, 32'h0BAD_F00D);
    mbist_start(0, 1, "at power-on");

    // accesses while BUSY
    reg_write(REG_CTRL, 32'd1);
    reg_write(REG_CTX_CMD, 32'd2);
    reg_write(REG_CTX_CMD, 32'd1);
    foreach (doorbells[k]) doorbell(doorbells[k]);
    reg_write(REG_MBIST_CTRL, 32'h0000_0002);
    lite_sync();
    mbist_expect("after a write with START at 0");
    reg_read(REG_CTRL, value);
    if (value != 32'd0) fail($sformatf("CTRL reads %h in the self-test after RUN was written", value));
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS reads %h in the self-test, HALTED alone expected", value));
    reg_read(REG_CTX_CMD, value);
    if (value[0]) fail("context command taken in the self-test");
    reg_read(REG_CTX_DATA_LO, value);
    if (value != 32'hC0DE_5A5A) fail($sformatf("CTX_DATA_LO reads %h after a context read in the self-test", value));
    reg_read(REG_CTX_DATA_HI, value);
    if (value != 32'h0BAD_F00D) fail($sformatf("CTX_DATA_HI reads %h after a context read in the self-test", value));
    reg_read(REG_CONFIG, value);
    if (value != config_value) fail($sformatf("CONFIG reads %h in the self-test, %h before", value, config_value));
    reg_read(REG_MBIST_CTRL, value);
    if (value != 32'd0) fail($sformatf("MBIST_CTRL reads %h", value));
    mbist_start(1, 0, "while BUSY");
    mbist_finish("at power-on");

    // nothing of the ignored accesses comes after the test
    wait_core(100);
    reg_read(REG_CTRL, value);
    if (value != 32'd0) fail($sformatf("CTRL reads %h after the self-test", value));
    reg_read(REG_CTX_DATA_LO, value);
    if (value != 32'hC0DE_5A5A) fail($sformatf("CTX_DATA_LO reads %h after the self-test", value));
    check_contexts_cleared("after the self-test");
    service_on = 1;
  endtask

  // Core resets in mid-test. The first, in a check run whose failure MBIST_FAIL may already show,
  // leaves the three registers at 0 for the first read that the port takes. The second, in the link
  // side's half, is followed by a start offered in the first cycle, which is taken and runs to its
  // end across an AXI4-Lite reset. Each core reset lasts longer than the nine link_clk cycles in which
  // the link side lets the streams go, so the IN streams are ready as soon as after a core reset alone.
  task automatic mbist_core_resets();
    logic [31:0] value;
    bit done;
    logic [1:0] resp;
    int ready_alone = ready_after_reset;
    quiet_software();
    lite_sync();
    for (int round = 0; round < 2; round++) begin
      string when = choose(round == 0, "check run cut by a core reset", "cut by a core reset in its link half");
      mbist_start(round == 0, 1, when, 0, 5);
      mbist_wait((round == 0) ? 3000 : 10240 + 600, when);
      mbist_watch = 0;
      mbist_check_streams(when);
      wait_core(1);
      #(0.37);
      model.core_reset();
      core_rst_n = 1'b0;
      repeat (14) @(posedge core_clk);
      in_ready_wait = (round == 0);
      core_edge_at_phase(round == 0);
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      if (round == 0) begin
        lite_read_raw(REG_MBIST_STATUS, value, done, resp);
        if (!done || resp != 2'b00 || value != 32'd0)
          fail($sformatf("MBIST_STATUS reads %h in the first read after a core reset in mid-test", value));
        reg_read(REG_MBIST_FAIL, value);
        if (value != 32'd0) fail($sformatf("MBIST_FAIL reads %h after a core reset in mid-test", value));
        reg_read(REG_MBIST_CTRL, value);
        if (value != 32'd0) fail($sformatf("MBIST_CTRL reads %h after a core reset in mid-test", value));
        while (in_ready_wait) @(posedge link_clk);
        ready_after_reset = int'((in_ready_back_ns - core_release_ns) / LINK_PERIOD);
        $display("[%0t] link IN streams ready %0d link_clk cycles after a core reset in mid-test, %0d after one alone",
                 $time, ready_after_reset, ready_alone);
        if (ready_after_reset > ready_alone + 1)
          fail($sformatf("link IN streams ready %0d link_clk cycles after a core reset in mid-test, %0d after one alone",
                         ready_after_reset, ready_alone));
      end else begin
        mbist_start(1, 1, "offered in the first cycle after a core reset", 1, 6);
        mbist_lite_reset();
      end
    end
    service_on = 1;
  endtask

  // A START write that takes effect at the first core_clk edge after link_rst_n rises, which is
  // refused. The port raises AWREADY and WREADY for one lite_clk cycle once it has seen both valids,
  // so the bench knows the edge of the handshake in advance. The release follows that edge at once
  // (lite_next 0), so that the write takes effect at the next core_clk edge, or comes one core_clk
  // cycle before it (lite_next 1), where the earliest effect is the second edge after the release.
  task automatic start_at_link_release(bit lite_next);
    longint count_before = lite_b_count;
    longint w_edge = -1;
    longint release_edge = -1;
    lite_step(DRIVER_STEP);
    s_axil_awaddr = REG_MBIST_CTRL;
    s_axil_wdata = 32'h0000_0001;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    lite_wait_b = 1;
    for (int k = 0; k <= 8 && !s_axil_awready; k++) begin
      if (k == 8) fail("bench: AWREADY not raised for the START write at the link reset's release");
      lite_step(0.3);
    end
    if (lite_next) begin
      @(posedge core_clk);
      #(0.3);
      link_rst_n = 1'b1;
      release_edge = core_cycle - 1;
    end
    @(posedge lite_clk);
    if (s_axil_awready && s_axil_wready) w_edge = core_cycle;
    if (!lite_next) begin
      #(0.3);
      link_rst_n = 1'b1;
      release_edge = core_cycle - 1;
    end
    #(DRIVER_STEP);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (w_edge != release_edge + lite_next)
      fail($sformatf("bench: START W handshake at edge %0d, link reset released after edge %0d", w_edge, release_edge));
    while (lite_b_count == count_before) lite_step();
    model.mbist.live_unknown();
    model.mbist.start(0, 0);
    $display("[%0t] self-test start taking effect at edge %0d, the %s after link_rst_n rose, refused", $time, w_edge + 1,
             choose(lite_next, "second", "first"));
    mbist_expect("in the first cycle after a link reset");
  endtask

  // A link reset in the cycle after a start takes effect, before the link side has answered
  task automatic mbist_link_reset_unanswered();
    longint w_cycle;
    longint b_cycle;
    bit done;
    logic [1:0] resp;
    fork
      begin
        lite_write_raw(REG_MBIST_CTRL, 32'h0000_0001, 4'hF, done, resp, w_cycle, b_cycle);
        if (!done || resp != 2'b00) fail("MBIST_CTRL write before a link reset not answered OKAY");
      end
      begin
        forever begin
          @(posedge lite_clk);
          if (s_axil_awvalid && s_axil_awready) break;
        end
        #(core_period + 0.3);
        link_rst_n = 1'b0;
      end
    join
    model.mbist.start(0, 1);
    model.link_reset();
    mbist_start_edge = w_cycle + 1;
    $display("[%0t] self-test start at edge %0d cut by a link reset after that edge", $time, mbist_start_edge);
    wait_core(8);
    mbist_expect("after a link reset in the cycle after a start");
  endtask

  // A link reset in a check run once the core side has failed at word 0: BUSY falls within eight
  // core_clk cycles with ABORTED and no result, and MBIST_FAIL keeps the failure. Starts are refused
  // while LINK_RESET reads 1, also one taking effect in the first cycle after the reset, and a check
  // run once LINK_RESET and NOT_EMPTY read 0 runs to its end with every port failed. A link reset
  // that cuts the next start before the link side answers then ends at the other phase of lite_clk.
  task automatic mbist_link_resets();
    logic [31:0] value;
    string when = "check run cut by a link reset";
    quiet_software();
    lite_sync();
    mbist_start(1, 1, when, 0, 2);
    mbist_wait(3000, when);
    mbist_watch = 0;
    mbist_check_streams(when);
    wait_core(1);
    #(0.37);
    model.link_reset();
    link_rst_n = 1'b0;
    wait_core(8);
    mbist_expect("eight core_clk cycles after a link reset in mid-test");
    reg_read(REG_STATUS, value);
    if (value[1] != 1'b1) fail($sformatf("STATUS %h during the link reset, LINK_RESET expected", value));
    mbist_start(0, 0, "during the link reset");
    for (int round = 0; round < 2; round++) begin
      if (round == 1) mbist_link_reset_unanswered();
      repeat (16) @(posedge link_clk);
      lite_sync();
      start_at_link_release(round == 1);
      for (int k = 0; k <= 40; k++) begin
        if (k == 40) fail("LINK_RESET or NOT_EMPTY still set after the link reset");
        reg_read(REG_STATUS, value);
        if (!value[1]) begin
          reg_read(REG_MBIST_STATUS, value);
          if (!value[6]) break;
        end
      end
      model.mbist.live(0, 0);
      if (round == 0) begin
        mbist_start(1, 1, "once LINK_RESET and NOT_EMPTY read 0");
        mbist_finish("check run after a link reset");
      end
    end
    service_on = 1;
  endtask

  // An AXI4-Lite reset in mid-test leaves the test alone: a read offered in the first cycle after it
  // sees BUSY, and the test ends with its full length and result.
  task automatic mbist_lite_reset();
    logic [31:0] value;
    bit done;
    logic [1:0] resp;
    string when = "across an AXI4-Lite reset";
    mbist_wait(5000, when);
    lite_sync();
    lite_step(0.3);
    lite_rst_n = 1'b0;
    repeat (6) @(posedge lite_clk);
    core_edge_at_phase(1);
    lite_rst_n = 1'b1;
    lite_read_raw(REG_MBIST_STATUS, value, done, resp);
    if (!done || resp != 2'b00) fail("MBIST_STATUS read after the AXI4-Lite reset not answered OKAY");
    if (value[4:0] != model.mbist.flags())
      fail($sformatf("MBIST_STATUS reads %h in the first cycle after an AXI4-Lite reset in mid-test", value));
    mbist_finish(when);
  endtask

  // The simulator compiles each process into one routine whose build time grows steeply with its
  // length, so the self-test and test-mode checks run in a process of their own, one job at a time,
  // while the main process waits.
  string jobs[$];
  int jobs_done = 0;

  task automatic run_job(string name);
    int done_before = jobs_done;
    jobs.push_back(name);
    while (jobs_done == done_before) @(posedge core_clk);
    #(SOFTWARE_STEP);
  endtask

  initial begin : job_runner
    string name;
    forever begin
      @(posedge core_clk);
      #(SOFTWARE_STEP);
      if (jobs.size() > 0) begin
        name = jobs.pop_front();
        if (name.substr(0, 6) == "refuse ") begin
          model.mbist.live_unknown();
          mbist_start(0, 0, name.substr(7, name.len() - 1));
          model.mbist.live(0, 0);
        end else begin
          case (name)
            "power_on": mbist_power_on(mbist_doorbells);
            "core_resets": mbist_core_resets();
            "link_resets": begin
              mbist_link_resets();
              mbist_link_timeout();
            end
            "check_settings": mbist_check_settings();
            "refuse_cut_packet": begin
              model.mbist.live(0, 1);
              mbist_start(0, 0, "after a core reset inside an OUT packet that the link holds");
              model.mbist.live_unknown();
            end
            "refusals_halted": mbist_refusals_halted();
            "test_mode_self_test": mbist_test_mode();
            "test_mode_resets": begin
              test_mode_core_reset();
              test_mode_link_reset();
            end
            default: fail($sformatf("bench: unknown job %s", name));
          endcase
        end
        jobs_done++;
      end
    end
  end

  // Check runs with each setting of GROUP and READ, and GROUP 3 once, which acts as GROUP 0. Each
  // ends by a link reset once the core side has read word 0 in the element that READ selects, and
  // MBIST_FAIL shows port 0, word 0 by then.
  task automatic mbist_check_settings();
    logic [31:0] value;
    quiet_software();
    lite_sync();
    for (int setting = 0; setting < 8; setting++) begin
      string when = $sformatf("check run with GROUP %0d and READ %0d", setting % 4, setting / 4);
      if (setting == 7) continue;
      mbist_start(1, 1, when, 0, setting);
      mbist_wait((setting >= 4) ? 1700 : 700, when);
      model.mbist.core_side_read();
      mbist_expect($sformatf("after word 0 was read in the %s", when));
      mbist_watch = 0;
      mbist_check_streams(when);
      lite_step(0.3);
      model.link_reset();
      link_rst_n = 1'b0;
      repeat (6) @(posedge link_clk);
      lite_step(0.3);
      link_rst_n = 1'b1;
      for (int k = 0; k <= 40; k++) begin
        if (k == 40) fail($sformatf("STATUS reads %h and MBIST_STATUS %h long after the link reset", value,
                                    model.mbist.status()));
        reg_read(REG_STATUS, value);
        if (!value[1]) begin
          reg_read(REG_MBIST_STATUS, value);
          if (!value[6]) break;
        end
      end
      model.mbist.live(0, 0);
      mbist_expect($sformatf("after the link reset that ended the %s", when));
    end
    service_on = 1;
  endtask

  // With link_clk stopped the link side never answers, and the test ends as if aborted 512 core_clk
  // cycles after it started. The bench holds the clock low meanwhile.
  task automatic mbist_link_timeout();
    logic [31:0] value;
    lite_request request;
    string when = "with link_clk stopped";
    quiet_software();
    lite_sync();
    @(negedge link_clk);
    link_clock_stopped = 1;
    mbist_start(0, 1, when);
    while (mbist_elapsed() < 440) wait_core(8);
    request = lite_post(0, REG_MBIST_STATUS, '0);
    lite_wait(request);
    if (request.r_cycle >= mbist_start_edge + 512 || !request.data[0])
      fail($sformatf("MBIST_STATUS reads %h %0d cycles after a start %s, BUSY expected until 512 cycles", request.data,
                     request.r_cycle - mbist_start_edge, when));
    while (mbist_elapsed() < 530) wait_core(8);
    model.mbist.abort();
    mbist_expect($sformatf("530 cycles after a start %s", when));
    mbist_watch = 0;
    link_clock_stopped = 0;
    repeat (8) @(posedge link_clk);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS reads %h once link_clk runs again", value));
    service_on = 1;
  endtask

  // A self-test in test mode leaves the macros on their functional inputs. Its core side runs for
  // 3,000 cycles, long enough to have written every word, and a link reset then ends it, which keeps
  // the contexts; every context word still reads as before. What the comparisons see is not
  // specified, so PASS and MBIST_FAIL are not read.
  task automatic mbist_test_mode();
    logic [31:0] value;
    string when = "in test mode";
    model.mbist.live(0, 0);
    mbist_start(0, 1, when);
    mbist_wait(3000, when);
    mbist_watch = 0;
    mbist_check_streams(when);
    lite_step(0.3);
    model.link_reset();
    link_rst_n = 1'b0;
    wait_core(8);
    reg_read(REG_MBIST_STATUS, value);
    if (value[4:0] != model.mbist.flags())
      fail($sformatf("MBIST_STATUS reads %h eight core_clk cycles after a link reset in a test in test mode", value));
    lite_step(0.3);
    link_rst_n = 1'b1;
    check_contexts();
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

  bit link_clock_stopped = 0;

  initial begin : link_clock
    #(3.217);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
      while (link_clock_stopped) #(LINK_PERIOD);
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
        run_job("check_settings");
        check_register_corners();
        check_error_interrupts();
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
