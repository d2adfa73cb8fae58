// Data mover: one channel for each walker moves its buffer between host memory
// and the packet buffers of its port. Each port has an OUT engine (AXI reads,
// staging and unpacking into the OUT buffer, IN requests) and an IN engine
// (answer matching, packing and staging of write bursts). Read and write bursts
// of the two ports alternate on the AXI channels, W beats follow AW order, and
// R and B return by ID. When the link goes down every open command ends with an
// error, R beats still due are dropped and B responses still due are counted.
module data_mover
  import xhc_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       link_up,
  input  logic [WALKERS-1:0]         move_valid,
  output logic [WALKERS-1:0]         move_ready,
  input  logic [WALKERS-1:0]         move_in,
  input  logic [WALKERS-1:0]         move_port,
  input  logic [WALKERS-1:0][5:0]    move_endpoint,
  input  logic [WALKERS-1:0][63:0]   move_addr,
  input  logic [WALKERS-1:0][16:0]   move_length,
  input  logic [WALKERS-1:0]         move_resume,
  input  move_progress_t [WALKERS-1:0] move_progress,
  input  logic [WALKERS-1:0]         move_lost,
  input  logic [WALKERS-1:0]         move_park,
  input  logic [WALKERS-1:0]         move_hold,
  output logic [WALKERS-1:0]         move_stalled,
  output logic [WALKERS-1:0]         move_done,
  output logic [WALKERS-1:0][16:0]   move_done_length,
  output logic [WALKERS-1:0]         move_done_short,
  output logic [WALKERS-1:0]         move_done_error,
  output logic [WALKERS-1:0]         move_done_parked,
  output move_progress_t [WALKERS-1:0] move_done_progress,
  input  logic [NUM_ENDPOINTS-1:0]   parked,
  output logic                       link_down,
  output logic [NUM_PORTS-1:0]       wake_valid,
  output logic [NUM_PORTS-1:0][5:0]  wake_endpoint,
  output logic                       dr_arvalid,
  input  logic                       dr_arready,
  output logic [3:0]                 dr_arid,
  output logic [63:0]                dr_araddr,
  output logic [7:0]                 dr_arlen,
  input  logic                       dr_rvalid,
  input  logic [3:0]                 dr_rid,
  input  logic [127:0]               dr_rdata,
  input  logic [1:0]                 dr_rresp,
  input  logic                       dr_rlast,
  output logic [NUM_PORTS-1:0]       dr_rroom_one,
  output logic [NUM_PORTS-1:0]       dr_rroom_two,
  output logic                       dw_awvalid,
  input  logic                       dw_awready,
  output logic [3:0]                 dw_awid,
  output logic [63:0]                dw_awaddr,
  output logic [7:0]                 dw_awlen,
  output logic                       dw_wvalid,
  input  logic                       dw_wready,
  output logic [127:0]               dw_wdata,
  output logic [15:0]                dw_wstrb,
  output logic                       dw_wlast,
  input  logic                       dw_bvalid,
  input  logic [3:0]                 dw_bid,
  input  logic [1:0]                 dw_bresp,
  output logic [NUM_PORTS-1:0]       out_wr_valid,
  input  logic [NUM_PORTS-1:0]       out_wr_ready,
  input  logic [NUM_PORTS-1:0]       out_desc_ready,
  output logic [NUM_PORTS-1:0][31:0] out_wr_data,
  output logic [NUM_PORTS-1:0]       out_wr_last,
  output logic [NUM_PORTS-1:0]       out_wr_drop,
  output logic [NUM_PORTS-1:0][31:0] out_wr_desc,
  input  logic [NUM_PORTS-1:0][9:0]  out_count,
  input  logic [NUM_PORTS-1:0][9:0]  out_read_gray,
  input  logic [NUM_PORTS-1:0][2:0]  out_desc_count,
  input  logic [NUM_PORTS-1:0][2:0]  out_desc_read_gray,
  input  logic [NUM_PORTS-1:0]       out_open,
  input  logic [NUM_PORTS-1:0]       in_rd_valid,
  output logic [NUM_PORTS-1:0]       in_rd_ready,
  input  logic [NUM_PORTS-1:0][31:0] in_rd_data,
  input  logic [NUM_PORTS-1:0]       in_rd_last,
  input  logic [NUM_PORTS-1:0][31:0] in_rd_desc,
  input  logic [NUM_PORTS-1:0][2:0]  in_word_gray
);

  localparam int CHANNEL_BITS = $clog2(WALKERS);
  localparam int RESPONSE_DEPTH = 4;
  localparam int ORDER_DEPTH = 4;

  logic link_seen;
  logic abort;

  logic [NUM_PORTS-1:0][9:0] read_gray_before;
  logic [NUM_PORTS-1:0][2:0] word_gray_before;
  logic [NUM_PORTS-1:0] port_active;

  // channel state
  logic [WALKERS-1:0] channel_port;
  logic [WALKERS-1:0][5:0] channel_endpoint;
  logic [WALKERS-1:0][63:0] channel_addr;
  logic [WALKERS-1:0] packet_wanted;
  logic [WALKERS-1:0][10:0] packet_length;
  logic [WALKERS-1:0] request_wanted;
  logic [WALKERS-1:0] answer_open;
  logic [WALKERS-1:0][10:0] answer_length;
  logic [WALKERS-1:0] answer_ignored;
  logic [WALKERS-1:0] catching_up;
  logic [WALKERS-1:0] channel_error;
  logic [NUM_PORTS-1:0][WALKERS-1:0] answer_queued;

  // events from the port engines
  logic [NUM_PORTS-1:0][WALKERS-1:0] packet_issued;
  logic [NUM_PORTS-1:0][WALKERS-1:0] packet_sent;
  logic [NUM_PORTS-1:0][10:0] packet_sent_length;
  logic [NUM_PORTS-1:0][WALKERS-1:0] packet_error;
  logic [NUM_PORTS-1:0][WALKERS-1:0] request_issued;
  logic [NUM_PORTS-1:0][WALKERS-1:0] answer_matched;
  logic [NUM_PORTS-1:0] answer_short;
  logic [NUM_PORTS-1:0][10:0] answer_matched_length;
  logic [NUM_PORTS-1:0][WALKERS-1:0] answer_finished;
  logic [NUM_PORTS-1:0][10:0] answer_finished_length;
  logic [NUM_PORTS-1:0][WALKERS-1:0] burst_closed;
  logic [WALKERS-1:0] burst_answered;
  logic [WALKERS-1:0] burst_error;

  // read requests
  logic [NUM_PORTS-1:0] ar_valid;
  logic [NUM_PORTS-1:0] ar_ready;
  logic [NUM_PORTS-1:0][63:4] ar_addr;
  logic [NUM_PORTS-1:0][1:0] ar_len;
  logic [NUM_PORTS-1:0] r_valid;
  logic read_port;

  // write bursts
  logic [NUM_PORTS-1:0] burst_valid;
  logic [NUM_PORTS-1:0] burst_offer;
  logic [NUM_PORTS-1:0] burst_taken;
  logic [NUM_PORTS-1:0][63:4] burst_addr;
  logic [NUM_PORTS-1:0][1:0] burst_len;
  logic [NUM_PORTS-1:0][CHANNEL_BITS-1:0] burst_channel;
  logic [NUM_PORTS-1:0] beat_taken;
  logic [NUM_PORTS-1:0][127:0] beat_data;
  logic [NUM_PORTS-1:0][15:0] beat_strobe;
  logic write_port;
  logic aw_handshake;
  logic [2:0] order_head;
  logic order_not_empty;
  logic [2:0] order_count;
  logic order_pop;
  logic [1:0] beat_count;
  logic w_handshake;
  logic w_busy;
  logic w_port;
  logic [1:0] w_len;
  logic w_next;
  logic [NUM_PORTS-1:0] response_not_empty;
  logic [NUM_PORTS-1:0][2:0] response_count;
  logic [NUM_PORTS-1:0][CHANNEL_BITS-1:0] response_channel;
  logic [NUM_PORTS-1:0] response_pop;

  // The link status comes from a reset synchronizer that asserts without the
  // clock, so it is synchronized again before use.
  sync_bits #(
    .WIDTH  (1)
  ) u_link_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .async_in  (link_up),
    .sync_out  (link_seen)
  );

  assign abort = ~link_seen;
  assign link_down = abort;

  // Link activity of each port, for the parking timers. A port is active in a
  // cycle after the link took OUT words or gave IN words, or the core side took
  // an IN word, so a walker whose answers queue behind other traffic or arrive
  // slowly does not park.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_before <= '0;
      word_gray_before <= '0;
      port_active <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        read_gray_before[p] <= out_read_gray[p];
        word_gray_before[p] <= in_word_gray[p];
        port_active[p] <= (out_read_gray[p] != read_gray_before[p]) | (in_word_gray[p] != word_gray_before[p])
                        | (in_rd_valid[p] & in_rd_ready[p]);
      end
    end
  end

  // channels
  // A channel is served by its own port's engines only, so the events of the
  // two ports can be joined, and so can the lengths, which are zero without
  // their event.
  for (genvar c = 0; c < WALKERS; c++) begin : g_channel
    logic [10:0] finished_length;
    logic [10:0] matched_length;

    always_comb begin
      finished_length = '0;
      matched_length = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (answer_matched[p][c]) begin
          matched_length = matched_length | answer_matched_length[p];
        end
        if (packet_sent[p][c]) begin
          finished_length = finished_length | packet_sent_length[p];
        end
        if (answer_finished[p][c]) begin
          finished_length = finished_length | answer_finished_length[p];
        end
      end
    end

    mover_channel u_channel (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (scan_en),
      .abort                   (abort),
      .move_valid              (move_valid[c]),
      .move_ready              (move_ready[c]),
      .move_in                 (move_in[c]),
      .move_port               (move_port[c]),
      .move_endpoint           (move_endpoint[c]),
      .move_addr               (move_addr[c]),
      .move_length             (move_length[c]),
      .move_resume             (move_resume[c]),
      .move_progress           (move_progress[c]),
      .move_lost               (move_lost[c]),
      .move_park               (move_park[c]),
      .move_stalled            (move_stalled[c]),
      .port_active             (port_active[channel_port[c]]),
      .catching_up             (catching_up[c]),
      .move_done               (move_done[c]),
      .move_done_length        (move_done_length[c]),
      .move_done_short         (move_done_short[c]),
      .move_done_error         (move_done_error[c]),
      .move_done_parked        (move_done_parked[c]),
      .error_seen              (channel_error[c]),
      .progress                (move_done_progress[c]),
      .port                    (channel_port[c]),
      .endpoint                (channel_endpoint[c]),
      .next_addr               (channel_addr[c]),
      .packet_wanted           (packet_wanted[c]),
      .packet_length           (packet_length[c]),
      .request_wanted          (request_wanted[c]),
      .answer_open             (answer_open[c]),
      .answer_length           (answer_length[c]),
      .answer_ignored          (answer_ignored[c]),
      .packet_issued           (packet_issued[0][c] | packet_issued[1][c]),
      .packet_sent             (packet_sent[0][c] | packet_sent[1][c]),
      .packet_error            (packet_error[0][c] | packet_error[1][c]),
      .request_issued          (request_issued[0][c] | request_issued[1][c]),
      .answer_queued           (answer_queued[0][c] | answer_queued[1][c]),
      .answer_matched          (answer_matched[0][c] | answer_matched[1][c]),
      .answer_short            ((answer_matched[0][c] & answer_short[0]) | (answer_matched[1][c] & answer_short[1])),
      .matched_length          (matched_length),
      .answer_finished         (answer_finished[0][c] | answer_finished[1][c]),
      .finished_length         (finished_length),
      .burst_closed            (burst_closed[0][c] | burst_closed[1][c]),
      .burst_answered          (burst_answered[c]),
      .burst_error             (burst_error[c])
    );
  end

  // port engines
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [WALKERS-1:0] on_port;

    assign on_port = p[0] ? channel_port : ~channel_port;

    out_engine #(
      .WALKERS  (WALKERS)
    ) u_out (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .abort               (abort),
      .packet_wanted       (packet_wanted & on_port),
      .request_wanted      (request_wanted & on_port),
      .next_addr           (channel_addr),
      .packet_length       (packet_length),
      .endpoint            (channel_endpoint),
      .channel_error       (channel_error),
      .packet_issued       (packet_issued[p]),
      .packet_sent         (packet_sent[p]),
      .packet_sent_length  (packet_sent_length[p]),
      .packet_error        (packet_error[p]),
      .request_issued      (request_issued[p]),
      .buffer_count        (out_count[p]),
      .buffer_read_gray    (out_read_gray[p]),
      .buffer_desc_count   (out_desc_count[p]),
      .buffer_desc_read_gray (out_desc_read_gray[p]),
      .buffer_open         (out_open[p]),
      .r_room_one          (dr_rroom_one[p]),
      .r_room_two          (dr_rroom_two[p]),
      .ar_valid            (ar_valid[p]),
      .ar_ready            (ar_ready[p]),
      .ar_addr             (ar_addr[p]),
      .ar_len              (ar_len[p]),
      .r_valid             (r_valid[p]),
      .r_data              (dr_rdata),
      .r_error             (dr_rresp != 2'b00),
      .out_wr_valid        (out_wr_valid[p]),
      .out_wr_ready        (out_wr_ready[p]),
      .out_desc_ready      (out_desc_ready[p]),
      .out_wr_data         (out_wr_data[p]),
      .out_wr_last         (out_wr_last[p]),
      .out_wr_drop         (out_wr_drop[p]),
      .out_wr_desc         (out_wr_desc[p])
    );

    in_engine #(
      .WALKERS  (WALKERS)
    ) u_in (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (scan_en),
      .abort                   (abort),
      .in_rd_valid             (in_rd_valid[p]),
      .in_rd_ready             (in_rd_ready[p]),
      .in_rd_data              (in_rd_data[p]),
      .in_rd_last              (in_rd_last[p]),
      .in_rd_length            (in_rd_desc[p][DESC_LENGTH_LSB +: DESC_LENGTH_BITS]),
      .in_rd_endpoint          (in_rd_desc[p][DESC_ENDPOINT_LSB +: 6]),
      .parked                  (parked),
      .hold                    (move_hold | catching_up),
      .hold_endpoint           (move_endpoint),
      .wake_valid              (wake_valid[p]),
      .wake_endpoint           (wake_endpoint[p]),
      .answer_queued           (answer_queued[p]),
      .answer_open             (answer_open & on_port),
      .endpoint                (channel_endpoint),
      .next_addr               (channel_addr),
      .answer_length           (answer_length),
      .answer_ignored          (answer_ignored),
      .answer_matched          (answer_matched[p]),
      .answer_short            (answer_short[p]),
      .answer_matched_length   (answer_matched_length[p]),
      .answer_finished         (answer_finished[p]),
      .answer_finished_length  (answer_finished_length[p]),
      .burst_closed            (burst_closed[p]),
      .burst_valid             (burst_valid[p]),
      .burst_taken             (burst_taken[p]),
      .burst_addr              (burst_addr[p]),
      .burst_len               (burst_len[p]),
      .burst_channel           (burst_channel[p]),
      .beat_taken              (beat_taken[p]),
      .beat_data               (beat_data[p]),
      .beat_strobe             (beat_strobe[p])
    );
  end

  // Read requests alternate between the ports. The port is chosen a cycle ahead
  // in a register, so it steers the request without logic in front; it turns
  // after each request taken, or when only the other port has one.
  assign dr_arvalid = ar_valid[read_port];
  assign dr_arid = read_port ? AXI_ID_READ_PORT1 : AXI_ID_READ_PORT0;
  assign dr_araddr = {ar_addr[read_port], 4'd0};
  assign dr_arlen = {6'd0, ar_len[read_port]};
  assign ar_ready[0] = dr_arready & ~read_port;
  assign ar_ready[1] = dr_arready & read_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_port <= 1'b0;
    end else if ((dr_arvalid && dr_arready) || (!dr_arvalid && ar_valid[~read_port])) begin
      read_port <= ~read_port;
    end
  end

  // R beats by ID, paced by the AXI manager to the stagings' room
  assign r_valid[0] = dr_rvalid & (dr_rid == AXI_ID_READ_PORT0);
  assign r_valid[1] = dr_rvalid & (dr_rid == AXI_ID_READ_PORT1);

  // Write bursts alternate between the ports like reads. A burst is offered
  // only while its response and W order entries have room.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_offer
    assign burst_offer[p] = burst_valid[p] & (response_count[p] != 3'(RESPONSE_DEPTH)) & (order_count != 3'(ORDER_DEPTH));
  end

  assign dw_awvalid = burst_offer[write_port];
  assign dw_awid = write_port ? AXI_ID_WRITE_PORT1 : AXI_ID_WRITE_PORT0;
  assign dw_awaddr = {burst_addr[write_port], 4'd0};
  assign dw_awlen = {6'd0, burst_len[write_port]};
  assign aw_handshake = dw_awvalid & dw_awready;
  assign burst_taken[0] = aw_handshake & ~write_port;
  assign burst_taken[1] = aw_handshake & write_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_port <= 1'b0;
    end else if (aw_handshake || (!dw_awvalid && burst_offer[~write_port])) begin
      write_port <= ~write_port;
    end
  end

  // W beats in AW order. The burst being sent is held in registers, loaded
  // from the order FIFO, or straight from the AW handshake when nothing waits.
  assign w_next = ~w_busy | (w_handshake & dw_wlast);
  assign order_pop = w_next & order_not_empty;

  small_fifo #(
    .WIDTH  (3),
    .DEPTH  (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (1'b0),
    .push       (aw_handshake & ~(w_next & ~order_not_empty)),
    .push_data  ({write_port, burst_len[write_port]}),
    .pop        (order_pop),
    .head       (order_head),
    .not_empty  (order_not_empty),
    .count      (order_count)
  );

  assign dw_wvalid = w_busy;
  assign dw_wdata = beat_data[w_port];
  assign dw_wstrb = beat_strobe[w_port];
  assign dw_wlast = (beat_count == w_len);
  assign w_handshake = dw_wvalid & dw_wready;
  assign beat_taken[0] = w_handshake & ~w_port;
  assign beat_taken[1] = w_handshake & w_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      w_busy <= 1'b0;
      w_port <= 1'b0;
      w_len <= '0;
    end else begin
      if (w_handshake) begin
        beat_count <= dw_wlast ? 2'd0 : beat_count + 2'd1;
      end
      if (w_next) begin
        w_busy <= order_not_empty | aw_handshake;
        w_port <= order_not_empty ? order_head[2] : write_port;
        w_len <= order_not_empty ? order_head[1:0] : burst_len[write_port];
      end
    end
  end

  // B responses: each port's responses come back in order, so a FIFO of the
  // channels of its bursts tells whose data each response covers.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_response
    assign response_pop[p] = dw_bvalid & (dw_bid == (p[0] ? AXI_ID_WRITE_PORT1 : AXI_ID_WRITE_PORT0)) & response_not_empty[p];

    small_fifo #(
      .WIDTH  (CHANNEL_BITS),
      .DEPTH  (RESPONSE_DEPTH)
    ) u_response (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      (1'b0),
      .push       (burst_taken[p]),
      .push_data  (burst_channel[p]),
      .pop        (response_pop[p]),
      .head       (response_channel[p]),
      .not_empty  (response_not_empty[p]),
      .count      (response_count[p])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_answered <= '0;
      burst_error <= '0;
    end else begin
      burst_answered <= '0;
      burst_error <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (response_pop[p]) begin
          burst_answered[response_channel[p]] <= 1'b1;
          burst_error[response_channel[p]] <= (dw_bresp != 2'b00);
        end
      end
    end
  end

endmodule
