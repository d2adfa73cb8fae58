// OUT side of one port. The engine takes one packet of at most 1024 bytes at a
// time from the channels on its port, reads it in bursts of at most one 64-byte
// line into the read staging, then unpacks the staged beats into 32-bit words,
// shifts them to the packet's byte alignment and writes them to the port's OUT
// buffer with the descriptor. IN requests enter the same buffer between packets.
// A burst is issued only against room reserved in the OUT buffer, words and the
// descriptor of the packet's last word, and so is every request, so the reads
// in flight are bounded by the buffer and the staging always drains. A packet
// that carries a failed beat is written and then dropped, and so is every later
// packet of its transfer.
module out_engine
  import xhc_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     abort,
  input  logic [WALKERS-1:0]       packet_wanted,
  input  logic [WALKERS-1:0]       request_wanted,
  input  logic [WALKERS-1:0][63:0] next_addr,
  input  logic [WALKERS-1:0][10:0] packet_length,
  input  logic [WALKERS-1:0][5:0]  endpoint,
  input  logic [WALKERS-1:0]       channel_error,
  output logic [WALKERS-1:0]       packet_issued,
  output logic [WALKERS-1:0]       packet_sent,
  output logic [10:0]              packet_sent_length,
  output logic [WALKERS-1:0]       packet_error,
  output logic [WALKERS-1:0]       request_issued,
  input  logic [9:0]               buffer_count,
  input  logic [9:0]               buffer_read_gray,
  input  logic [2:0]               buffer_desc_count,
  input  logic [2:0]               buffer_desc_read_gray,
  input  logic                     buffer_open,
  output logic                     r_room_one,
  output logic                     r_room_two,
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [63:4]              ar_addr,
  output logic [1:0]               ar_len,
  input  logic                     r_valid,
  input  logic [127:0]             r_data,
  input  logic                     r_error,
  output logic                     out_wr_valid,
  input  logic                     out_wr_ready,
  input  logic                     out_desc_ready,
  output logic [31:0]              out_wr_data,
  output logic                     out_wr_last,
  output logic                     out_wr_drop,
  output logic [31:0]              out_wr_desc
);

  localparam int CHANNEL_BITS = $clog2(WALKERS);
  localparam int QUEUE_DEPTH = 2;

  // Reads in flight. The fabric's first beat comes 120 cycles after the AR
  // handshake. Room freed by the link side is back in room_words 4 cycles after
  // the buffer's read pointer crosses, a request can reach the AR handshake 2
  // cycles later, and the first word of its answer is written 4 cycles after
  // the fabric's first beat, so room is reused after about 130 cycles. At one
  // word a cycle a stream must keep about 130 words (520 bytes) reserved. Of
  // the buffer's 512 words, the 1024-byte packet being written and the rest of
  // the one being sent hold about 256, which leaves twice the room needed.
  //
  // Staging depth. The two ports' requests alternate only while both have one,
  // so a port's line can wait on R behind two lines of the other port. The
  // first passes in 4 cycles, the second only as fast as its staging empties,
  // 16 cycles. With 3 more cycles from the port through the R register to the
  // first word, a staging must hold 23 cycles of words, which is 6 beats at 4
  // cycles each. RREADY is decided a cycle ahead, so a staging also counts the
  // beat in the R register and the one being taken, and still fills to all 6.
  localparam int STAGING_DEPTH = 6;

  typedef struct packed {
    logic [CHANNEL_BITS-1:0] channel;
    logic [5:0]              endpoint;
    logic [10:0]             length;
    logic [1:0]              shift;
    logic [1:0]              first_word;
    logic [8:0]              words;
    logic [8:0]              slots;
  } packet_t;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_PUSH,
    GEN_CALC,
    GEN_ISSUE
  } gen_state_t;

  function automatic logic [2:0] gray_to_binary_3(logic [2:0] gray);
    logic [2:0] binary;
    for (int i = 0; i < 3; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // burst generator
  gen_state_t gen_state;
  logic [CHANNEL_BITS-1:0] gen_channel;
  logic [5:0] gen_endpoint;
  logic [63:0] gen_addr;
  logic [10:0] gen_left;
  logic [6:0] burst_take;
  logic [1:0] burst_len;
  logic [4:0] burst_words;
  logic [1:0] gen_phase;
  logic [WALKERS-1:0] packet_grant;
  logic [CHANNEL_BITS-1:0] packet_index;
  logic [5:0] packet_endpoint;
  logic [63:0] packet_addr;
  logic [10:0] packet_bytes;
  logic packet_select;
  logic [6:0] line_room;
  logic ends_in_line;
  logic [6:0] take;
  logic [1:0] last_beat;
  logic [4:0] line_words;
  logic [4:0] left_words;
  logic burst_issue;
  logic [2:0] burst_beats;
  logic burst_final;
  logic packet_start;
  logic packet_push;
  logic empty_push;
  logic abandon;
  logic gen_cut;
  logic packet_clk;
  logic position_clk;
  logic burst_clk;

  // OUT buffer reservation
  logic [9:0] count_seen;
  logic       writer_up;
  logic [9:0] count_held;
  logic [9:0] read_gray_seen;
  logic [9:0] read_seen;
  logic [9:0] free_seen;
  logic [9:0] reserved;
  logic [9:0] reserved_kept;
  logic [9:0] reserved_added;
  logic [10:0] room_words;
  logic room_one;
  logic burst_fits;
  logic [5:0] pace;
  logic [5:0] pace_kept;
  logic [5:0] pace_added;
  logic pace_ahead;
  logic word_written;
  logic [2:0] word_released;
  logic reserve_one;
  logic reserve_words;
  logic [4:0] reserve_amount;
  logic request_reserving;
  logic [2:0] desc_count_seen;
  logic [2:0] desc_read_gray_seen;
  logic [2:0] desc_read_seen;
  logic [2:0] descs_used;
  logic [2:0] desc_reserved;
  logic [2:0] desc_reserved_kept;
  logic desc_reserve;
  logic desc_written;
  logic [1:0] desc_released;
  logic desc_room;
  logic reserved_last;

  // packet queue
  packet_t new_packet;
  packet_t queue_head;
  logic queue_not_empty;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic queue_pop;
  logic [8:0] packet_outputs;

  // unpacker
  logic current_valid;
  logic [CHANNEL_BITS-1:0] current_channel;
  logic [5:0] current_endpoint;
  logic [10:0] current_length;
  logic [1:0] current_shift;
  logic [1:0] current_word;
  logic [8:0] current_words;
  logic [8:0] current_slots;
  logic current_first;
  logic head_valid;
  logic [31:0] head_word;
  logic head_error;
  logic staging_idle;
  logic real_word;
  logic word_taken;
  logic cut_now;
  logic slot_final;
  logic error_now;
  logic current_failed;
  logic [WALKERS-1:0] channel_failed;
  logic slot_ready;
  logic slot_advance;
  logic slot_last;
  logic staging_pop;
  logic current_clk;
  logic slot_count_clk;
  logic word_count_clk;

  // slot register and output
  logic slot_valid;
  logic [31:0] slot_word;
  logic slot_end;
  logic slot_drop;
  logic slot_emit;
  logic [1:0] slot_shift;
  logic [CHANNEL_BITS-1:0] slot_channel;
  logic [5:0] slot_endpoint;
  logic [10:0] slot_length;
  logic [31:0] previous_word;
  logic [63:0] word_pair;
  logic [31:0] aligned_word;
  logic slot_leave;
  logic slot_free;
  logic output_ready;
  logic output_take;
  logic insert_request;
  logic request_waiting;
  logic request_hold;
  logic word_go;
  logic slot_output;
  logic in_packet;
  logic slot_clk;
  logic previous_clk;
  logic descriptor_clk;
  logic data_clk;
  logic out_request;
  logic [CHANNEL_BITS-1:0] out_channel;

  // IN requests
  logic request_valid;
  logic [5:0] request_endpoint;
  logic [10:0] request_length;
  logic [WALKERS-1:0] request_grant;
  logic [5:0] request_chosen_endpoint;
  logic [10:0] request_chosen_length;
  logic request_select;
  logic request_clk;

  // channel events
  logic packet_done;
  logic sent_clk;

  // A transfer has failed from the cycle after its first failed word on. The
  // channel's own flag follows a cycle later and lasts until its next command.
  assign channel_failed = channel_error | packet_error;

  // packet choice
  assign packet_select = (gen_state == GEN_IDLE) & ~gen_cut & (|packet_wanted) &
                         (queue_count != $bits(queue_count)'(QUEUE_DEPTH));

  round_robin #(
    .N  (WALKERS)
  ) u_packet_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (packet_wanted),
    .taken        (packet_select),
    .grant        (packet_grant)
  );

  always_comb begin
    packet_index = '0;
    packet_endpoint = '0;
    packet_addr = '0;
    packet_bytes = '0;
    request_chosen_endpoint = '0;
    request_chosen_length = '0;
    for (int c = 0; c < WALKERS; c++) begin
      if (packet_grant[c]) begin
        packet_index = CHANNEL_BITS'(c);
        packet_endpoint = endpoint[c];
        packet_addr = next_addr[c];
        packet_bytes = packet_length[c];
      end
      if (request_grant[c]) begin
        request_chosen_endpoint = endpoint[c];
        request_chosen_length = packet_length[c];
      end
    end
  end

  // Burst sizes: up to the end of the line or of the packet. A burst that is
  // not the packet's last ends on a line boundary, so the next one starts at
  // the next line.
  assign line_room = 7'd64 - {1'b0, gen_addr[5:0]};
  assign ends_in_line = (gen_left < 11'(line_room));
  assign take = ends_in_line ? gen_left[6:0] : line_room;
  assign last_beat = ends_in_line ? 2'((gen_addr[5:0] + gen_left[5:0] - 6'd1) >> 4) : 2'd3;
  assign burst_beats = 3'(burst_len) + 3'd1;

  // Words a burst reserves: those of the packet's output words whose first byte
  // it reads. The first burst starts at the packet's first byte, so its phase is
  // 0, and every later one starts on a line, phase bytes ahead of the next word.
  // The sum over a packet is its output word count.
  assign line_words = 5'((8'd67 - 8'(gen_addr[5:0]) - 8'(gen_phase)) >> 2);
  assign left_words = 5'((8'(gen_left[6:0]) + 8'd3 - 8'(gen_phase)) >> 2);

  // The request is shown straight from the generator once the OUT buffer has
  // room for its words, and for the descriptor if it reads the packet's last
  // word. The room registers lag a reservation by a cycle, so nothing is shown
  // in the cycle after one, and nothing else reserves while a request is shown.
  // While an IN request waits, a word is left for it, so that it finds one at
  // the next packet boundary.
  assign burst_fits = ~room_words[10] & (request_valid ? (room_words[9:0] > 10'(burst_words)) :
                                                         (room_words[9:0] >= 10'(burst_words)));
  assign ar_valid = (gen_state == GEN_ISSUE) & ~channel_failed[gen_channel] & ~pace_ahead & ~reserved_last &
                    ~request_waiting & burst_fits & (desc_room | ~burst_final);
  assign ar_addr = gen_addr[63:4];
  assign ar_len = burst_len;
  assign burst_issue = ar_valid & ar_ready;

  // Pacing. The unpacker takes at most one word a cycle, and the generator runs
  // no more than a line ahead of that. The fabric may return R beats in AR
  // order, and a port's beats then stand in front of the other port's only as
  // long as its own staging takes to drain them.
  assign pace_kept = pace - 6'(pace != '0);
  assign pace_added = pace_kept + 6'(burst_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= '0;
      pace_ahead <= 1'b0;
    end else begin
      pace <= burst_issue ? pace_added : pace_kept;
      pace_ahead <= burst_issue ? (pace_added > 6'd16) : (pace_kept > 6'd16);
    end
  end

  // An abort holds the generator only while no request is shown, so a packet
  // is not taken during an abort but a burst shown before it still issues.
  assign packet_start = packet_select & ~abort;

  // A zero-length packet reads nothing, so it reserves its word and descriptor
  // as it enters the queue. A packet whose transfer has failed is abandoned
  // before its next burst, which is then no longer shown. It reserves one word
  // and a descriptor for the drop that ends it, and no packet is taken until
  // the unpacker has ended it.
  assign room_one = ~room_words[10] & (room_words[9:0] != '0);
  assign empty_push = (gen_state == GEN_PUSH) & (gen_left == '0) & room_one & desc_room & ~reserved_last &
                      ~request_waiting;
  assign packet_push = (gen_state == GEN_PUSH) & ((gen_left != '0) | empty_push);
  assign abandon = ((gen_state == GEN_CALC) | (gen_state == GEN_ISSUE)) & channel_failed[gen_channel] &
                   ~request_waiting & ~reserved_last & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_state <= GEN_IDLE;
    end else begin
      if (abort && !ar_valid) begin
        gen_state <= GEN_IDLE;
      end else begin
        case (gen_state)
          GEN_IDLE: begin
            if (packet_select) begin
              gen_state <= GEN_PUSH;
            end
          end
          GEN_PUSH: begin
            if (gen_left != '0) begin
              gen_state <= GEN_CALC;
            end else if (empty_push) begin
              gen_state <= GEN_IDLE;
            end
          end
          GEN_CALC: begin
            if (abandon) begin
              gen_state <= GEN_IDLE;
            end else if (!channel_failed[gen_channel]) begin
              gen_state <= GEN_ISSUE;
            end
          end
          default: begin
            if (abandon) begin
              gen_state <= GEN_IDLE;
            end else if (burst_issue) begin
              gen_state <= (gen_left == 11'(burst_take) || abort) ? GEN_IDLE : GEN_CALC;
            end
          end
        endcase
      end
    end
  end

  // packet of the generator
  clock_gate u_packet_gate (
    .clk          (clk),
    .enable       (packet_start),
    .test_enable  (scan_en),
    .gated_clk    (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_channel <= '0;
      gen_endpoint <= '0;
    end else begin
      gen_channel <= packet_index;
      gen_endpoint <= packet_endpoint;
    end
  end

  // address and bytes left
  clock_gate u_position_gate (
    .clk          (clk),
    .enable       (packet_start | burst_issue),
    .test_enable  (scan_en),
    .gated_clk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_addr <= '0;
      gen_left <= '0;
      gen_phase <= '0;
    end else if (packet_start) begin
      gen_addr <= packet_addr;
      gen_left <= packet_bytes;
      gen_phase <= '0;
    end else begin
      gen_addr <= {gen_addr[63:6] + 58'd1, 6'd0};
      gen_left <= gen_left - 11'(burst_take);
      // the packet's shift once its first burst is out
      gen_phase <= gen_phase | gen_addr[1:0];
    end
  end

  // next burst
  clock_gate u_burst_gate (
    .clk          (clk),
    .enable       (~abort & (gen_state == GEN_CALC)),
    .test_enable  (scan_en),
    .gated_clk    (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_take <= '0;
      burst_len <= '0;
      burst_words <= '0;
      burst_final <= 1'b0;
    end else begin
      burst_take <= take;
      burst_len <= last_beat - gen_addr[5:4];
      burst_words <= ends_in_line ? left_words : line_words;
      burst_final <= (gen_left <= 11'(line_room));
    end
  end

  // abandoned packet, until the unpacker has ended it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_cut <= 1'b0;
    end else if (abort) begin
      gen_cut <= 1'b0;
    end else if (abandon) begin
      gen_cut <= 1'b1;
    end else if (cut_now && slot_advance) begin
      gen_cut <= 1'b0;
    end
  end

  // Packet queue entry. It counts the words to read and the slots to spend,
  // one more than the output words when the first word only fills the shift
  // register.
  assign packet_outputs = (gen_left == '0) ? 9'd1 : 9'((12'(gen_left) + 12'd3) >> 2);
  assign new_packet.channel = gen_channel;
  assign new_packet.endpoint = gen_endpoint;
  assign new_packet.length = gen_left;
  assign new_packet.shift = (gen_left == '0) ? 2'd0 : gen_addr[1:0];
  assign new_packet.first_word = gen_addr[3:2];
  assign new_packet.words = (gen_left == '0) ? 9'd0 : 9'((12'(gen_addr[1:0]) + 12'(gen_left) + 12'd3) >> 2);
  assign new_packet.slots = packet_outputs + 9'(new_packet.shift != 2'd0);

  small_fifo #(
    .WIDTH  ($bits(packet_t)),
    .DEPTH  (QUEUE_DEPTH)
  ) u_packet_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (abort),
    .push       (packet_push),
    .push_data  (new_packet),
    .pop        (queue_pop),
    .head       (queue_head),
    .not_empty  (queue_not_empty),
    .count      (queue_count)
  );

  // Reservation. The buffer's write count and synchronized read pointer are
  // taken into registers here first, since they come from the far end of the
  // block, then the read pointer's Gray code is decoded and the free words are
  // counted in a stage each. A word written to the buffer therefore shows in
  // free_seen 3 cycles after its handshake, and its reservation is released
  // as late, so the room never counts a word twice. Descriptors are counted in
  // the same way, in a stage less. Every word that reaches the buffer was
  // reserved: a burst's words, the word of a zero-length packet or of the drop
  // that ends an abandoned packet, and the word of an IN request, which is
  // reserved in the cycle after it enters the output register. The reservations
  // of one cycle exclude each other, and none is made in the two cycles after a
  // request enters, so that the room never misses one.
  // The buffer's core side can stay in reset long after the engine, until the
  // link has finished a packet that a core reset cut, and it is reset again by
  // a link reset alone. A buffer in reset shows no room, so no read is issued
  // whose data could not drain.
  assign word_written = out_wr_valid & output_ready;
  assign desc_written = word_written & out_wr_last;
  assign reserve_one = empty_push | abandon | request_reserving;
  assign reserve_words = burst_issue | reserve_one;
  assign reserve_amount = reserve_one ? 5'd1 : burst_words;
  assign reserved_kept = reserved - 10'(word_released[2]);
  assign reserved_added = reserved_kept + 10'(reserve_amount);
  assign desc_reserve = (burst_issue & burst_final) | reserve_one;
  assign desc_reserved_kept = desc_reserved - 3'(desc_released[1]);
  assign desc_read_seen = gray_to_binary_3(desc_read_gray_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_seen <= '0;
      writer_up <= 1'b0;
      count_held <= '0;
      read_gray_seen <= '0;
      read_seen <= '0;
      free_seen <= '0;
      reserved <= '0;
      word_released <= '0;
      room_words <= '0;
      desc_count_seen <= '0;
      desc_read_gray_seen <= '0;
      descs_used <= '0;
      request_reserving <= 1'b0;
      desc_reserved <= '0;
      desc_released <= '0;
      desc_room <= 1'b0;
      reserved_last <= 1'b0;
    end else begin
      count_seen <= buffer_count;
      writer_up <= buffer_open;
      read_gray_seen <= buffer_read_gray;
      count_held <= count_seen;
      for (int i = 0; i < 10; i++) begin
        read_seen[i] <= ^(read_gray_seen >> i);
      end
      free_seen <= (read_seen - count_held) ^ 10'h200;
      room_words <= writer_up ? {1'b0, free_seen} - {1'b0, reserved} : '0;
      desc_count_seen <= buffer_desc_count;
      desc_read_gray_seen <= buffer_desc_read_gray;
      descs_used <= desc_count_seen - desc_read_seen;
      desc_room <= writer_up & (({1'b0, descs_used} + {1'b0, desc_reserved}) < 4'd4);
      if (abort) begin
        reserved <= '0;
        word_released <= '0;
        request_reserving <= 1'b0;
        desc_reserved <= '0;
        desc_released <= '0;
        reserved_last <= 1'b0;
      end else begin
        reserved <= reserve_words ? reserved_added : reserved_kept;
        word_released <= {word_released[1:0], word_written};
        request_reserving <= insert_request;
        desc_reserved <= desc_reserve ? desc_reserved_kept + 3'd1 : desc_reserved_kept;
        desc_released <= {desc_released[0], desc_written};
        reserved_last <= reserve_words | insert_request;
      end
    end
  end

  // staging
  read_staging #(
    .DEPTH  (STAGING_DEPTH)
  ) u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .abort          (abort),
    .request        (burst_issue),
    .request_beats  (burst_beats),
    .room_one       (r_room_one),
    .room_two       (r_room_two),
    .beat_valid     (r_valid),
    .beat_data      (r_data),
    .beat_error     (r_error),
    .word_index     (current_word),
    .pop            (staging_pop),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_error     (head_error),
    .idle           (staging_idle)
  );

  // Output stage. An IN request goes in only between packets, and then the
  // word stream waits one cycle. Only a packet's last word needs a free
  // descriptor, which the reservation guarantees. A request waiting between
  // packets goes ahead of the generator, which reserves nothing meanwhile; the
  // word stream waits a cycle more if the generator reserved in the last one.
  assign output_ready = out_wr_ready & (out_desc_ready | ~out_wr_last);
  assign output_take = ~out_wr_valid | output_ready;
  assign request_waiting = request_valid & ~in_packet & room_one & desc_room;
  assign request_hold = request_waiting & reserved_last;
  assign insert_request = output_take & request_waiting & ~reserved_last;
  assign word_go = output_take & ~insert_request & ~request_hold;
  assign slot_leave = slot_valid & (~slot_emit | word_go);
  assign slot_free = ~slot_valid | slot_leave;

  // Unpacker. Each cycle spends one slot: a word from the staging, or the
  // dummy slot that empties the shift register at the end of a packet. The
  // abandoned packet is the last one queued, and once the staging holds and
  // awaits nothing more, a dummy slot ends it with a drop.
  assign real_word = (current_words != '0);
  assign cut_now = gen_cut & current_valid & ~queue_not_empty & ~head_valid & staging_idle;
  assign word_taken = real_word & ~cut_now;
  assign slot_ready = (current_valid & (~real_word | head_valid)) | cut_now;
  assign slot_advance = slot_free & slot_ready & ~abort;
  assign slot_last = (current_slots == 9'd1);
  assign slot_final = slot_last | cut_now;
  assign staging_pop = slot_advance & word_taken & ((current_word == 2'd3) | (current_words == 9'd1));
  assign queue_pop = queue_not_empty & (~current_valid | (slot_advance & slot_final)) & ~abort;
  assign error_now = slot_advance & word_taken & head_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (abort) begin
      current_valid <= 1'b0;
    end else if (queue_pop) begin
      current_valid <= 1'b1;
    end else if (slot_advance) begin
      current_valid <= ~slot_final;
    end
  end

  // Both queue_pop and slot_advance are low during an abort, and a pop takes
  // precedence over the slot spent in the same cycle.
  clock_gate u_current_gate (
    .clk          (clk),
    .enable       (queue_pop),
    .test_enable  (scan_en),
    .gated_clk    (current_clk)
  );

  clock_gate u_slot_count_gate (
    .clk          (clk),
    .enable       (queue_pop | slot_advance),
    .test_enable  (scan_en),
    .gated_clk    (slot_count_clk)
  );

  clock_gate u_word_count_gate (
    .clk          (clk),
    .enable       (queue_pop | (slot_advance & word_taken)),
    .test_enable  (scan_en),
    .gated_clk    (word_count_clk)
  );

  // current packet
  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_channel <= '0;
      current_endpoint <= '0;
      current_length <= '0;
      current_shift <= '0;
    end else begin
      current_channel <= queue_head.channel;
      current_endpoint <= queue_head.endpoint;
      current_length <= queue_head.length;
      current_shift <= queue_head.shift;
    end
  end

  // Slots left. A packet fails with its first failed word, or at once if its
  // transfer has failed, which the packet ending in the same cycle can show.
  always_ff @(posedge slot_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slots <= '0;
      current_first <= 1'b0;
      current_failed <= 1'b0;
    end else if (queue_pop) begin
      current_slots <= queue_head.slots;
      current_first <= 1'b1;
      current_failed <= channel_failed[queue_head.channel] | (error_now & (queue_head.channel == current_channel));
    end else begin
      current_slots <= current_slots - 9'd1;
      current_first <= 1'b0;
      current_failed <= current_failed | error_now;
    end
  end

  // words left
  always_ff @(posedge word_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
      current_words <= '0;
    end else if (queue_pop) begin
      current_word <= queue_head.first_word;
      current_words <= queue_head.words;
    end else begin
      current_word <= current_word + 2'd1;
      current_words <= current_words - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (abort) begin
      slot_valid <= 1'b0;
    end else if (slot_free) begin
      slot_valid <= slot_advance;
    end
  end

  // slot register and the word before it
  clock_gate u_slot_gate (
    .clk          (clk),
    .enable       (slot_advance),
    .test_enable  (scan_en),
    .gated_clk    (slot_clk)
  );

  clock_gate u_previous_gate (
    .clk          (clk),
    .enable       (slot_leave),
    .test_enable  (scan_en),
    .gated_clk    (previous_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_word <= head_word;
    slot_end <= slot_final;
    slot_drop <= current_failed | error_now | cut_now;
    slot_emit <= ~current_first | (current_shift == 2'd0) | cut_now;
    slot_shift <= current_shift;
    slot_channel <= current_channel;
    slot_endpoint <= current_endpoint;
    slot_length <= current_length;
  end

  always_ff @(posedge previous_clk) begin
    previous_word <= slot_word;
  end

  // A word whose bytes start at offset shift within memory word k is bytes
  // shift..3 of word k followed by bytes 0..shift-1 of word k+1.
  assign word_pair = {slot_word, previous_word};
  assign aligned_word = (slot_shift == 2'd0) ? slot_word : word_pair[{1'b0, slot_shift, 3'b000} +: 32];

  assign slot_output = word_go & slot_valid & slot_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr_valid <= 1'b0;
      out_channel <= '0;
      in_packet <= 1'b0;
    end else if (abort) begin
      out_wr_valid <= 1'b0;
      in_packet <= 1'b0;
    end else if (insert_request) begin
      out_wr_valid <= 1'b1;
    end else if (output_take) begin
      out_wr_valid <= slot_output;
      if (slot_output) begin
        out_channel <= slot_channel;
        in_packet <= ~slot_end;
      end
    end
  end

  // descriptor and data of the output word
  clock_gate u_descriptor_gate (
    .clk          (clk),
    .enable       (~abort & (insert_request | slot_output)),
    .test_enable  (scan_en),
    .gated_clk    (descriptor_clk)
  );

  clock_gate u_data_gate (
    .clk          (clk),
    .enable       (slot_output),
    .test_enable  (scan_en),
    .gated_clk    (data_clk)
  );

  // A failed packet's last word is marked drop, and the buffer then takes the
  // packet back.
  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr_last <= 1'b0;
      out_wr_drop <= 1'b0;
      out_wr_desc <= '0;
      out_request <= 1'b0;
    end else if (insert_request) begin
      out_wr_last <= 1'b1;
      out_wr_drop <= 1'b0;
      out_wr_desc <= {14'd0, request_endpoint, 1'b1, request_length};
      out_request <= 1'b1;
    end else begin
      out_wr_last <= slot_end;
      out_wr_drop <= slot_end & slot_drop;
      out_wr_desc <= {14'd0, slot_endpoint, 1'b0, slot_length};
      out_request <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    out_wr_data <= aligned_word;
  end

  // IN requests, one waiting. It goes in between packets once the buffer has
  // room for its word and descriptor.
  assign request_select = ~request_valid & (|request_wanted);

  round_robin #(
    .N  (WALKERS)
  ) u_request_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request_wanted),
    .taken        (request_select),
    .grant        (request_grant)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (abort) begin
      request_valid <= 1'b0;
    end else if (request_select) begin
      request_valid <= 1'b1;
    end else if (insert_request) begin
      request_valid <= 1'b0;
    end
  end

  clock_gate u_request_gate (
    .clk          (clk),
    .enable       (~abort & request_select),
    .test_enable  (scan_en),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_endpoint <= '0;
      request_length <= '0;
    end else begin
      request_endpoint <= request_chosen_endpoint;
      request_length <= request_chosen_length;
    end
  end

  // Channel events. A dropped packet is reported sent with no bytes, so that
  // its channel closes it without counting it as moved.
  assign packet_done = word_written & out_wr_last & ~out_request & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_issued <= '0;
      packet_sent <= '0;
      packet_error <= '0;
      request_issued <= '0;
    end else begin
      packet_issued <= packet_select ? packet_grant : '0;
      request_issued <= request_select ? request_grant : '0;
      packet_sent <= '0;
      packet_error <= '0;
      if (packet_done) begin
        packet_sent[out_channel] <= 1'b1;
      end
      if (error_now) begin
        packet_error[current_channel] <= 1'b1;
      end
    end
  end

  clock_gate u_sent_gate (
    .clk          (clk),
    .enable       (packet_done),
    .test_enable  (scan_en),
    .gated_clk    (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_sent_length <= '0;
    end else begin
      packet_sent_length <= out_wr_drop ? 11'd0 : out_wr_desc[10:0];
    end
  end

endmodule
