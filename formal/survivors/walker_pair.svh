// Walker 3 and its mover channel, wired to each other as in the engine
`ifndef WALKER_PAIR_TYPES
`define WALKER_PAIR_TYPES

typedef struct packed {
  logic                   walker_free;
  logic                   release_valid;
  logic [5:0]             release_endpoint;
  logic                   release_again;
  logic                   release_park;
  logic                   ctx_req_valid;
  logic                   ctx_req_write;
  logic [7:0]             ctx_req_index;
  logic [63:0]            ctx_req_wdata;
  logic                   fetch_valid;
  logic [63:6]            fetch_addr;
  logic [6:0]             fetch_line;
  logic                   trb_rd_valid;
  logic [8:0]             trb_rd_index;
  logic                   move_hold;
  logic [5:0]             move_endpoint;
  logic                   event_valid;
  logic [63:0]            event_pointer;
  logic [23:0]            event_residual;
  logic [7:0]             event_code;
  logic [5:0]             event_endpoint;
  logic [1:0]             event_interrupter;
  logic                   catching_up;
  logic                   port;
  logic [5:0]             endpoint;
  logic [63:0]            next_addr;
  logic                   packet_wanted;
  logic [10:0]            packet_length;
  logic                   request_wanted;
  logic                   answer_open;
  logic [10:0]            answer_length;
  logic                   answer_ignored;
  logic                   error_seen;
} pair_outputs_t;

`endif

module `PAIR_MODULE
  import xhc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          run,
  input  logic          others_waiting,
  input  logic          assign_valid,
  input  logic [5:0]    assign_endpoint,
  input  logic          assign_parked,
  input  logic          assign_lost,
  input  logic          abort,
  input  logic          ctx_req_ready,
  input  logic          ctx_rsp_valid,
  input  logic [63:0]   ctx_rsp_data,
  input  logic          fetch_ready,
  input  logic          fetch_done,
  input  logic          fetch_error,
  input  logic          trb_rd_ready,
  input  logic          trb_rsp_valid,
  input  logic [127:0]  trb_rsp_data,
  input  logic          event_ready,
  input  logic          port_active,
  input  logic          packet_issued,
  input  logic          packet_sent,
  input  logic          packet_error,
  input  logic          request_issued,
  input  logic          answer_queued,
  input  logic          answer_matched,
  input  logic          answer_short,
  input  logic [10:0]   matched_length,
  input  logic          answer_finished,
  input  logic [10:0]   finished_length,
  input  logic          burst_closed,
  input  logic          burst_answered,
  input  logic          burst_error,
  output pair_outputs_t outputs
);

  // between walker and channel
  logic           move_valid;
  logic           move_ready;
  logic           move_in;
  logic           move_port;
  logic [63:0]    move_addr;
  logic [16:0]    move_length;
  logic           move_resume;
  move_progress_t move_progress;
  logic           move_lost;
  logic           move_park;
  logic           move_stalled;
  logic           move_done;
  logic [16:0]    move_done_length;
  logic           move_done_short;
  logic           move_done_error;
  logic           move_done_parked;
  move_progress_t move_done_progress;

  ring_walker #(
    .INDEX   (3),
    .WALKERS (4)
  ) walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .run                (run),
    .others_waiting     (others_waiting),
    .walker_free        (outputs.walker_free),
    .assign_valid       (assign_valid),
    .assign_endpoint    (assign_endpoint),
    .assign_parked      (assign_parked),
    .assign_lost        (assign_lost),
    .link_down          (abort),
    .release_valid      (outputs.release_valid),
    .release_endpoint   (outputs.release_endpoint),
    .release_again      (outputs.release_again),
    .release_park       (outputs.release_park),
    .ctx_req_valid      (outputs.ctx_req_valid),
    .ctx_req_ready      (ctx_req_ready),
    .ctx_req_write      (outputs.ctx_req_write),
    .ctx_req_index      (outputs.ctx_req_index),
    .ctx_req_wdata      (outputs.ctx_req_wdata),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_data       (ctx_rsp_data),
    .fetch_valid        (outputs.fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_addr         (outputs.fetch_addr),
    .fetch_line         (outputs.fetch_line),
    .fetch_done         (fetch_done),
    .fetch_error        (fetch_error),
    .trb_rd_valid       (outputs.trb_rd_valid),
    .trb_rd_ready       (trb_rd_ready),
    .trb_rd_index       (outputs.trb_rd_index),
    .trb_rsp_valid      (trb_rsp_valid),
    .trb_rsp_data       (trb_rsp_data),
    .move_valid         (move_valid),
    .move_ready         (move_ready),
    .move_in            (move_in),
    .move_port          (move_port),
    .move_endpoint      (outputs.move_endpoint),
    .move_addr          (move_addr),
    .move_length        (move_length),
    .move_resume        (move_resume),
    .move_progress      (move_progress),
    .move_lost          (move_lost),
    .move_park          (move_park),
    .move_hold          (outputs.move_hold),
    .move_stalled       (move_stalled),
    .move_done          (move_done),
    .move_done_length   (move_done_length),
    .move_done_short    (move_done_short),
    .move_done_error    (move_done_error),
    .move_done_parked   (move_done_parked),
    .move_done_progress (move_done_progress),
    .event_valid        (outputs.event_valid),
    .event_ready        (event_ready),
    .event_pointer      (outputs.event_pointer),
    .event_residual     (outputs.event_residual),
    .event_code         (outputs.event_code),
    .event_endpoint     (outputs.event_endpoint),
    .event_interrupter  (outputs.event_interrupter)
  );

  `CHANNEL_MODULE channel (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .abort              (abort),
    .move_valid         (move_valid),
    .move_ready         (move_ready),
    .move_in            (move_in),
    .move_port          (move_port),
    .move_endpoint      (outputs.move_endpoint),
    .move_addr          (move_addr),
    .move_length        (move_length),
    .move_resume        (move_resume),
    .move_progress      (move_progress),
    .move_lost          (move_lost),
    .move_park          (move_park),
    .move_stalled       (move_stalled),
    .port_active        (port_active),
    .catching_up        (outputs.catching_up),
    .move_done          (move_done),
    .move_done_length   (move_done_length),
    .move_done_short    (move_done_short),
    .move_done_error    (move_done_error),
    .move_done_parked   (move_done_parked),
    .progress           (move_done_progress),
    .port               (outputs.port),
    .endpoint           (outputs.endpoint),
    .next_addr          (outputs.next_addr),
    .packet_wanted      (outputs.packet_wanted),
    .packet_length      (outputs.packet_length),
    .request_wanted     (outputs.request_wanted),
    .answer_open        (outputs.answer_open),
    .answer_length      (outputs.answer_length),
    .answer_ignored     (outputs.answer_ignored),
    .error_seen         (outputs.error_seen),
    .packet_issued      (packet_issued),
    .packet_sent        (packet_sent),
    .packet_error       (packet_error),
    .request_issued     (request_issued),
    .answer_queued      (answer_queued),
    .answer_matched     (answer_matched),
    .answer_short       (answer_short),
    .matched_length     (matched_length),
    .answer_finished    (answer_finished),
    .finished_length    (finished_length),
    .burst_closed       (burst_closed),
    .burst_answered     (burst_answered),
    .burst_error        (burst_error)
  );

endmodule
