// One mover channel: the walker's command, where its next packet, request or
// answer goes, and the counts of packets, requests, answers and write bursts
// still open. The command is done when all of them are closed. Events from the
// port engines arrive registered, one cycle after the engine acted.
// An IN command can also be parked: it stops requesting, lets every answer
// already on its way finish, and ends with its progress so that a later
// command can resume it with the answers still due. A resumed command first
// steps its address past the bytes already answered, 1024 a cycle, and takes
// no answer meanwhile.
module mover_channel
  import xhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        move_valid,
  output logic        move_ready,
  input  logic        move_in,
  input  logic        move_port,
  input  logic [5:0]  move_endpoint,
  input  logic [63:0] move_addr,
  input  logic [16:0] move_length,
  input  logic        move_resume,
  input  move_progress_t move_progress,
  input  logic        move_lost,
  input  logic        move_park,
  output logic        move_stalled,
  input  logic        port_active,
  output logic        catching_up,
  output logic        move_done,
  output logic [16:0] move_done_length,
  output logic        move_done_short,
  output logic        move_done_error,
  output logic        move_done_parked,
  output logic        error_seen,
  output move_progress_t progress,
  output logic        port,
  output logic [5:0]  endpoint,
  output logic [63:0] next_addr,
  output logic        packet_wanted,
  output logic [10:0] packet_length,
  output logic        request_wanted,
  output logic        answer_open,
  output logic [10:0] answer_length,
  output logic        answer_ignored,
  input  logic        packet_issued,
  input  logic        packet_sent,
  input  logic        packet_error,
  input  logic        request_issued,
  input  logic        answer_queued,
  input  logic        answer_matched,
  input  logic        answer_short,
  input  logic [10:0] matched_length,
  input  logic        answer_finished,
  input  logic [10:0] finished_length,
  input  logic        burst_closed,
  input  logic        burst_answered,
  input  logic        burst_error
);

  logic busy;
  logic is_in;
  logic [16:0] to_issue;
  logic issued_all;
  logic [10:0] last_request;
  logic [16:0] moved;
  logic zero_pending;
  logic [3:0] packets;
  logic [2:0] requests;
  logic [1:0] answers;
  logic [3:0] bursts;
  logic short_seen;
  logic aborted;
  logic ended;
  logic accept;
  logic out_done;
  logic in_done;
  logic done_now;
  logic [16:0] issue_left;
  logic [16:0] start_left;
  logic        start_lost;
  logic [8:0]  quiet_cycles;
  logic        waiting_answer;
  logic        park_seen;
  logic        park_settled;
  logic        park_now;
  logic        parked;
  logic [6:0]  catch_steps;
  logic [10:0] moved_step;
  logic [10:0] addr_step;
  logic [11:0] addr_low_sum;
  logic [52:0] addr_high_next;

  function automatic logic [10:0] packet_size(logic [16:0] bytes);
    if (|bytes[16:10]) begin
      return 11'(MAX_PACKET_BYTES);
    end
    return bytes[10:0];
  endfunction

  // what the port engines see
  assign ended = short_seen | error_seen | aborted;
  assign move_ready = ~busy;
  // Every request is 1024 bytes but the last, so the oldest one open is short
  // only when it is the last request and the only one open.
  assign answer_length = (issued_all && (requests == 3'd1)) ? last_request : 11'(MAX_PACKET_BYTES);
  assign packet_wanted = busy & ~is_in & ~abort & ~ended & (~issued_all | zero_pending);
  assign request_wanted = busy & is_in & ~abort & ~ended & ~issued_all & (requests != 3'd4) & ~move_park &
                          ~catching_up;
  assign answer_open = busy & is_in & (requests != '0) & ~catching_up;
  assign catching_up = busy & (catch_steps != '0);
  assign answer_ignored = ended;

  // completion
  assign accept = move_valid & ~busy;
  assign out_done = ~is_in & (packets == '0) & (ended | (issued_all & ~zero_pending));
  assign in_done = is_in & (requests == '0) & (answers == '0) & (bursts == '0) & (ended | issued_all);
  assign done_now = busy & (out_done | in_done | park_now) & (moved_step == '0);
  assign issue_left = to_issue - 17'(packet_length);

  // Parking. The request is taken two cycles late, so the last request and
  // the last answer let through the port engine's gate have been counted by
  // then. It completes once every matched answer is written and answered.
  assign park_now = park_settled & is_in & (answers == '0) & (bursts == '0) &
                    ~answer_matched & ~answer_queued & ~abort & ~aborted;

  // A resumed command starts from the saved progress. A link reset since the
  // park lost the answers still due, so the command ends at once with an error.
  assign start_left = move_resume ? move_progress.left : move_length;
  assign start_lost = abort | (move_resume & move_lost);

  // Address step. A step is at most 1024 bytes, so only the low 11 bits are
  // added; the upper bits take their increment, made ahead, on a carry. The
  // steps of a resumed command come alone, as it issues and matches nothing.
  assign addr_step = (packet_issued ? packet_length : 11'd0) | matched_length |
                     (catching_up ? 11'(MAX_PACKET_BYTES) : 11'd0);
  assign addr_low_sum = {1'b0, next_addr[10:0]} + {1'b0, addr_step};
  assign addr_high_next = next_addr[63:11] + 53'd1;

  // Register groups, each gated on its own load condition. A command can
  // only be taken while idle, so accept and done_now never meet.
  logic command_clk;
  logic address_clk;
  logic issue_clk;
  logic progress_clk;
  logic count_clk;
  logic catch_clk;

  clock_gate u_command_gate (
    .clk          (clk),
    .enable       (accept),
    .test_enable  (scan_en),
    .gated_clk    (command_clk)
  );

  clock_gate u_address_gate (
    .clk          (clk),
    .enable       (accept | (~done_now & ~abort & (packet_issued | answer_matched | catching_up))),
    .test_enable  (scan_en),
    .gated_clk    (address_clk)
  );

  clock_gate u_issue_gate (
    .clk          (clk),
    .enable       (accept | (~done_now & ~abort & (packet_issued | request_issued))),
    .test_enable  (scan_en),
    .gated_clk    (issue_clk)
  );

  clock_gate u_progress_gate (
    .clk          (clk),
    .enable       (~done_now),
    .test_enable  (scan_en),
    .gated_clk    (progress_clk)
  );

  clock_gate u_count_gate (
    .clk          (clk),
    .enable       (~accept & ~done_now),
    .test_enable  (scan_en),
    .gated_clk    (count_clk)
  );

  clock_gate u_catch_gate (
    .clk          (clk),
    .enable       (accept | (~done_now & ~abort & catching_up)),
    .test_enable  (scan_en),
    .gated_clk    (catch_clk)
  );

  // command state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      zero_pending <= 1'b0;
      short_seen <= 1'b0;
      error_seen <= 1'b0;
      aborted <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      zero_pending <= ~move_in & (move_length == '0);
      short_seen <= move_resume & move_progress.short_seen;
      error_seen <= move_resume & move_progress.error_seen;
      aborted <= start_lost;
    end else if (done_now) begin
      busy <= 1'b0;
    end else begin
      if (burst_error || packet_error) begin
        error_seen <= 1'b1;
      end
      if (abort) begin
        aborted <= 1'b1;
      end else begin
        if (answer_matched && answer_short) begin
          short_seen <= 1'b1;
        end
        if (packet_issued) begin
          zero_pending <= 1'b0;
        end
      end
    end
  end

  // command fields
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_in <= 1'b0;
      port <= 1'b0;
      endpoint <= '0;
      last_request <= '0;
    end else begin
      is_in <= move_in;
      port <= move_port;
      endpoint <= move_endpoint;
      last_request <= (move_length[9:0] == '0) ? 11'(MAX_PACKET_BYTES) : {1'b0, move_length[9:0]};
    end
  end

  // address
  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= '0;
    end else if (accept) begin
      next_addr <= move_addr;
    end else begin
      next_addr <= {addr_low_sum[11] ? addr_high_next : next_addr[63:11], addr_low_sum[10:0]};
    end
  end

  // bytes still to issue
  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      to_issue <= '0;
      issued_all <= 1'b1;
      packet_length <= '0;
    end else if (accept) begin
      to_issue <= start_left;
      issued_all <= (start_left == '0);
      packet_length <= packet_size(start_left);
    end else begin
      to_issue <= issue_left;
      issued_all <= (issue_left == '0);
      packet_length <= packet_size(issue_left);
    end
  end

  // The engines give a length only with their event, so the two can be
  // joined; it is added a cycle later, and the command waits for it. A link
  // reset empties the pipelines, so open requests are forgotten.
  always_ff @(posedge progress_clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= '0;
      moved_step <= '0;
      requests <= '0;
    end else if (accept) begin
      moved <= move_resume ? move_progress.moved : 17'd0;
      moved_step <= '0;
      requests <= (move_resume & ~start_lost) ? move_progress.requests : 3'd0;
    end else begin
      moved_step <= finished_length;
      moved <= moved + 17'(moved_step);
      if (abort) begin
        requests <= '0;
      end else begin
        requests <= requests + 3'(request_issued) - 3'(answer_matched);
      end
    end
  end

  // Open packets and answers are forgotten on a link reset too, while write
  // bursts already staged still complete.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
      answers <= '0;
      bursts <= '0;
    end else begin
      bursts <= bursts + 4'(burst_closed) - 4'(burst_answered);
      if (abort) begin
        packets <= '0;
        answers <= '0;
      end else begin
        packets <= packets + 4'(packet_issued) - 4'(packet_sent);
        answers <= answers + 2'(answer_matched) - 2'(answer_finished);
      end
    end
  end

  // catch-up steps of a resumed command
  always_ff @(posedge catch_clk or negedge rst_n) begin
    if (!rst_n) begin
      catch_steps <= '0;
    end else if (accept) begin
      catch_steps <= move_resume ? move_progress.moved[16:10] : 7'd0;
    end else begin
      catch_steps <= catch_steps - 7'd1;
    end
  end

  // Quiet time: cycles with a request open, no answer taken and the port's
  // link idle. It saturates at 511, which the walker sees a cycle later,
  // after 512 quiet cycles.
  assign waiting_answer = busy & is_in & (requests != '0) & ~answer_matched;

  logic quiet_clk;

  clock_gate u_quiet_gate (
    .clk          (clk),
    .enable       (~waiting_answer | port_active | (quiet_cycles != '1)),
    .test_enable  (scan_en),
    .gated_clk    (quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!waiting_answer || port_active) begin
      quiet_cycles <= '0;
    end else begin
      quiet_cycles <= quiet_cycles + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_stalled <= 1'b0;
      park_seen <= 1'b0;
      park_settled <= 1'b0;
    end else begin
      move_stalled <= waiting_answer & (quiet_cycles == '1);
      park_seen <= busy & ~done_now & move_park;
      park_settled <= busy & ~done_now & park_seen;
    end
  end

  // Done pulse. The outcome is read from the counts, which hold until the
  // next command is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_done <= 1'b0;
      parked <= 1'b0;
    end else begin
      move_done <= done_now;
      if (accept) begin
        parked <= 1'b0;
      end else if (done_now) begin
        parked <= ~(out_done | in_done);
      end
    end
  end

  assign move_done_length = moved;
  assign move_done_short = short_seen & ~error_seen & ~aborted;
  assign move_done_error = error_seen | aborted;
  assign move_done_parked = parked;

  assign progress.left = to_issue;
  assign progress.moved = moved;
  assign progress.requests = requests;
  assign progress.short_seen = short_seen;
  assign progress.error_seen = error_seen;

endmodule
