// Original and mutated data mover on the same inputs, opening the miter MOVER_MITER
// The miter goes on after the include with its own checks and closes the
// module. The copies sit in the miter itself, not in a pair module as the
// walkers do, because the state checks and the unit cut find them as gold and
// gate.
module `MOVER_MITER
  import xhc_pkg::*;
(
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      link_up,
  input  logic [3:0]                move_valid,
  input  logic [3:0]                move_in,
  input  logic [3:0]                move_port,
  input  logic [3:0][5:0]           move_endpoint,
  input  logic [3:0][63:0]          move_addr,
  input  logic [3:0][16:0]          move_length,
  input  logic [3:0]                move_resume,
  input  move_progress_t [3:0]      move_progress,
  input  logic [3:0]                move_lost,
  input  logic [3:0]                move_park,
  input  logic [3:0]                move_hold,
  input  logic [63:0]               parked,
  input  logic                      dr_arready,
  input  logic                      dr_rvalid,
  input  logic [3:0]                dr_rid,
  input  logic [127:0]              dr_rdata,
  input  logic [1:0]                dr_rresp,
  input  logic                      dr_rlast,
  input  logic                      dw_awready,
  input  logic                      dw_wready,
  input  logic                      dw_bvalid,
  input  logic [3:0]                dw_bid,
  input  logic [1:0]                dw_bresp,
  input  logic [1:0]                out_wr_ready,
  input  logic [1:0]                out_desc_ready,
  input  logic [1:0][9:0]           out_count,
  input  logic [1:0][9:0]           out_read_gray,
  input  logic [1:0][2:0]           out_desc_count,
  input  logic [1:0][2:0]           out_desc_read_gray,
  input  logic [1:0]                out_open,
  input  logic [1:0]                in_rd_valid,
  input  logic [1:0][31:0]          in_rd_data,
  input  logic [1:0]                in_rd_last,
  input  logic [1:0][31:0]          in_rd_desc,
  input  logic [1:0][2:0]           in_word_gray
);

  // clock and initial state
  // The SystemVerilog frontend has no global clock, so the clock comes from
  // step_clock, read by the Verilog frontend. clk starts high, so that every
  // clock gate's latch has been open for a step before the first rising edge.
  logic clk;
  logic first;

  step_clock u_step_clock (
    .clk   (clk),
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Functional mode only. A free scan_en opens every clock gate, and the
  // registers behind them would load whatever their inputs hold.
  always_comb begin
    assume (!scan_en);
  end

  // both copies
  typedef struct packed {
    logic [3:0]                move_ready;
    logic [3:0]                move_stalled;
    logic [3:0]                move_done;
    logic [3:0][16:0]          move_done_length;
    logic [3:0]                move_done_short;
    logic [3:0]                move_done_error;
    logic [3:0]                move_done_parked;
    move_progress_t [3:0]      move_done_progress;
    logic                      link_down;
    logic [1:0]                wake_valid;
    logic [1:0][5:0]           wake_endpoint;
    logic                      dr_arvalid;
    logic [3:0]                dr_arid;
    logic [63:0]               dr_araddr;
    logic [7:0]                dr_arlen;
    logic [1:0]                dr_rroom_one;
    logic [1:0]                dr_rroom_two;
    logic                      dw_awvalid;
    logic [3:0]                dw_awid;
    logic [63:0]               dw_awaddr;
    logic [7:0]                dw_awlen;
    logic                      dw_wvalid;
    logic                      dw_wlast;
    logic [1:0]                out_wr_valid;
    logic [1:0][31:0]          out_wr_data;
    logic [1:0]                out_wr_last;
    logic [1:0]                out_wr_drop;
    logic [1:0][31:0]          out_wr_desc;
    logic [1:0]                in_rd_ready;
  } mover_outputs_t;

  mover_outputs_t original;
  mover_outputs_t mutated;

  // W data and strobes stay out of the struct, because some miters compare
  // them only with wvalid.
  logic [127:0]   original_wdata;
  logic [127:0]   mutated_wdata;
  logic [15:0]    original_wstrb;
  logic [15:0]    mutated_wstrb;

  data_mover #(
    .WALKERS (4)
  ) gold (
    .move_ready         (original.move_ready),
    .move_stalled       (original.move_stalled),
    .move_done          (original.move_done),
    .move_done_length   (original.move_done_length),
    .move_done_short    (original.move_done_short),
    .move_done_error    (original.move_done_error),
    .move_done_parked   (original.move_done_parked),
    .move_done_progress (original.move_done_progress),
    .link_down          (original.link_down),
    .wake_valid         (original.wake_valid),
    .wake_endpoint      (original.wake_endpoint),
    .dr_arvalid         (original.dr_arvalid),
    .dr_arid            (original.dr_arid),
    .dr_araddr          (original.dr_araddr),
    .dr_arlen           (original.dr_arlen),
    .dr_rroom_one       (original.dr_rroom_one),
    .dr_rroom_two       (original.dr_rroom_two),
    .dw_awvalid         (original.dw_awvalid),
    .dw_awid            (original.dw_awid),
    .dw_awaddr          (original.dw_awaddr),
    .dw_awlen           (original.dw_awlen),
    .dw_wvalid          (original.dw_wvalid),
    .dw_wdata           (original_wdata),
    .dw_wstrb           (original_wstrb),
    .dw_wlast           (original.dw_wlast),
    .out_wr_valid       (original.out_wr_valid),
    .out_wr_data        (original.out_wr_data),
    .out_wr_last        (original.out_wr_last),
    .out_wr_drop        (original.out_wr_drop),
    .out_wr_desc        (original.out_wr_desc),
    .in_rd_ready        (original.in_rd_ready),
    .*
  );

  data_mover_mutant #(
    .WALKERS (4)
  ) gate (
    .move_ready         (mutated.move_ready),
    .move_stalled       (mutated.move_stalled),
    .move_done          (mutated.move_done),
    .move_done_length   (mutated.move_done_length),
    .move_done_short    (mutated.move_done_short),
    .move_done_error    (mutated.move_done_error),
    .move_done_parked   (mutated.move_done_parked),
    .move_done_progress (mutated.move_done_progress),
    .link_down          (mutated.link_down),
    .wake_valid         (mutated.wake_valid),
    .wake_endpoint      (mutated.wake_endpoint),
    .dr_arvalid         (mutated.dr_arvalid),
    .dr_arid            (mutated.dr_arid),
    .dr_araddr          (mutated.dr_araddr),
    .dr_arlen           (mutated.dr_arlen),
    .dr_rroom_one       (mutated.dr_rroom_one),
    .dr_rroom_two       (mutated.dr_rroom_two),
    .dw_awvalid         (mutated.dw_awvalid),
    .dw_awid            (mutated.dw_awid),
    .dw_awaddr          (mutated.dw_awaddr),
    .dw_awlen           (mutated.dw_awlen),
    .dw_wvalid          (mutated.dw_wvalid),
    .dw_wdata           (mutated_wdata),
    .dw_wstrb           (mutated_wstrb),
    .dw_wlast           (mutated.dw_wlast),
    .out_wr_valid       (mutated.out_wr_valid),
    .out_wr_data        (mutated.out_wr_data),
    .out_wr_last        (mutated.out_wr_last),
    .out_wr_drop        (mutated.out_wr_drop),
    .out_wr_desc        (mutated.out_wr_desc),
    .in_rd_ready        (mutated.in_rd_ready),
    .*
  );
