// Ring walker: holds one endpoint at a time and walks its transfer ring.
// After loading context words 0 and 1 we prefetch 64-byte lines into a window
// of four of our own cache lines, at most two fetches in flight, and decode
// one TRB at a time from the dequeue pointer. Normal TRBs go to our mover
// channel, and the next TRB is read while the current one moves.
// An IN TRB whose answers stop coming while other endpoints wait, or while RUN
// is 0, is parked: the channel's progress goes to context word 3 and the
// endpoint is released. The walker that takes the endpoint again resumes the
// TRB from that progress.
module ring_walker
  import xhc_pkg::*;
#(
  parameter int INDEX = 0,
  // Left at the largest accepted walker count, the line sets of all walkers
  // stay apart even where the engine does not pass its own count.
  parameter int WALKERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        others_waiting,
  output logic        walker_free,
  input  logic        assign_valid,
  input  logic [5:0]  assign_endpoint,
  input  logic        assign_parked,
  input  logic        assign_lost,
  input  logic        link_down,
  output logic        release_valid,
  output logic [5:0]  release_endpoint,
  output logic        release_again,
  output logic        release_park,
  output logic        ctx_req_valid,
  input  logic        ctx_req_ready,
  output logic        ctx_req_write,
  output logic [7:0]  ctx_req_index,
  output logic [63:0] ctx_req_wdata,
  input  logic        ctx_rsp_valid,
  input  logic [63:0] ctx_rsp_data,
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [63:6] fetch_addr,
  output logic [6:0]  fetch_line,
  input  logic        fetch_done,
  input  logic        fetch_error,
  output logic        trb_rd_valid,
  input  logic        trb_rd_ready,
  output logic [8:0]  trb_rd_index,
  input  logic        trb_rsp_valid,
  input  logic [127:0] trb_rsp_data,
  output logic        move_valid,
  input  logic        move_ready,
  output logic        move_in,
  output logic        move_port,
  output logic [5:0]  move_endpoint,
  output logic [63:0] move_addr,
  output logic [16:0] move_length,
  output logic        move_resume,
  output move_progress_t move_progress,
  output logic        move_lost,
  output logic        move_park,
  output logic        move_hold,
  input  logic        move_stalled,
  input  logic        move_done,
  input  logic [16:0] move_done_length,
  input  logic        move_done_short,
  input  logic        move_done_error,
  input  logic        move_done_parked,
  input  move_progress_t move_done_progress,
  output logic        event_valid,
  input  logic        event_ready,
  output logic [63:0] event_pointer,
  output logic [23:0] event_residual,
  output logic [7:0]  event_code,
  output logic [5:0]  event_endpoint,
  output logic [1:0]  event_interrupter
);

  localparam int LINES_PER_WALKER = CACHE_LINES / WALKERS;
  localparam logic [6:0] LINE_BASE = 7'(INDEX * LINES_PER_WALKER);

  typedef enum logic [3:0] {
    IDLE,
    CONTEXT,
    FETCH_TRB,
    DECODE,
    MOVE,
    MOVING,
    POST,
    ADVANCE,
    WRITE_STATE,
    SAVE_PROGRESS,
    WRITE_DEQUEUE,
    RELEASE
  } state_t;

  state_t state_q;

  // clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state_q != IDLE) | assign_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // endpoint registers
  logic [5:0]  endpoint_q;
  logic [63:4] dequeue_q;
  logic        cycle_state_q;
  logic [63:2] context1_q;
  logic [1:0]  endpoint_state_q;
  logic [1:0]  context_sent_q;
  logic [1:0]  context_seen_q;
  logic        again_q;

  // parking and resuming
  logic           resume_q;
  logic           parking_q;
  logic           hold_q;
  logic           lost_q;
  move_progress_t progress_q;
  logic           park_start;
  logic           move_taken;
  logic           park_failed;
  logic           context_last;
  logic           context_progress;
  logic [1:0]     context_word;
  logic [63:0]    progress_word;

  // current TRB
  logic [127:0] trb_q;
  logic         have_trb_q;
  logic [16:0]  length_q;
  logic         isp_q;
  logic         ioc_q;
  logic         chain_q;
  logic         skip_q;
  logic         td_end_q;
  logic         halt_q;
  logic [7:0]   code_q;
  logic [16:0]  residual_q;

  // TRB decode
  logic       trb_cycle_match;
  logic [5:0] trb_type;
  logic       trb_is_link;
  logic       trb_is_normal;

  assign trb_cycle_match = trb_q[TRB_CYCLE_BIT] == cycle_state_q;
  assign trb_type = trb_q[TRB_TYPE_LSB +: 6];
  assign trb_is_link = trb_type == TRB_TYPE_LINK;
  assign trb_is_normal = trb_type == TRB_TYPE_NORMAL;

  // line window
  // Slot head_slot_q holds the line of the dequeue pointer, and the next
  // requested_q - 1 slots the lines after it. Fetches complete in the order
  // they were requested, because all of them use one AXI ID.
  logic [1:0] head_slot_q;
  logic [2:0] requested_q;
  logic [2:0] filled_q;
  logic [1:0] stale_q;
  logic [3:0] slot_error_q;
  logic       fetch_valid_q;
  logic [63:6] fetch_addr_q;
  logic [1:0] fetch_slot_q;
  logic       restart_q;

  logic        prefetch_on;
  logic [2:0]  in_flight;
  logic        raise_fetch;
  logic        fetch_taken;
  logic        fetch_pending;
  logic        live_done;
  logic        stale_done;
  logic        restart;
  logic [63:6] restart_line;
  logic        consume;

  assign prefetch_on = (state_q == FETCH_TRB) | (state_q == MOVE) | (state_q == MOVING) |
                       (state_q == POST) | (state_q == ADVANCE);
  assign in_flight = requested_q - filled_q + 3'(stale_q);
  assign raise_fetch = prefetch_on & ~fetch_valid_q & (requested_q != 3'd4) & (in_flight < 3'd2);
  assign fetch_taken = fetch_valid_q & fetch_ready;
  assign fetch_pending = fetch_valid_q & ~fetch_ready;
  assign live_done = fetch_done & (stale_q == 2'd0);
  assign stale_done = fetch_done & (stale_q != 2'd0);
  assign consume = (state_q == ADVANCE) & (dequeue_q[5:4] == 2'd3);

  // A restart discards the window. Fetches still in flight become stale and
  // their completions are dropped.
  assign restart = ((state_q == DECODE) & trb_cycle_match & trb_is_link) |
                   ((state_q == CONTEXT) & ctx_rsp_valid & (context_seen_q == 2'd0));
  assign restart_line = (state_q == DECODE) ? trb_q[63:6] : ctx_rsp_data[63:6];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot_q <= '0;
      requested_q <= '0;
      filled_q <= '0;
      stale_q <= '0;
      fetch_valid_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      if (restart) begin
        requested_q <= '0;
        filled_q <= '0;
        stale_q <= stale_q - 2'(stale_done) + 2'(requested_q - filled_q - 3'(live_done));
      end else begin
        requested_q <= requested_q + 3'(raise_fetch) - 3'(consume);
        filled_q <= filled_q + 3'(live_done) - 3'(consume);
        stale_q <= stale_q - 2'(stale_done);
      end

      if (consume) begin
        head_slot_q <= head_slot_q + 2'd1;
      end

      if (raise_fetch) begin
        fetch_valid_q <= 1'b1;
      end else if (fetch_taken) begin
        fetch_valid_q <= 1'b0;
      end

      if (restart) begin
        restart_q <= fetch_pending;
      end else if (fetch_taken) begin
        restart_q <= 1'b0;
      end
    end
  end

  // A request still waiting for its handshake keeps its address through a
  // restart, and the next address then comes from the new dequeue pointer.
  logic fetch_address_clk;

  clock_gate u_fetch_address_gate (
    .clk         (gated_clk),
    .enable      ((restart & ~fetch_pending) | fetch_taken),
    .test_enable (scan_en),
    .gated_clk   (fetch_address_clk)
  );

  always_ff @(posedge fetch_address_clk) begin
    if (restart & ~fetch_pending) begin
      fetch_addr_q <= restart_line;
    end else begin
      fetch_addr_q <= restart_q ? dequeue_q[63:6] : fetch_addr_q + 58'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (raise_fetch) begin
      fetch_slot_q <= head_slot_q + requested_q[1:0];
    end

    if (live_done) begin
      slot_error_q[head_slot_q + filled_q[1:0]] <= fetch_error;
    end
  end

  assign fetch_valid = fetch_valid_q;
  assign fetch_addr = fetch_addr_q;
  assign fetch_line = LINE_BASE + 7'(fetch_slot_q);

  // TRB reads
  // In FETCH_TRB we read the TRB at the dequeue pointer. While the mover
  // works we read the one after it, which may sit in the next slot.
  logic       read_valid_q;
  logic       read_wait_q;
  logic [8:0] read_index_q;
  logic       read_ahead;
  logic       read_cross;
  logic [1:0] read_slot;
  logic [1:0] read_entry;
  logic       read_line_ok;
  logic       read_free;
  logic       issue_read;
  logic       head_error;
  logic       trb_error;

  assign read_ahead = state_q == MOVING;
  assign read_cross = read_ahead & (dequeue_q[5:4] == 2'd3);
  assign read_slot = head_slot_q + 2'(read_cross);
  assign read_entry = dequeue_q[5:4] + 2'(read_ahead);
  assign read_line_ok = (filled_q > 3'(read_cross)) & ~slot_error_q[read_slot];
  assign read_free = ~have_trb_q & ~read_valid_q & ~read_wait_q;
  assign issue_read = read_free & read_line_ok & ((state_q == FETCH_TRB) | read_ahead);
  assign head_error = (state_q == FETCH_TRB) & read_free & (filled_q != 3'd0) &
                      slot_error_q[head_slot_q];
  // A TRB decoded after a TD end only to look for a link is left to the next
  // assignment, error or not.
  assign trb_error = ~again_q & (head_error |
                     ((state_q == DECODE) & trb_cycle_match & ~trb_is_link & ~trb_is_normal));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_wait_q <= 1'b0;
      have_trb_q <= 1'b0;
    end else begin
      if (issue_read) begin
        read_valid_q <= 1'b1;
      end else if (trb_rd_ready) begin
        read_valid_q <= 1'b0;
      end

      if (read_valid_q & trb_rd_ready) begin
        read_wait_q <= 1'b1;
      end else if (trb_rsp_valid) begin
        read_wait_q <= 1'b0;
      end

      if (trb_rsp_valid) begin
        have_trb_q <= 1'b1;
      end else if ((state_q == DECODE) | restart) begin
        have_trb_q <= 1'b0;
      end
    end
  end

  logic read_index_clk;
  logic trb_clk;

  clock_gate u_read_index_gate (
    .clk         (gated_clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (read_index_clk)
  );

  always_ff @(posedge read_index_clk) begin
    read_index_q <= {LINE_BASE + 7'(read_slot), read_entry};
  end

  clock_gate u_trb_gate (
    .clk         (gated_clk),
    .enable      (trb_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (trb_clk)
  );

  always_ff @(posedge trb_clk) begin
    trb_q <= trb_rsp_data;
  end

  assign trb_rd_valid = read_valid_q;
  assign trb_rd_index = read_index_q;

  // Nothing may arrive once the clock is gated, so release waits for every
  // fetch and TRB read to finish.
  logic drained;

  assign drained = ~fetch_valid_q & (in_flight == 3'd0) & ~read_valid_q & ~read_wait_q;

  // Context reads. A parked endpoint's words are read in the order 0, 3, 1,
  // so that word 1, which decides whether to go on, always comes last.
  assign context_last = context_seen_q == {resume_q, ~resume_q};
  assign context_progress = resume_q & (context_seen_q == 2'd1);
  assign context_word = (context_sent_q == 2'd0) ? 2'd0 : {resume_q & (context_sent_q == 2'd1), 1'b1};

  // Park when the channel has waited 512 cycles for an answer and another
  // endpoint waits for a walker, or RUN is 0.
  assign park_start = (state_q == MOVING) & ~move_done & ~parking_q & move_stalled & others_waiting;

  // walk
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      context_sent_q <= '0;
      context_seen_q <= '0;
      again_q <= 1'b0;
      skip_q <= 1'b0;
      td_end_q <= 1'b0;
      halt_q <= 1'b0;
      resume_q <= 1'b0;
      parking_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (assign_valid) begin
            context_sent_q <= '0;
            context_seen_q <= '0;
            again_q <= 1'b0;
            skip_q <= 1'b0;
            halt_q <= 1'b0;
            resume_q <= assign_parked;
            parking_q <= 1'b0;
            state_q <= CONTEXT;
          end
        end

        CONTEXT: begin
          if (ctx_req_valid & ctx_req_ready) begin
            context_sent_q <= context_sent_q + 2'd1;
          end
          if (ctx_rsp_valid) begin
            context_seen_q <= context_seen_q + 2'd1;
            if (context_last & (ctx_rsp_data[1:0] == EP_RUNNING)) begin
              state_q <= FETCH_TRB;
            end else if (context_last) begin
              state_q <= RELEASE;
            end
          end
        end

        FETCH_TRB: begin
          if (have_trb_q | trb_rsp_valid) begin
            state_q <= DECODE;
          end else if (head_error & again_q) begin
            state_q <= WRITE_DEQUEUE;
          end else if (head_error) begin
            halt_q <= 1'b1;
            state_q <= POST;
          end
        end

        DECODE: begin
          if (!trb_cycle_match) begin
            state_q <= WRITE_DEQUEUE;
          end else if (trb_is_link) begin
            state_q <= FETCH_TRB;
          end else if (again_q) begin
            state_q <= WRITE_DEQUEUE;
          end else if (trb_is_normal & skip_q) begin
            skip_q <= trb_q[TRB_CHAIN_BIT];
            td_end_q <= ~trb_q[TRB_CHAIN_BIT];
            state_q <= ADVANCE;
          end else if (trb_is_normal) begin
            state_q <= MOVE;
          end else begin
            halt_q <= 1'b1;
            state_q <= POST;
          end
          // only the TRB under the saved dequeue pointer is resumed
          if (!(trb_cycle_match & trb_is_normal & ~again_q & ~skip_q)) begin
            resume_q <= 1'b0;
          end
        end

        MOVE: begin
          if (move_taken) begin
            resume_q <= 1'b0;
            state_q <= MOVING;
          end
        end

        MOVING: begin
          if (park_start) begin
            parking_q <= 1'b1;
          end
          if (move_done & move_done_parked) begin
            state_q <= SAVE_PROGRESS;
          end else if (move_done) begin
            parking_q <= 1'b0;
            td_end_q <= ~chain_q;
            if (move_done_error) begin
              halt_q <= 1'b1;
              state_q <= POST;
            end else if (move_done_short & (isp_q | ioc_q)) begin
              skip_q <= chain_q;
              state_q <= POST;
            end else if (move_done_short) begin
              skip_q <= chain_q;
              state_q <= ADVANCE;
            end else if (ioc_q) begin
              state_q <= POST;
            end else begin
              state_q <= ADVANCE;
            end
          end
        end

        POST: begin
          if (event_ready & halt_q) begin
            state_q <= WRITE_STATE;
          end else if (event_ready) begin
            state_q <= ADVANCE;
          end
        end

        // Software sees a link TRB as consumed once the TRB before it has its
        // event, and may rewrite it from then on. So a walker that releases at
        // a TD end first decodes the next TRB and follows it if it is a link.
        ADVANCE: begin
          if (td_end_q & (~run | others_waiting)) begin
            again_q <= 1'b1;
          end
          state_q <= FETCH_TRB;
        end

        WRITE_STATE: begin
          if (ctx_req_ready) begin
            state_q <= WRITE_DEQUEUE;
          end
        end

        SAVE_PROGRESS: begin
          if (ctx_req_ready) begin
            state_q <= WRITE_DEQUEUE;
          end
        end

        WRITE_DEQUEUE: begin
          if (ctx_req_ready) begin
            state_q <= RELEASE;
          end
        end

        RELEASE: begin
          if (park_failed) begin
            halt_q <= 1'b1;
            parking_q <= 1'b0;
            state_q <= POST;
          end else if (drained) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // While a walker parks or resumes its endpoint, answers for the endpoint wait
  // at the head of the IN buffer. A link reset in that time loses the answers
  // still due; before the park is complete the channel sees it itself.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      lost_q <= 1'b0;
    end else begin
      if ((state_q == IDLE) & assign_valid) begin
        hold_q <= assign_parked;
      end else if (release_valid | move_taken |
                   ((state_q == MOVING) & move_done & ~move_done_parked)) begin
        hold_q <= 1'b0;
      end else if (park_start) begin
        hold_q <= 1'b1;
      end

      if ((state_q == IDLE) & assign_valid) begin
        lost_q <= assign_lost | link_down;
      end else if (move_taken | park_start) begin
        lost_q <= 1'b0;
      end else if (hold_q & link_down) begin
        lost_q <= 1'b1;
      end
    end
  end

  // endpoint and TRB data
  // Each group that loads under its own condition has its own gate below the
  // walker's. The state bits of context word 1 and the cycle state load
  // under more conditions than their groups and stay on the walker's clock.
  logic context_load;
  logic link_taken;
  logic move_finished;
  logic endpoint_load;
  logic context1_load;
  logic progress_load;
  logic dequeue_load;
  logic code_load;
  logic residual_load;

  assign context_load = (state_q == CONTEXT) & ctx_rsp_valid;
  assign link_taken = (state_q == DECODE) & trb_cycle_match & trb_is_link;
  assign move_finished = (state_q == MOVING) & move_done;
  assign endpoint_load = (state_q == IDLE) & assign_valid;
  assign context1_load = context_load & context_last;
  assign progress_load = (context_load & ~context_last & context_progress) |
                         (move_finished & move_done_parked);
  assign dequeue_load = (context_load & ~context_last & ~context_progress) | link_taken |
                        (state_q == ADVANCE);
  assign code_load = trb_error | park_failed | (move_finished & ~move_done_parked);
  assign residual_load = trb_error | move_finished;

  logic endpoint_clk;
  logic context1_clk;
  logic progress_clk;
  logic dequeue_clk;
  logic decode_clk;
  logic code_clk;
  logic residual_clk;

  // endpoint
  clock_gate u_endpoint_gate (
    .clk         (gated_clk),
    .enable      (endpoint_load),
    .test_enable (scan_en),
    .gated_clk   (endpoint_clk)
  );

  always_ff @(posedge endpoint_clk) begin
    endpoint_q <= assign_endpoint;
  end

  // context word 1
  clock_gate u_context1_gate (
    .clk         (gated_clk),
    .enable      (context1_load),
    .test_enable (scan_en),
    .gated_clk   (context1_clk)
  );

  always_ff @(posedge context1_clk) begin
    context1_q <= ctx_rsp_data[63:2];
  end

  // progress of a parked TRB
  clock_gate u_progress_gate (
    .clk         (gated_clk),
    .enable      (progress_load),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (move_finished & move_done_parked) begin
      progress_q <= move_done_progress;
    end else begin
      progress_q.requests <= ctx_rsp_data[3:1];
      progress_q.short_seen <= ctx_rsp_data[4];
      progress_q.error_seen <= ctx_rsp_data[5];
      progress_q.moved <= ctx_rsp_data[24:8];
      progress_q.left <= ctx_rsp_data[48:32];
    end
  end

  // dequeue pointer
  clock_gate u_dequeue_gate (
    .clk         (gated_clk),
    .enable      (dequeue_load),
    .test_enable (scan_en),
    .gated_clk   (dequeue_clk)
  );

  always_ff @(posedge dequeue_clk) begin
    if (state_q == ADVANCE) begin
      dequeue_q <= dequeue_q + 60'd1;
    end else if (link_taken) begin
      dequeue_q <= trb_q[63:4];
    end else begin
      dequeue_q <= ctx_rsp_data[63:4];
    end
  end

  // decoded TRB fields
  clock_gate u_decode_gate (
    .clk         (gated_clk),
    .enable      (state_q == DECODE),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    length_q <= trb_q[80:64];
    isp_q <= trb_q[TRB_ISP_BIT];
    ioc_q <= trb_q[TRB_IOC_BIT];
    chain_q <= trb_q[TRB_CHAIN_BIT];
  end

  // completion code
  clock_gate u_code_gate (
    .clk         (gated_clk),
    .enable      (code_load),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (move_finished & ~move_done_parked) begin
      if (move_done_error) begin
        code_q <= CC_TRANSACTION_ERROR;
      end else if (move_done_short) begin
        code_q <= CC_SHORT_PACKET;
      end else begin
        code_q <= CC_SUCCESS;
      end
    end else if (park_failed) begin
      code_q <= CC_TRANSACTION_ERROR;
    end else begin
      code_q <= CC_TRB_ERROR;
    end
  end

  // residual
  clock_gate u_residual_gate (
    .clk         (gated_clk),
    .enable      (residual_load),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    if (move_finished) begin
      residual_q <= length_q - move_done_length;
    end else begin
      residual_q <= '0;
    end
  end

  // endpoint state and cycle state
  always_ff @(posedge gated_clk) begin
    if (context1_load) begin
      endpoint_state_q <= ctx_rsp_data[1:0];
    end

    if (context_load & ~context_last & ~context_progress) begin
      cycle_state_q <= ctx_rsp_data[0];
    end

    if (link_taken) begin
      cycle_state_q <= cycle_state_q ^ trb_q[TRB_TOGGLE_BIT];
    end

    if (trb_error) begin
      endpoint_state_q <= EP_ERROR;
    end

    if (park_failed) begin
      endpoint_state_q <= EP_HALTED;
    end

    if (move_finished & ~move_done_parked & move_done_error) begin
      endpoint_state_q <= EP_HALTED;
    end
  end

  // ports
  assign walker_free = state_q == IDLE;

  // A link reset after the channel parked, before the endpoint is marked parked,
  // has lost the answers still due. The TRB then ends as if the reset had come
  // while it moved: a transaction error, and the endpoint halted.
  assign park_failed = (state_q == RELEASE) & parking_q & (lost_q | link_down);

  assign release_valid = (state_q == RELEASE) & drained & ~park_failed;
  assign release_endpoint = endpoint_q;
  assign release_again = again_q;
  assign release_park = parking_q;

  // context word 3 of a parked endpoint
  assign progress_word = {15'd0, progress_q.left, 7'd0, progress_q.moved, 2'd0,
                          progress_q.error_seen, progress_q.short_seen, progress_q.requests, 1'b1};

  always_comb begin
    case (state_q)
      CONTEXT: begin
        ctx_req_index = {endpoint_q, context_word};
        ctx_req_wdata = progress_word;
      end
      WRITE_STATE: begin
        ctx_req_index = {endpoint_q, 2'd1};
        ctx_req_wdata = {context1_q, endpoint_state_q};
      end
      SAVE_PROGRESS: begin
        ctx_req_index = {endpoint_q, 2'd3};
        ctx_req_wdata = progress_word;
      end
      default: begin
        ctx_req_index = {endpoint_q, 2'd0};
        ctx_req_wdata = {dequeue_q, 3'b000, cycle_state_q};
      end
    endcase
  end

  assign ctx_req_valid = ((state_q == CONTEXT) & (context_sent_q != {1'b1, resume_q})) |
                         (state_q == WRITE_STATE) | (state_q == SAVE_PROGRESS) | (state_q == WRITE_DEQUEUE);
  assign ctx_req_write = state_q != CONTEXT;

  assign move_valid = state_q == MOVE;
  assign move_taken = move_valid & move_ready;
  assign move_in = context1_q[2];
  assign move_port = context1_q[3];
  assign move_endpoint = endpoint_q;
  assign move_addr = trb_q[63:0];
  assign move_length = trb_q[80:64];
  assign move_resume = resume_q;
  assign move_progress = progress_q;
  assign move_lost = lost_q;
  assign move_park = parking_q;
  assign move_hold = hold_q;

  assign event_valid = state_q == POST;
  assign event_pointer = {dequeue_q, 4'b0000};
  assign event_residual = {7'd0, residual_q};
  assign event_code = code_q;
  assign event_endpoint = endpoint_q;
  assign event_interrupter = context1_q[5:4];

endmodule
