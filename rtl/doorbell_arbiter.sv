// Doorbell arbiter: hands pending endpoints to free walkers, round-robin over endpoints.
// The search for the next endpoint is registered, and the cycle after an
// assignment discards its result, so no endpoint is ever handed out twice.
// The walker drops walker_free by the time the next search result is used.
// A parked endpoint is not held; it becomes pending again when an answer for
// it reaches the head of its IN buffer, or when the link resets, which loses
// its answers. While RUN is 0 others_waiting stays high, so that every walker
// whose device holds its answers parks after its wait and HALTED is reached,
// and only lost parked endpoints are handed out, for their TRBs to end.
module doorbell_arbiter
  import xhc_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     run,
  input  logic                     doorbell_valid,
  input  logic [5:0]               doorbell_endpoint,
  input  logic [WALKERS-1:0]       walker_free,
  output logic [WALKERS-1:0]       assign_valid,
  output logic [5:0]               assign_endpoint,
  output logic                     assign_parked,
  output logic                     assign_lost,
  input  logic [WALKERS-1:0]       release_valid,
  input  logic [WALKERS-1:0][5:0]  release_endpoint,
  input  logic [WALKERS-1:0]       release_again,
  input  logic [WALKERS-1:0]       release_park,
  input  logic                     link_down,
  input  logic [NUM_PORTS-1:0]     wake_valid,
  input  logic [NUM_PORTS-1:0][5:0] wake_endpoint,
  output logic [NUM_ENDPOINTS-1:0] parked,
  output logic                     others_waiting,
  output logic                     walkers_busy
);

  // Lowest set bit of a 64-bit vector, as a six-level tree
  function automatic logic [5:0] first_set(input logic [NUM_ENDPOINTS-1:0] bits);
    logic [NUM_ENDPOINTS-1:0]      any;
    logic [NUM_ENDPOINTS-1:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < (NUM_ENDPOINTS >> level); i++) begin
        index[i] = any[2 * i] ? index[2 * i] : (index[2 * i + 1] | 6'(1 << (level - 1)));
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    return index[0];
  endfunction

  logic [NUM_ENDPOINTS-1:0] pending_q;
  logic [NUM_ENDPOINTS-1:0] held_q;
  logic [NUM_ENDPOINTS-1:0] parked_q;
  logic [NUM_ENDPOINTS-1:0] lost_q;
  logic [5:0]               last_q;
  logic                     choice_valid_q;
  logic [5:0]               choice_q;
  logic                     others_waiting_q;
  logic                     walkers_busy_q;

  // search
  logic [NUM_ENDPOINTS-1:0] waiting;
  logic [NUM_ENDPOINTS-1:0] eligible;
  logic [NUM_ENDPOINTS-1:0] after_last;
  logic [NUM_ENDPOINTS-1:0] eligible_after_last;
  logic [5:0]               search_result;

  assign waiting = pending_q & ~held_q;

  // A link reset with RUN at 0 must still end every parked TRB with its
  // transaction error, so a lost parked endpoint is handed out at RUN 0 too.
  assign eligible = waiting & ({NUM_ENDPOINTS{run}} | lost_q);

  assign after_last[0] = 1'b0;

  for (genvar e = 1; e < NUM_ENDPOINTS; e++) begin : g_after_last
    assign after_last[e] = 6'(e) > last_q;
  end

  assign eligible_after_last = eligible & after_last;
  assign search_result = (|eligible_after_last) ? first_set(eligible_after_last) : first_set(eligible);

  // assignment
  logic [WALKERS-1:0] target;
  logic               assign_now;

  assign target = walker_free & (~walker_free + 1'b1);
  // RUN may fall between the search and its use
  assign assign_now = choice_valid_q & (run | lost_q[choice_q]) & (|walker_free);

  // bitmap updates
  logic [NUM_ENDPOINTS-1:0] assigned;
  logic [NUM_ENDPOINTS-1:0] rung;
  logic [NUM_ENDPOINTS-1:0] released;
  logic [NUM_ENDPOINTS-1:0] rung_again;
  logic [NUM_ENDPOINTS-1:0] parking;
  logic [NUM_ENDPOINTS-1:0] woken;
  logic [NUM_ENDPOINTS-1:0] still_parked;

  always_comb begin
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      assigned[e] = assign_now & (choice_q == 6'(e));
      rung[e] = doorbell_valid & (doorbell_endpoint == 6'(e));
      released[e] = 1'b0;
      rung_again[e] = 1'b0;
      parking[e] = 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        released[e] = released[e] | (release_valid[w] & (release_endpoint[w] == 6'(e)));
        rung_again[e] = rung_again[e] | (release_valid[w] & release_again[w] & (release_endpoint[w] == 6'(e)));
        parking[e] = parking[e] | (release_valid[w] & release_park[w] & (release_endpoint[w] == 6'(e)));
      end
      woken[e] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        woken[e] = woken[e] | (wake_valid[p] & (wake_endpoint[p] == 6'(e)));
      end
    end
  end

  // parked endpoints not taken in this cycle
  assign still_parked = parked_q & ~assigned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      held_q <= '0;
      parked_q <= '0;
      lost_q <= '0;
      choice_valid_q <= 1'b0;
      others_waiting_q <= 1'b0;
      walkers_busy_q <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~assigned) | rung | rung_again | (still_parked & (woken | {NUM_ENDPOINTS{link_down}}));
      held_q <= (held_q & ~released) | assigned;
      parked_q <= still_parked | parking;
      lost_q <= (lost_q | {NUM_ENDPOINTS{link_down}}) & still_parked;
      choice_valid_q <= (|eligible) & ~assign_now;
      others_waiting_q <= (|waiting) & ~(|walker_free);
      // An assignment counts at once, because at RUN 0 it can clear PARKED,
      // and a self-test start must not find HALTED still set beside it.
      walkers_busy_q <= (|held_q) | assign_now;
    end
  end

  always_ff @(posedge clk) begin
    choice_q <= search_result;
  end

  // last endpoint assigned
  logic last_clk;

  clock_gate u_last_gate (
    .clk          (clk),
    .enable       (assign_now),
    .test_enable  (scan_en),
    .gated_clk    (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '1;
    end else begin
      last_q <= choice_q;
    end
  end

  assign assign_valid = assign_now ? target : '0;
  assign assign_endpoint = choice_q;
  assign assign_parked = parked_q[choice_q];
  assign assign_lost = lost_q[choice_q];
  assign parked = parked_q;
  assign others_waiting = others_waiting_q | ~run;
  assign walkers_busy = walkers_busy_q;

endmodule
