// Transfer-ring and data-movement engine of the two-port USB 3 host controller.
// Doorbells from the register file go to a pool of ring walkers, which read
// TRBs through a banked cache and hand each buffer to the data mover. The mover
// runs the 128-bit AXI4 manager and four dual-clock packet buffers to the link,
// and the event ring writer reports completions on four interrupters.
module xhc_engine
  import xhc_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input logic core_clk,
  input logic link_clk,
  input logic lite_clk,
  input logic core_rst_n,
  input logic link_rst_n,
  input logic lite_rst_n,
  input logic bridge_rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out,
  output logic [3:0] m_axi_awid,
  output logic [63:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awvalid,
  input logic m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input logic m_axi_wready,
  input logic [3:0] m_axi_bid,
  input logic [1:0] m_axi_bresp,
  input logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [3:0] m_axi_arid,
  output logic [63:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input logic m_axi_arready,
  input logic [3:0] m_axi_rid,
  input logic [127:0] m_axi_rdata,
  input logic [1:0] m_axi_rresp,
  input logic m_axi_rlast,
  input logic m_axi_rvalid,
  output logic m_axi_rready,
  input logic [15:0] s_axil_awaddr,
  input logic s_axil_awvalid,
  output logic s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0] s_axil_wstrb,
  input logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input logic s_axil_bready,
  input logic [15:0] s_axil_araddr,
  input logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input logic s_axil_rready,
  output logic [3:0] irq,
  input logic usb0_in_valid,
  output logic usb0_in_ready,
  input logic [31:0] usb0_in_data,
  input logic usb0_in_last,
  input logic [31:0] usb0_in_desc,
  output logic usb0_out_valid,
  input logic usb0_out_ready,
  output logic [31:0] usb0_out_data,
  output logic usb0_out_last,
  output logic [31:0] usb0_out_desc,
  input logic usb1_in_valid,
  output logic usb1_in_ready,
  input logic [31:0] usb1_in_data,
  input logic usb1_in_last,
  input logic [31:0] usb1_in_desc,
  output logic usb1_out_valid,
  input logic usb1_out_ready,
  output logic [31:0] usb1_out_data,
  output logic usb1_out_last,
  output logic [31:0] usb1_out_desc,
  input logic [63:0] bridge_w_wr_data,
  input logic [7:0] bridge_w_wr_strb,
  input logic [7:0] bridge_w_wr_tag,
  input logic bridge_w_wr_valid,
  input logic bridge_w_wr_last,
  input logic bridge_w_wr_error,
  input logic [63:0] bridge_w_rd_data,
  input logic [7:0] bridge_w_rd_strb,
  input logic [7:0] bridge_w_rd_tag,
  input logic bridge_w_rd_valid,
  input logic bridge_w_rd_last,
  input logic bridge_w_rd_error,
  output logic bridge_w_wr_credit,
  output logic bridge_w_rd_credit,
  output logic [63:0] bridge_e_wr_data,
  output logic [7:0] bridge_e_wr_strb,
  output logic [7:0] bridge_e_wr_tag,
  output logic bridge_e_wr_valid,
  output logic bridge_e_wr_last,
  output logic bridge_e_wr_error,
  output logic [63:0] bridge_e_rd_data,
  output logic [7:0] bridge_e_rd_strb,
  output logic [7:0] bridge_e_rd_tag,
  output logic bridge_e_rd_valid,
  output logic bridge_e_rd_last,
  output logic bridge_e_rd_error,
  input logic bridge_e_wr_credit,
  input logic bridge_e_rd_credit
);

  // resets
  logic core_reset_n;
  logic lite_reset_n;
  logic link_reset_n;
  logic buffer_core_reset_n;
  logic buffer_link_reset_n;
  logic link_seen_reset_n;
  logic both_resets_n;

  assign both_resets_n = core_rst_n & link_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_reset_n)
  );

  reset_sync u_lite_reset (
    .clk        (lite_clk),
    .rst_in_n   (lite_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (lite_reset_n)
  );

  // The link's own reset keeps the link ports' packet state across a core reset.
  reset_sync u_link_reset (
    .clk        (link_clk),
    .rst_in_n   (link_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (link_reset_n)
  );

  // Either domain's reset clears every packet buffer from both sides, so the
  // two raw resets are joined ahead of one synchronizer in each domain.
  reset_sync u_buffer_core_reset (
    .clk        (core_clk),
    .rst_in_n   (both_resets_n),
    .test_mode  (test_mode),
    .rst_out_n  (buffer_core_reset_n)
  );

  reset_sync u_buffer_link_reset (
    .clk        (link_clk),
    .rst_in_n   (both_resets_n),
    .test_mode  (test_mode),
    .rst_out_n  (buffer_link_reset_n)
  );

  reset_sync u_link_status_reset (
    .clk        (core_clk),
    .rst_in_n   (link_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (link_seen_reset_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // memory self-test
  logic          halted;
  logic          context_busy;
  logic          test_start;
  logic [3:0]    test_check;
  logic          test_busy;
  logic [3:0]    test_check_run;
  logic [31:0]   test_status;
  logic [31:0]   test_fail;
  logic          test_active;
  mbist_port_t   core_test;
  mbist_expect_t core_expect;
  logic [1:0]    trb_mismatch;
  logic          context_mismatch;
  logic [3:0]    buffers_empty;
  logic [3:0]    buffer_core_mismatch;
  logic [3:0]    buffer_link_mismatch;
  logic          hold_request;
  logic          run_request;
  logic          link_answer;
  logic          link_done;
  logic [3:0]    link_failed;
  logic          link_fail_valid;
  logic [1:0]    link_fail_port;
  logic [8:0]    link_fail_addr;
  mbist_port_t   link_test;
  mbist_expect_t link_expect;
  logic          stream_hold;
  logic [1:0]    streams_held;

  // register file
  logic run;
  logic doorbell_valid;
  logic [5:0] doorbell_endpoint;
  logic window_req_valid;
  logic window_req_ready;
  logic window_req_write;
  logic [7:0] window_req_index;
  logic [63:0] window_req_wdata;
  logic window_rsp_valid;
  logic [63:0] window_rsp_data;
  logic walkers_busy;
  logic [NUM_INTERRUPTERS-1:0] ring_full;
  logic [NUM_INTERRUPTERS-1:0] ring_error;
  logic [NUM_INTERRUPTERS-1:0][15:0] erst_size;
  logic [NUM_INTERRUPTERS-1:0][63:6] erst_base;
  logic [NUM_INTERRUPTERS-1:0] erst_start;
  logic [NUM_INTERRUPTERS-1:0][63:4] erdp;
  logic [NUM_INTERRUPTERS-1:0][15:0] imod_interval;
  logic [NUM_INTERRUPTERS-1:0] interrupt_set;

  reg_file #(
    .WALKERS (WALKERS)
  ) u_reg_file (
    .lite_clk           (lite_clk),
    .lite_rst_n         (lite_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .run                (run),
    .doorbell_valid     (doorbell_valid),
    .doorbell_endpoint  (doorbell_endpoint),
    .window_req_valid   (window_req_valid),
    .window_req_ready   (window_req_ready),
    .window_req_write   (window_req_write),
    .window_req_index   (window_req_index),
    .window_req_wdata   (window_req_wdata),
    .window_rsp_valid   (window_rsp_valid),
    .window_rsp_data    (window_rsp_data),
    .walkers_busy       (walkers_busy),
    .link_in_reset      (~link_seen_reset_n),
    .ring_full          (ring_full),
    .ring_error         (ring_error),
    .erst_size          (erst_size),
    .erst_base          (erst_base),
    .erst_start         (erst_start),
    .erdp               (erdp),
    .imod_interval      (imod_interval),
    .interrupt_set      (interrupt_set),
    .irq                (irq),
    .halted             (halted),
    .context_busy       (context_busy),
    .test_start         (test_start),
    .test_check         (test_check),
    .test_busy          (test_busy),
    .test_status        (test_status),
    .test_fail          (test_fail)
  );

  // doorbell arbiter
  logic [WALKERS-1:0] walker_free;
  logic [WALKERS-1:0] assign_valid;
  logic [5:0] assign_endpoint;
  logic [WALKERS-1:0] release_valid;
  logic [WALKERS-1:0][5:0] release_endpoint;
  logic [WALKERS-1:0] release_again;
  logic others_waiting;
  logic assign_parked;
  logic assign_lost;
  logic [WALKERS-1:0] release_park;
  logic [NUM_ENDPOINTS-1:0] parked;
  logic link_down;
  logic [NUM_PORTS-1:0] wake_valid;
  logic [NUM_PORTS-1:0][5:0] wake_endpoint;

  doorbell_arbiter #(
    .WALKERS (WALKERS)
  ) u_doorbell_arbiter (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .run                (run),
    .doorbell_valid     (doorbell_valid),
    .doorbell_endpoint  (doorbell_endpoint),
    .walker_free        (walker_free),
    .assign_valid       (assign_valid),
    .assign_endpoint    (assign_endpoint),
    .assign_parked      (assign_parked),
    .assign_lost        (assign_lost),
    .release_valid      (release_valid),
    .release_endpoint   (release_endpoint),
    .release_again      (release_again),
    .release_park       (release_park),
    .link_down          (link_down),
    .wake_valid         (wake_valid),
    .wake_endpoint      (wake_endpoint),
    .parked             (parked),
    .others_waiting     (others_waiting),
    .walkers_busy       (walkers_busy)
  );

  // walker ports
  logic [WALKERS-1:0] ctx_req_valid;
  logic [WALKERS-1:0] ctx_req_ready;
  logic [WALKERS-1:0] ctx_req_write;
  logic [WALKERS-1:0][7:0] ctx_req_index;
  logic [WALKERS-1:0][63:0] ctx_req_wdata;
  logic [WALKERS-1:0] ctx_rsp_valid;
  logic [63:0] ctx_rsp_data;
  logic [WALKERS-1:0] fetch_valid;
  logic [WALKERS-1:0] fetch_ready;
  logic [WALKERS-1:0][63:6] fetch_addr;
  logic [WALKERS-1:0][6:0] fetch_line;
  logic [WALKERS-1:0] fetch_done;
  logic [WALKERS-1:0] fetch_error;
  logic [WALKERS-1:0] trb_rd_valid;
  logic [WALKERS-1:0] trb_rd_ready;
  logic [WALKERS-1:0][8:0] trb_rd_index;
  logic [WALKERS-1:0] trb_rsp_valid;
  logic [WALKERS-1:0][127:0] trb_rsp_data;
  logic [WALKERS-1:0] move_valid;
  logic [WALKERS-1:0] move_ready;
  logic [WALKERS-1:0] move_in;
  logic [WALKERS-1:0] move_port;
  logic [WALKERS-1:0][5:0] move_endpoint;
  logic [WALKERS-1:0][63:0] move_addr;
  logic [WALKERS-1:0][16:0] move_length;
  logic [WALKERS-1:0] move_resume;
  move_progress_t [WALKERS-1:0] move_progress;
  logic [WALKERS-1:0] move_lost;
  logic [WALKERS-1:0] move_park;
  logic [WALKERS-1:0] move_hold;
  logic [WALKERS-1:0] move_stalled;
  logic [WALKERS-1:0] move_done;
  logic [WALKERS-1:0][16:0] move_done_length;
  logic [WALKERS-1:0] move_done_short;
  logic [WALKERS-1:0] move_done_error;
  logic [WALKERS-1:0] move_done_parked;
  move_progress_t [WALKERS-1:0] move_done_progress;
  logic [WALKERS-1:0] event_valid;
  logic [WALKERS-1:0] event_ready;
  logic [WALKERS-1:0][63:0] event_pointer;
  logic [WALKERS-1:0][23:0] event_residual;
  logic [WALKERS-1:0][7:0] event_code;
  logic [WALKERS-1:0][5:0] event_endpoint;
  logic [WALKERS-1:0][1:0] event_interrupter;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    ring_walker #(
      .WALKERS (WALKERS),
      .INDEX   (w)
    ) u_ring_walker (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .run                (run),
      .others_waiting     (others_waiting),
      .walker_free        (walker_free[w]),
      .assign_valid       (assign_valid[w]),
      .assign_endpoint    (assign_endpoint),
      .assign_parked      (assign_parked),
      .assign_lost        (assign_lost),
      .link_down          (link_down),
      .release_valid      (release_valid[w]),
      .release_endpoint   (release_endpoint[w]),
      .release_again      (release_again[w]),
      .release_park       (release_park[w]),
      .ctx_req_valid      (ctx_req_valid[w]),
      .ctx_req_ready      (ctx_req_ready[w]),
      .ctx_req_write      (ctx_req_write[w]),
      .ctx_req_index      (ctx_req_index[w]),
      .ctx_req_wdata      (ctx_req_wdata[w]),
      .ctx_rsp_valid      (ctx_rsp_valid[w]),
      .ctx_rsp_data       (ctx_rsp_data),
      .fetch_valid        (fetch_valid[w]),
      .fetch_ready        (fetch_ready[w]),
      .fetch_addr         (fetch_addr[w]),
      .fetch_line         (fetch_line[w]),
      .fetch_done         (fetch_done[w]),
      .fetch_error        (fetch_error[w]),
      .trb_rd_valid       (trb_rd_valid[w]),
      .trb_rd_ready       (trb_rd_ready[w]),
      .trb_rd_index       (trb_rd_index[w]),
      .trb_rsp_valid      (trb_rsp_valid[w]),
      .trb_rsp_data       (trb_rsp_data[w]),
      .move_valid         (move_valid[w]),
      .move_ready         (move_ready[w]),
      .move_in            (move_in[w]),
      .move_port          (move_port[w]),
      .move_endpoint      (move_endpoint[w]),
      .move_addr          (move_addr[w]),
      .move_length        (move_length[w]),
      .move_resume        (move_resume[w]),
      .move_progress      (move_progress[w]),
      .move_lost          (move_lost[w]),
      .move_park          (move_park[w]),
      .move_hold          (move_hold[w]),
      .move_stalled       (move_stalled[w]),
      .move_done          (move_done[w]),
      .move_done_length   (move_done_length[w]),
      .move_done_short    (move_done_short[w]),
      .move_done_error    (move_done_error[w]),
      .move_done_parked   (move_done_parked[w]),
      .move_done_progress (move_done_progress[w]),
      .event_valid        (event_valid[w]),
      .event_ready        (event_ready[w]),
      .event_pointer      (event_pointer[w]),
      .event_residual     (event_residual[w]),
      .event_code         (event_code[w]),
      .event_endpoint     (event_endpoint[w]),
      .event_interrupter  (event_interrupter[w])
    );
  end

  // context store
  context_store #(
    .WALKERS (WALKERS)
  ) u_context_store (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .window_req_valid   (window_req_valid),
    .window_req_ready   (window_req_ready),
    .window_req_write   (window_req_write),
    .window_req_index   (window_req_index),
    .window_req_wdata   (window_req_wdata),
    .window_rsp_valid   (window_rsp_valid),
    .window_rsp_data    (window_rsp_data),
    .walker_req_valid   (ctx_req_valid),
    .walker_req_ready   (ctx_req_ready),
    .walker_req_write   (ctx_req_write),
    .walker_req_index   (ctx_req_index),
    .walker_req_wdata   (ctx_req_wdata),
    .walker_rsp_valid   (ctx_rsp_valid),
    .walker_rsp_data    (ctx_rsp_data),
    .test               (core_test),
    .test_expect        (core_expect),
    .test_mismatch      (context_mismatch)
  );

  // TRB cache
  logic fill_valid;
  logic [8:0] fill_index;
  logic [127:0] fill_data;
  logic fill_last;
  logic fill_error;
  logic [2:0] fill_walker;

  trb_cache #(
    .WALKERS (WALKERS)
  ) u_trb_cache (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .rd_valid      (trb_rd_valid),
    .rd_ready      (trb_rd_ready),
    .rd_index      (trb_rd_index),
    .rsp_valid     (trb_rsp_valid),
    .rsp_data      (trb_rsp_data),
    .fill_valid    (fill_valid),
    .fill_index    (fill_index),
    .fill_data     (fill_data),
    .fill_last     (fill_last),
    .fill_error    (fill_error),
    .fill_walker   (fill_walker),
    .fetch_done    (fetch_done),
    .fetch_error   (fetch_error),
    .test          (core_test),
    .test_expect   (core_expect),
    .test_mismatch (trb_mismatch)
  );

  // event ring writer
  logic erst_rd_valid;
  logic erst_rd_ready;
  logic [63:4] erst_rd_addr;
  logic erst_rsp_valid;
  logic [127:0] erst_rsp_data;
  logic erst_rsp_error;
  logic evt_wr_valid;
  logic evt_wr_ready;
  logic [63:4] evt_wr_addr;
  logic [127:0] evt_wr_data;
  logic evt_wr_done;
  logic evt_wr_error;

  event_ring_writer #(
    .WALKERS (WALKERS)
  ) u_event_ring_writer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_pointer      (event_pointer),
    .event_residual     (event_residual),
    .event_code         (event_code),
    .event_endpoint     (event_endpoint),
    .event_interrupter  (event_interrupter),
    .erst_size          (erst_size),
    .erst_base          (erst_base),
    .erst_start         (erst_start),
    .erdp               (erdp),
    .imod_interval      (imod_interval),
    .erst_rd_valid      (erst_rd_valid),
    .erst_rd_ready      (erst_rd_ready),
    .erst_rd_addr       (erst_rd_addr),
    .erst_rsp_valid     (erst_rsp_valid),
    .erst_rsp_data      (erst_rsp_data),
    .erst_rsp_error     (erst_rsp_error),
    .evt_wr_valid       (evt_wr_valid),
    .evt_wr_ready       (evt_wr_ready),
    .evt_wr_addr        (evt_wr_addr),
    .evt_wr_data        (evt_wr_data),
    .evt_wr_done        (evt_wr_done),
    .evt_wr_error       (evt_wr_error),
    .interrupt_set      (interrupt_set),
    .ring_full          (ring_full),
    .ring_error         (ring_error)
  );

  // AXI4 manager
  logic dr_arvalid;
  logic dr_arready;
  logic [3:0] dr_arid;
  logic [63:0] dr_araddr;
  logic [7:0] dr_arlen;
  logic dr_rvalid;
  logic [3:0] dr_rid;
  logic [127:0] dr_rdata;
  logic [1:0] dr_rresp;
  logic dr_rlast;
  logic [NUM_PORTS-1:0] dr_rroom_one;
  logic [NUM_PORTS-1:0] dr_rroom_two;
  logic dw_awvalid;
  logic dw_awready;
  logic [3:0] dw_awid;
  logic [63:0] dw_awaddr;
  logic [7:0] dw_awlen;
  logic dw_wvalid;
  logic dw_wready;
  logic [127:0] dw_wdata;
  logic [15:0] dw_wstrb;
  logic dw_wlast;
  logic dw_bvalid;
  logic [3:0] dw_bid;
  logic [1:0] dw_bresp;

  axi_manager #(
    .WALKERS (WALKERS)
  ) u_axi_manager (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_addr      (fetch_addr),
    .fetch_line      (fetch_line),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_walker     (fill_walker),
    .erst_rd_valid   (erst_rd_valid),
    .erst_rd_ready   (erst_rd_ready),
    .erst_rd_addr    (erst_rd_addr),
    .erst_rsp_valid  (erst_rsp_valid),
    .erst_rsp_data   (erst_rsp_data),
    .erst_rsp_error  (erst_rsp_error),
    .evt_wr_valid    (evt_wr_valid),
    .evt_wr_ready    (evt_wr_ready),
    .evt_wr_addr     (evt_wr_addr),
    .evt_wr_data     (evt_wr_data),
    .evt_wr_done     (evt_wr_done),
    .evt_wr_error    (evt_wr_error),
    .dr_arvalid      (dr_arvalid),
    .dr_arready      (dr_arready),
    .dr_arid         (dr_arid),
    .dr_araddr       (dr_araddr),
    .dr_arlen        (dr_arlen),
    .dr_rvalid       (dr_rvalid),
    .dr_rid          (dr_rid),
    .dr_rdata        (dr_rdata),
    .dr_rresp        (dr_rresp),
    .dr_rlast        (dr_rlast),
    .dr_rroom_one    (dr_rroom_one),
    .dr_rroom_two    (dr_rroom_two),
    .dw_awvalid      (dw_awvalid),
    .dw_awready      (dw_awready),
    .dw_awid         (dw_awid),
    .dw_awaddr       (dw_awaddr),
    .dw_awlen        (dw_awlen),
    .dw_wvalid       (dw_wvalid),
    .dw_wready       (dw_wready),
    .dw_wdata        (dw_wdata),
    .dw_wstrb        (dw_wstrb),
    .dw_wlast        (dw_wlast),
    .dw_bvalid       (dw_bvalid),
    .dw_bid          (dw_bid),
    .dw_bresp        (dw_bresp)
  );

  // data mover
  logic [NUM_PORTS-1:0] out_wr_valid;
  logic [NUM_PORTS-1:0] out_wr_ready;
  logic [NUM_PORTS-1:0] out_desc_ready;
  logic [NUM_PORTS-1:0][31:0] out_wr_data;
  logic [NUM_PORTS-1:0] out_wr_last;
  logic [NUM_PORTS-1:0] out_wr_drop;
  logic [NUM_PORTS-1:0][31:0] out_wr_desc;
  logic [NUM_PORTS-1:0][9:0] out_count;
  logic [NUM_PORTS-1:0][9:0] out_read_gray;
  logic [NUM_PORTS-1:0][2:0] out_desc_count;
  logic [NUM_PORTS-1:0][2:0] out_desc_read_gray;
  logic [NUM_PORTS-1:0]      out_open;
  logic [NUM_PORTS-1:0] in_rd_valid;
  logic [NUM_PORTS-1:0] in_rd_ready;
  logic [NUM_PORTS-1:0][31:0] in_rd_data;
  logic [NUM_PORTS-1:0] in_rd_last;
  logic [NUM_PORTS-1:0][31:0] in_rd_desc;
  logic [NUM_PORTS-1:0][2:0] in_word_gray;

  data_mover #(
    .WALKERS (WALKERS)
  ) u_data_mover (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .link_up           (buffer_core_reset_n),
    .move_valid        (move_valid),
    .move_ready        (move_ready),
    .move_in           (move_in),
    .move_port         (move_port),
    .move_endpoint     (move_endpoint),
    .move_addr         (move_addr),
    .move_length       (move_length),
    .move_resume       (move_resume),
    .move_progress     (move_progress),
    .move_lost         (move_lost),
    .move_park         (move_park),
    .move_hold         (move_hold),
    .move_stalled      (move_stalled),
    .move_done         (move_done),
    .move_done_length  (move_done_length),
    .move_done_short   (move_done_short),
    .move_done_error   (move_done_error),
    .move_done_parked  (move_done_parked),
    .move_done_progress (move_done_progress),
    .parked            (parked),
    .link_down         (link_down),
    .wake_valid        (wake_valid),
    .wake_endpoint     (wake_endpoint),
    .dr_arvalid        (dr_arvalid),
    .dr_arready        (dr_arready),
    .dr_arid           (dr_arid),
    .dr_araddr         (dr_araddr),
    .dr_arlen          (dr_arlen),
    .dr_rvalid         (dr_rvalid),
    .dr_rid            (dr_rid),
    .dr_rdata          (dr_rdata),
    .dr_rresp          (dr_rresp),
    .dr_rlast          (dr_rlast),
    .dr_rroom_one      (dr_rroom_one),
    .dr_rroom_two      (dr_rroom_two),
    .dw_awvalid        (dw_awvalid),
    .dw_awready        (dw_awready),
    .dw_awid           (dw_awid),
    .dw_awaddr         (dw_awaddr),
    .dw_awlen          (dw_awlen),
    .dw_wvalid         (dw_wvalid),
    .dw_wready         (dw_wready),
    .dw_wdata          (dw_wdata),
    .dw_wstrb          (dw_wstrb),
    .dw_wlast          (dw_wlast),
    .dw_bvalid         (dw_bvalid),
    .dw_bid            (dw_bid),
    .dw_bresp          (dw_bresp),
    .out_wr_valid      (out_wr_valid),
    .out_wr_ready      (out_wr_ready),
    .out_desc_ready    (out_desc_ready),
    .out_wr_data       (out_wr_data),
    .out_wr_last       (out_wr_last),
    .out_wr_drop       (out_wr_drop),
    .out_wr_desc       (out_wr_desc),
    .out_count         (out_count),
    .out_read_gray     (out_read_gray),
    .out_desc_count    (out_desc_count),
    .out_desc_read_gray (out_desc_read_gray),
    .out_open          (out_open),
    .in_rd_valid       (in_rd_valid),
    .in_rd_ready       (in_rd_ready),
    .in_rd_data        (in_rd_data),
    .in_rd_last        (in_rd_last),
    .in_rd_desc        (in_rd_desc),
    .in_word_gray      (in_word_gray)
  );

  // packet buffers and link ports
  logic [NUM_PORTS-1:0] link_in_valid;
  logic [NUM_PORTS-1:0] link_in_ready;
  logic [NUM_PORTS-1:0][31:0] link_in_data;
  logic [NUM_PORTS-1:0] link_in_last;
  logic [NUM_PORTS-1:0][31:0] link_in_desc;
  logic [NUM_PORTS-1:0] link_out_valid;
  logic [NUM_PORTS-1:0] link_out_ready;
  logic [NUM_PORTS-1:0][31:0] link_out_data;
  logic [NUM_PORTS-1:0] link_out_last;
  logic [NUM_PORTS-1:0][31:0] link_out_desc;
  logic [NUM_PORTS-1:0] link_out_first;
  logic [NUM_PORTS-1:0] usb_in_valid;
  logic [NUM_PORTS-1:0] usb_in_ready;
  logic [NUM_PORTS-1:0][31:0] usb_in_data;
  logic [NUM_PORTS-1:0] usb_in_last;
  logic [NUM_PORTS-1:0][31:0] usb_in_desc;
  logic [NUM_PORTS-1:0] usb_out_valid;
  logic [NUM_PORTS-1:0] usb_out_ready;
  logic [NUM_PORTS-1:0][31:0] usb_out_data;
  logic [NUM_PORTS-1:0] usb_out_last;
  logic [NUM_PORTS-1:0][31:0] usb_out_desc;

  assign usb_in_valid[0] = usb0_in_valid;
  assign usb_in_data[0] = usb0_in_data;
  assign usb_in_last[0] = usb0_in_last;
  assign usb_in_desc[0] = usb0_in_desc;
  assign usb0_in_ready = usb_in_ready[0];
  assign usb_in_valid[1] = usb1_in_valid;
  assign usb_in_data[1] = usb1_in_data;
  assign usb_in_last[1] = usb1_in_last;
  assign usb_in_desc[1] = usb1_in_desc;
  assign usb1_in_ready = usb_in_ready[1];
  assign usb0_out_valid = usb_out_valid[0];
  assign usb0_out_data = usb_out_data[0];
  assign usb0_out_last = usb_out_last[0];
  assign usb0_out_desc = usb_out_desc[0];
  assign usb_out_ready[0] = usb0_out_ready;
  assign usb1_out_valid = usb_out_valid[1];
  assign usb1_out_data = usb_out_data[1];
  assign usb1_out_last = usb_out_last[1];
  assign usb1_out_desc = usb_out_desc[1];
  assign usb_out_ready[1] = usb1_out_ready;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    packet_buffer #(
      .CORE_WRITES (1)
    ) u_out_buffer (
      .core_clk     (core_clk),
      .link_clk     (link_clk),
      .core_rst_n   (buffer_core_reset_n),
      .link_rst_n   (buffer_link_reset_n),
      .link_own_rst_n (link_reset_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .wr_valid     (out_wr_valid[p]),
      .wr_ready     (out_wr_ready[p]),
      .wr_desc_ready (out_desc_ready[p]),
      .wr_data      (out_wr_data[p]),
      .wr_last      (out_wr_last[p]),
      .wr_drop      (out_wr_drop[p]),
      .wr_desc      (out_wr_desc[p]),
      .wr_count     (out_count[p]),
      .wr_read_gray (out_read_gray[p]),
      .wr_desc_count (out_desc_count[p]),
      .wr_desc_read_gray (out_desc_read_gray[p]),
      .wr_open      (out_open[p]),
      .rd_valid     (link_out_valid[p]),
      .rd_ready     (link_out_ready[p]),
      .rd_data      (link_out_data[p]),
      .rd_last      (link_out_last[p]),
      .rd_desc      (link_out_desc[p]),
      .rd_first     (link_out_first[p]),
      .core_empty   (buffers_empty[2*p+1]),
      .rd_word_gray (),
      .test_active  (test_active),
      .core_test    (core_test),
      .core_expect  (core_expect),
      .core_mismatch (buffer_core_mismatch[2*p+1]),
      .link_test    (link_test),
      .link_expect  (link_expect),
      .link_mismatch (buffer_link_mismatch[2*p+1])
    );

    packet_buffer #(
      .CORE_WRITES (0)
    ) u_in_buffer (
      .core_clk     (core_clk),
      .link_clk     (link_clk),
      .core_rst_n   (buffer_core_reset_n),
      .link_rst_n   (buffer_link_reset_n),
      .link_own_rst_n (link_reset_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .wr_valid     (link_in_valid[p]),
      .wr_ready     (link_in_ready[p]),
      .wr_desc_ready (),
      .wr_data      (link_in_data[p]),
      .wr_last      (link_in_last[p]),
      .wr_drop      (1'b0),
      .wr_desc      (link_in_desc[p]),
      .wr_count     (),
      .wr_read_gray (),
      .wr_desc_count (),
      .wr_desc_read_gray (),
      .wr_open      (),
      .rd_valid     (in_rd_valid[p]),
      .rd_ready     (in_rd_ready[p]),
      .rd_data      (in_rd_data[p]),
      .rd_last      (in_rd_last[p]),
      .rd_desc      (in_rd_desc[p]),
      .rd_first     (),
      .core_empty   (buffers_empty[2*p]),
      .rd_word_gray (in_word_gray[p]),
      .test_active  (test_active),
      .core_test    (core_test),
      .core_expect  (core_expect),
      .core_mismatch (buffer_core_mismatch[2*p]),
      .link_test    (link_test),
      .link_expect  (link_expect),
      .link_mismatch (buffer_link_mismatch[2*p])
    );

    link_port u_link_port (
      .clk            (link_clk),
      .rst_n          (buffer_link_reset_n),
      .scan_en        (scan_en),
      .link_rst_n     (link_reset_n),
      .hold           (stream_hold),
      .held           (streams_held[p]),
      .usb_in_valid   (usb_in_valid[p]),
      .usb_in_ready   (usb_in_ready[p]),
      .usb_in_data    (usb_in_data[p]),
      .usb_in_last    (usb_in_last[p]),
      .usb_in_desc    (usb_in_desc[p]),
      .in_wr_valid    (link_in_valid[p]),
      .in_wr_ready    (link_in_ready[p]),
      .in_wr_data     (link_in_data[p]),
      .in_wr_last     (link_in_last[p]),
      .in_wr_desc     (link_in_desc[p]),
      .out_rd_valid   (link_out_valid[p]),
      .out_rd_ready   (link_out_ready[p]),
      .out_rd_data    (link_out_data[p]),
      .out_rd_last    (link_out_last[p]),
      .out_rd_desc    (link_out_desc[p]),
      .out_rd_first   (link_out_first[p]),
      .usb_out_valid  (usb_out_valid[p]),
      .usb_out_ready  (usb_out_ready[p]),
      .usb_out_data   (usb_out_data[p]),
      .usb_out_last   (usb_out_last[p]),
      .usb_out_desc   (usb_out_desc[p])
    );
  end

  // Memory self-test. Buffer n of the test's order is port n/2's IN buffer,
  // or its OUT buffer for odd n.
  mbist_core u_mbist (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .start_write       (test_start),
    .check_write       (test_check),
    .halted            (halted),
    .endpoints_parked  (|parked),
    .link_in_reset     (~link_seen_reset_n),
    .context_busy      (context_busy),
    .buffers_empty     (buffers_empty),
    .busy              (test_busy),
    .check             (test_check_run),
    .status_word       (test_status),
    .fail_word         (test_fail),
    .active            (test_active),
    .test              (core_test),
    .expect_value      (core_expect),
    .trb_mismatch      (trb_mismatch),
    .context_mismatch  (context_mismatch),
    .buffer_mismatch   (buffer_core_mismatch),
    .hold_request      (hold_request),
    .run_request       (run_request),
    .link_answer       (link_answer),
    .link_done         (link_done),
    .link_failed       (link_failed),
    .link_fail_valid   (link_fail_valid),
    .link_fail_port    (link_fail_port),
    .link_fail_addr    (link_fail_addr)
  );

  mbist_link u_mbist_link (
    .clk               (link_clk),
    .rst_n             (link_reset_n),
    .scan_en           (scan_en),
    .hold_request      (hold_request),
    .run_request       (run_request),
    .check             (test_check_run),
    .stream_hold       (stream_hold),
    .streams_held      (streams_held),
    .answer            (link_answer),
    .done              (link_done),
    .test              (link_test),
    .expect_value      (link_expect),
    .buffer_mismatch   (buffer_link_mismatch),
    .failed            (link_failed),
    .fail_valid        (link_fail_valid),
    .fail_port         (link_fail_port),
    .fail_addr         (link_fail_addr)
  );

  // bridge pass-through, reset synchronously by the bridge
  bridge_pipeline u_bridge_pipeline (
    .clk               (core_clk),
    .rst_n             (bridge_rst_n),
    .west_wr_data      (bridge_w_wr_data),
    .west_wr_strb      (bridge_w_wr_strb),
    .west_wr_tag       (bridge_w_wr_tag),
    .west_wr_valid     (bridge_w_wr_valid),
    .west_wr_last      (bridge_w_wr_last),
    .west_wr_error     (bridge_w_wr_error),
    .west_wr_credit    (bridge_w_wr_credit),
    .west_rd_data      (bridge_w_rd_data),
    .west_rd_strb      (bridge_w_rd_strb),
    .west_rd_tag       (bridge_w_rd_tag),
    .west_rd_valid     (bridge_w_rd_valid),
    .west_rd_last      (bridge_w_rd_last),
    .west_rd_error     (bridge_w_rd_error),
    .west_rd_credit    (bridge_w_rd_credit),
    .east_wr_data      (bridge_e_wr_data),
    .east_wr_strb      (bridge_e_wr_strb),
    .east_wr_tag       (bridge_e_wr_tag),
    .east_wr_valid     (bridge_e_wr_valid),
    .east_wr_last      (bridge_e_wr_last),
    .east_wr_error     (bridge_e_wr_error),
    .east_wr_credit    (bridge_e_wr_credit),
    .east_rd_data      (bridge_e_rd_data),
    .east_rd_strb      (bridge_e_rd_strb),
    .east_rd_tag       (bridge_e_rd_tag),
    .east_rd_valid     (bridge_e_rd_valid),
    .east_rd_last      (bridge_e_rd_last),
    .east_rd_error     (bridge_e_rd_error),
    .east_rd_credit    (bridge_e_rd_credit)
  );

  // spare cells for metal-only fixes
  localparam int SPARE_GROUPS = 48;

  for (genvar g = 0; g < SPARE_GROUPS; g++) begin : spare_group
    spare_cells u_spare ();
  end

endmodule
