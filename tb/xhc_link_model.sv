// Link side of one USB port: OUT sink that checks packets, IN source that answers requests in order
module xhc_link_model
  import xhc_model_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        link_rst_n,
  input  logic        core_rst_n,
  input  logic        core_window,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [31:0] out_data,
  input  logic        out_last,
  input  logic [31:0] out_desc,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [31:0] in_data,
  output logic        in_last,
  output logic [31:0] in_desc
);

  // answers waiting to go out, and the one going out
  xhc_packet answers[$];
  longint answer_at[$];
  xhc_packet current = null;
  int word = 0;
  longint link_cycle = 0;

  // OUT packet being collected; the expected packet is noted when its first beat shows, so that a
  // packet that a core reset overtakes can still be checked against the model's view before the reset
  logic [31:0] words[$];
  logic [31:0] first_desc = '0;
  xhc_packet out_expect = null;
  bit out_noted = 0;
  bit out_cut = 0;
  logic out_waiting = 0;
  logic [64:0] out_held = '0;
  longint cut_packets_finished = 0;
  longint cut_requests_finished = 0;

  // IN packet cut by a core reset: the rest is held back until the test releases it
  bit pause_cut_answer = 0;
  bit answer_paused = 0;
  bit release_cut_answer = 0;
  bit answer_cut = 0;
  longint cut_answers_finished = 0;

  // answers held until an OUT data packet of this endpoint has been seen
  int release_on_out_endpoint = -1;

  // test controls
  bit stray_after_link_reset = 0;
  bit stray_after_core_reset = 0;
  int stray_endpoint = 0;
  int answers_allowed = -1;
  bit hold_out = 0;
  bit core_was_low = 0;
  bit link_was_low = 0;

  xhc_random rng = null;

  // Slow answers: a beat in about slow_percent of the cycles, and never more than slow_gap cycles
  // after the last. They draw from a generator of their own, so the other runs keep their stimulus.
  int slow_percent = 0;
  int slow_gap = 0;
  int slow_wait = 0;
  xhc_random slow_rng = null;

  // counters
  longint out_packets = 0;
  longint in_requests = 0;
  longint in_packets = 0;

  initial begin
    out_ready = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    in_desc = '0;
  end

  function automatic int beats_of(int length);
    return (length == 0) ? 1 : (length + 3) / 4;
  endfunction

  function automatic bit beat_offered();
    if (slow_percent == 0) return !(cfg_link_gap > 0 && rng.chance(cfg_link_gap));
    if (slow_rng == null) slow_rng = new(base_seed * 16 + 6 + PORT);
    slow_wait++;
    if (slow_wait < slow_gap && !slow_rng.chance(slow_percent)) return 0;
    slow_wait = 0;
    return 1;
  endfunction

  function automatic void count_bytes(int ep, int bytes);
    if (ep >= 0 && ep < 64 && bytes > 0) model.eps[ep].bytes += bytes;
  endfunction

  task automatic take_out_packet();
    int length = int'(first_desc[10:0]);
    bit request = first_desc[11];
    int ep = int'(first_desc[17:12]);
    if (first_desc[31:18] != 0) fail($sformatf("port %0d: OUT descriptor %h has reserved bits set", PORT, first_desc));
    if (length > 1024) fail($sformatf("port %0d: OUT descriptor length %0d", PORT, length));
    if (request) begin
      xhc_packet answer;
      if (words.size() != 1) fail($sformatf("port %0d: IN request of %0d beats", PORT, words.size()));
      if (length == 0) fail($sformatf("port %0d: IN request of zero bytes for endpoint %0d", PORT, ep));
      if (out_cut) begin
        // a request raised before a core reset belongs to no walker now; a stray answer tests the drop
        cut_requests_finished++;
        if (!pause_cut_answer) begin
          answers.push_back(model.stray_packet(ep, length));
          answer_at.push_back(link_cycle + cfg_link_turnaround);
        end
      end else begin
        answer = model.in_request(PORT, ep, length);
        answers.push_back(answer);
        answer_at.push_back(link_cycle + cfg_link_turnaround +
                            ((cfg_link_gap > 0) ? rng.range(0, 24) : 0));
      end
      in_requests++;
    end else begin
      byte unsigned data[$];
      if (words.size() != beats_of(length))
        fail($sformatf("port %0d endpoint %0d: OUT packet of %0d bytes in %0d beats", PORT, ep, length, words.size()));
      for (int k = 0; k < length; k++) data.push_back(byte'(words[k / 4] >> (8 * (k % 4))));
      if (out_cut) begin
        if (out_expect == null || out_expect.endpoint != ep)
          fail($sformatf("port %0d endpoint %0d: OUT packet finished across the core reset was not expected", PORT, ep));
        if (out_expect.length != length)
          fail($sformatf("port %0d endpoint %0d: OUT packet finished across the core reset has %0d bytes, expected %0d",
                         PORT, ep, length, out_expect.length));
        for (int k = 0; k < length; k++) begin
          if (data[k] != out_expect.data[k])
            fail($sformatf("port %0d endpoint %0d: OUT byte %0d finished across the core reset is %h, expected %h",
                           PORT, ep, k, data[k], out_expect.data[k]));
        end
        cut_packets_finished++;
      end else begin
        model.out_packet(PORT, ep, length, data);
      end
      if (ep == release_on_out_endpoint) begin
        answers_allowed = -1;
        release_on_out_endpoint = -1;
      end
      out_packets++;
    end
    words.delete();
    out_expect = null;
    out_noted = 0;
    out_cut = 0;
  endtask

  logic [31:0] value = '0;
  int remaining = 0;

  always @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      // the link drops every packet and request with its reset
      answers.delete();
      answer_at.delete();
      current = null;
      word = 0;
      words.delete();
      out_expect = null;
      out_noted = 0;
      out_cut = 0;
      out_waiting = 0;
      answer_paused = 0;
      answer_cut = 0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      out_ready <= 1'b1;
      link_was_low = 1;
    end else if (model != null) begin
      if (rng == null) rng = new(base_seed * 16 + 2 + PORT);
      link_cycle++;

      // a packet that nobody asked for, offered as the link leaves reset
      if (link_was_low) begin
        link_was_low = 0;
        if (stray_after_link_reset) begin
          answers.push_back(model.stray_packet(stray_endpoint, 96));
          answer_at.push_back(0);
          stray_after_link_reset = 0;
        end
      end

      // OUT beats stay offered until taken; only the link reset withdraws them
      if (out_waiting && !out_valid) fail($sformatf("port %0d: OUT valid dropped before ready took the beat", PORT));
      if (out_waiting && {out_data, out_last, out_desc} != out_held)
        fail($sformatf("port %0d: OUT beat changed from %h before ready took it", PORT, out_held));
      out_waiting = out_valid && !out_ready;
      out_held = {out_data, out_last, out_desc};

      // A packet started before a core reset is finished with its own data. It is checked against the
      // packet that the model expected when its first beat showed.
      if (out_valid && words.size() == 0 && !out_noted) begin
        out_noted = 1;
        if (!out_desc[11] && core_rst_n) out_expect = model.expect_out_packet(PORT, int'(out_desc[17:12]));
      end
      if (!core_rst_n && (out_valid || words.size() > 0)) out_cut = 1;
      if (out_valid && out_ready) begin
        if (words.size() == 0 && core_window)
          fail($sformatf("port %0d: OUT packet started while the core is in reset", PORT));
        if (words.size() == 0) first_desc = out_desc;
        else if (out_desc != first_desc)
          fail($sformatf("port %0d: OUT descriptor changed from %h to %h inside a packet", PORT, first_desc, out_desc));
        words.push_back(out_data);
        if (!out_last && words.size() >= (out_desc[11] ? 1 : beats_of(int'(out_desc[10:0]))))
          fail($sformatf("port %0d endpoint %0d: OUT packet of %0d bytes without last on beat %0d", PORT,
                         int'(out_desc[17:12]), int'(out_desc[10:0]), words.size()));
        remaining = int'(out_desc[10:0]) - 4 * (words.size() - 1);
        if (!out_desc[11]) count_bytes(int'(out_desc[17:12]), (remaining > 4) ? 4 : remaining);
        if (out_last) take_out_packet();
      end
      out_ready <= ((cfg_link_stall == 0) || !rng.chance(cfg_link_stall)) && !hold_out;

      // An IN packet that a core reset cuts stays on offer. In pause mode the link abandons the answers
      // it had not begun, and holds the rest of the cut packet back once the core is out of reset.
      if (!core_rst_n && !core_was_low) begin
        if (current != null && word > 0) answer_cut = 1;
        if (pause_cut_answer) begin
          answers.delete();
          answer_at.delete();
          if (current != null && word == 0 && !in_valid) current = null;
        end
      end
      if (!core_rst_n) core_was_low = 1;
      else if (core_was_low) begin
        core_was_low = 0;
        if (answer_cut && pause_cut_answer) answer_paused = 1;
        if (stray_after_core_reset) begin
          answers.push_front(model.stray_packet(stray_endpoint, 200));
          answer_at.push_front(0);
          stray_after_core_reset = 0;
        end
      end

      // IN stream
      if (in_valid && in_ready) begin
        remaining = current.length - 4 * word;
        count_bytes(current.endpoint, (remaining > 4) ? 4 : remaining);
        word++;
        if (word == beats_of(current.length)) begin
          current = null;
          in_packets++;
          if (answer_cut) cut_answers_finished++;
          answer_cut = 0;
        end
      end
      if (answer_paused && release_cut_answer) begin
        answer_paused = 0;
        release_cut_answer = 0;
      end
      // a beat waits until it is taken
      if (!in_valid || in_ready) begin
        // a test may let answers out one at a time; -1 lets every answer go
        if (current == null && answers.size() > 0 && link_cycle >= answer_at[0] && answers_allowed != 0) begin
          current = answers.pop_front();
          void'(answer_at.pop_front());
          word = 0;
          if (answers_allowed > 0) answers_allowed--;
        end
        if (current != null && !answer_paused && beat_offered()) begin
          value = 32'(rng.next64() >> 32);
          for (int k = 0; k < 4; k++) begin
            if (4 * word + k < current.length) value[8 * k +: 8] = current.data[4 * word + k];
          end
          in_valid <= 1'b1;
          in_data <= value;
          in_last <= (word == beats_of(current.length) - 1);
          if (word == beats_of(current.length) - 1)
            in_desc <= {14'd0, 6'(current.endpoint), 1'b0, 11'(current.length)};
          else
            in_desc <= 32'(rng.next64());
        end else begin
          in_valid <= 1'b0;
          in_last <= 1'b0;
        end
      end
    end
  end

  function automatic bit idle();
    return answers.size() == 0 && current == null && words.size() == 0;
  endfunction

endmodule
