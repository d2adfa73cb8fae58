// Two mover channels on the same inputs, opening the miter CHANNEL_MITER
// The miter goes on after the include with its own checks and closes the
// module. The copies sit in the miter itself, because the state checks find
// them as gold and gate. The gate copy is an instance of CHANNEL_GATE.
module `CHANNEL_MITER
  import xhc_pkg::*;
(
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           abort,
  input  logic           move_valid,
  input  logic           move_in,
  input  logic           move_port,
  input  logic [5:0]     move_endpoint,
  input  logic [63:0]    move_addr,
  input  logic [16:0]    move_length,
  input  logic           move_resume,
  input  move_progress_t move_progress,
  input  logic           move_lost,
  input  logic           move_park,
  input  logic           port_active,
  input  logic           packet_issued,
`ifdef CHANNEL_OTHER_ISSUED
  input  logic           other_issued,
`endif
  input  logic           packet_sent,
  input  logic           packet_error,
  input  logic           request_issued,
  input  logic           answer_queued,
  input  logic           answer_matched,
  input  logic           answer_short,
  input  logic [10:0]    matched_length,
  input  logic           answer_finished,
  input  logic [10:0]    finished_length,
  input  logic           burst_closed,
  input  logic           burst_answered,
  input  logic           burst_error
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

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // both copies
  typedef struct packed {
    logic           move_ready;
    logic           move_stalled;
    logic           catching_up;
    logic           move_done;
    logic [16:0]    move_done_length;
    logic           move_done_short;
    logic           move_done_error;
    logic           move_done_parked;
    logic           error_seen;
    move_progress_t progress;
    logic           port;
    logic [5:0]     endpoint;
    logic [63:0]    next_addr;
    logic           packet_wanted;
    logic [10:0]    packet_length;
    logic           request_wanted;
    logic           answer_open;
    logic [10:0]    answer_length;
    logic           answer_ignored;
  } channel_outputs_t;

  channel_outputs_t original;
  channel_outputs_t mutated;

  mover_channel gold (
    .move_ready        (original.move_ready),
    .move_stalled      (original.move_stalled),
    .catching_up       (original.catching_up),
    .move_done         (original.move_done),
    .move_done_length  (original.move_done_length),
    .move_done_short   (original.move_done_short),
    .move_done_error   (original.move_done_error),
    .move_done_parked  (original.move_done_parked),
    .error_seen        (original.error_seen),
    .progress          (original.progress),
    .port              (original.port),
    .endpoint          (original.endpoint),
    .next_addr         (original.next_addr),
    .packet_wanted     (original.packet_wanted),
    .packet_length     (original.packet_length),
    .request_wanted    (original.request_wanted),
    .answer_open       (original.answer_open),
    .answer_length     (original.answer_length),
    .answer_ignored    (original.answer_ignored),
    .*
  );

  // With CHANNEL_OTHER_ISSUED the gate copy takes packet_issued from its own
  // input, other_issued.
  `CHANNEL_GATE gate (
    .move_ready        (mutated.move_ready),
    .move_stalled      (mutated.move_stalled),
    .catching_up       (mutated.catching_up),
    .move_done         (mutated.move_done),
    .move_done_length  (mutated.move_done_length),
    .move_done_short   (mutated.move_done_short),
    .move_done_error   (mutated.move_done_error),
    .move_done_parked  (mutated.move_done_parked),
    .error_seen        (mutated.error_seen),
    .progress          (mutated.progress),
    .port              (mutated.port),
    .endpoint          (mutated.endpoint),
    .next_addr         (mutated.next_addr),
    .packet_wanted     (mutated.packet_wanted),
    .packet_length     (mutated.packet_length),
    .request_wanted    (mutated.request_wanted),
    .answer_open       (mutated.answer_open),
    .answer_length     (mutated.answer_length),
    .answer_ignored    (mutated.answer_ignored),
`ifdef CHANNEL_OTHER_ISSUED
    .packet_issued     (other_issued),
`endif
    .*
  );

  // outputs
  always_comb begin
    outputs_same: assert (original == mutated);
  end
