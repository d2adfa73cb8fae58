// Reference model and scoreboard of the engine's testbench
package xhc_model_pkg;

  // failure report
  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // A check that misses is listed and the run goes on, so that one wrong result does not hide the
  // checks behind it. The bench fails the run at its end on any miss.
  string misses[$];

  function automatic void miss(string reason);
    $display("[%0t] BENCH MISS %s", $time, reason);
    misses.push_back(reason);
  endfunction

  // one of two texts; a conditional on two literals would pad the shorter one
  function automatic string choose(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  // xorshift generator, so both simulators see the same stimulus
  class xhc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next64() >> 20;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic byte unsigned pattern_byte(int unsigned seed, int unsigned offset);
    int unsigned hash;
    hash = seed ^ (offset * 32'h9E37_79B1);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hC2B2_AE35;
    hash = hash ^ (hash >> 16);
    return byte'(hash & 32'hFF);
  endfunction

  // one packet on a link stream
  class xhc_packet;
    int endpoint;
    int length;
    byte unsigned data[$];
  endclass

  // what the link answers for one TRB, chosen when software writes it
  class trb_plan;
    int unsigned seed;
    int short_at = -1;
    int short_length;
    int long_length;
    bit data_error;
  endclass

  // one TRB as the reference walk sees it
  class trb_record;
    int id;
    int endpoint;
    longint unsigned addr;
    bit dcs;
    bit skip_before;
    longint unsigned buffer;
    int length;
    bit in_dir;
    int port;
    bit ioc;
    bit isp;
    bit chain;
    bit bad_type;
    bit skipped;
    int unsigned seed;
    int short_at;
    int short_length;
    int long_length;
    bit data_error;
    int packets;
    int moved;
    bit has_event;
    int code;
    int residual;
    bit loose_residual;
    bit event_seen;
    bit closed;
    bit verified;
    bit landed;
    bit dead;

    // OUT TRB whose data read fails: its first packet with failed data, its packets seen on the link,
    // and the number sent by the residual of its event
    int fail_packet = -1;
    int out_seen;
    int out_limit = -1;
  endclass

  class endpoint_state;
    int number;
    bit used;
    bit in_dir;
    int port;
    int interrupter;
    logic [63:0] word2;
    logic [63:0] word3;

    // producer side of the ring
    longint unsigned seg_base[$];
    int seg_slots[$];
    int prod_seg;
    int prod_slot;
    bit pcs;
    bit garbage_after_link;
    int enqueued;

    // reference walk
    longint unsigned walk_ptr;
    bit walk_dcs;
    bit skipping;
    bit stopped;
    int state;
    trb_record recs[$];

    // checking positions
    int event_pos;
    int done_pos;
    int packet_rec;
    int packet_num;
    int request_rec;
    int request_num;
    int stale_length;
    int lossy_upto;
    bit link_error_allowed;
    int events_seen;
    longint first_event_cycle;

    // halt or error waiting for software
    bit awaiting_recovery;
    longint unsigned halt_ptr;
    bit halt_dcs;
    int halt_state;
    longint unsigned resume_ptr;
    bit resume_dcs;
    int link_errors;
    int link_residual;

    // stream rate
    longint unsigned bytes;
  endclass

  class interrupter_state;
    bit active;
    longint unsigned table_base;
    longint unsigned seg_base[$];
    int seg_size[$];
    int enq_seg;
    longint unsigned enq_ptr;
    bit enq_ccs;
    longint unsigned erdp;
    int deq_seg;
    longint unsigned deq_ptr;
    bit deq_ccs;
    int imod;
    bit ie;
    longint ie_cycle;
    longint ip_clear_cycle;
    int written;
    longint last_write_cycle;
    int answered;
    longint last_answer_cycle;
    int consumed;

    // ERR as the error responses and software's writes leave it
    bit err;
    int errors;
    longint error_cycle = -1;

    // last IMAN write, by the edge of its W handshake
    longint iman_w = -1;
    logic [2:0] iman_bits;

    // position of the last event written, so that a failed write gives its slot back
    longint unsigned last_event_ptr;
    int last_event_seg;
    bit last_event_ccs;

    // segment table reads, by the edge of their AR handshake
    int table_reads;
    longint table_read_cycle = -1;
    longint unsigned table_read_addr;

    function void next_position(inout int seg, inout longint unsigned ptr, inout bit ccs);
      if (ptr + 16 == seg_base[seg] + 16 * longint'(seg_size[seg])) begin
        seg = seg + 1;
        if (seg == seg_base.size()) begin
          seg = 0;
          ccs = !ccs;
        end
        ptr = seg_base[seg];
      end else begin
        ptr = ptr + 16;
      end
    endfunction

    function void start();
      active = 1;
      enq_seg = 0;
      enq_ptr = seg_base[0];
      enq_ccs = 1;
      deq_seg = 0;
      deq_ptr = seg_base[0];
      deq_ccs = 1;
      erdp = seg_base[0];
      written = 0;
      answered = 0;
      consumed = 0;
    endfunction

    function int capacity();
      int total = 0;
      foreach (seg_size[k]) total += seg_size[k];
      return total - 1;
    endfunction
  endclass

  // Memory self-test registers as software reads them. The bench states whether a start is taken, and a
  // test that runs to its end gives the result of a healthy engine.
  class mbist_state;
    bit busy;
    bit done;
    bit refused;
    bit aborted;
    bit check;
    bit [12:0] pass;
    logic [31:0] first_fail;

    // a check run has failed at port 0 word 0 once the core side has read word 0
    bit fail_found;

    // PARKED and NOT_EMPTY show the engine's present state, which the bench states when it knows it
    bit parked;
    bit not_empty;
    bit live_known = 1;

    // taken and refused starts, tests run to their end
    int starts;
    int refusals;
    int finished;

    // every field set here, since gate-level runs fill unset variables at random
    function new();
      core_reset();
      starts = 0;
      refusals = 0;
      finished = 0;
    endfunction

    function logic [31:0] status();
      return {3'd0, pass, 9'd0, not_empty, parked, check, aborted, refused, done, busy};
    endfunction

    function logic [4:0] flags();
      return {check, aborted, refused, done, busy};
    endfunction

    // bits that a read must match; PASS only once BUSY has fallen
    function logic [31:0] known();
      return {3'd0, {13{!busy}}, 9'd0, {2{live_known}}, 5'h1F};
    endfunction

    function void live(bit parked_now, bit not_empty_now);
      parked = parked_now;
      not_empty = not_empty_now;
      live_known = 1;
    endfunction

    function void live_unknown();
      live_known = 0;
    endfunction

    function void start(bit check_run, bit taken);
      if (!taken) begin
        refused = 1;
        refusals++;
        return;
      end
      busy = 1;
      done = 0;
      refused = 0;
      aborted = 0;
      check = check_run;
      pass = '0;
      first_fail = '0;
      fail_found = 0;
      starts++;
    endfunction

    function void core_side_read();
      if (busy && check) fail_found = 1;
    endfunction

    function void finish();
      busy = 0;
      done = 1;
      pass = check ? 13'd0 : 13'h1FFF;
      first_fail = check ? 32'h8000_0000 : 32'd0;
      finished++;
    endfunction

    // MBIST_FAIL while BUSY may already show the check run's failure
    function bit fail_matches(logic [31:0] value);
      if (busy && check && !fail_found) return value == 32'd0 || value == 32'h8000_0000;
      if (busy && check) return value == 32'h8000_0000;
      return value == first_fail;
    endfunction

    function void core_reset();
      busy = 0;
      done = 0;
      refused = 0;
      aborted = 0;
      check = 0;
      pass = '0;
      first_fail = '0;
      fail_found = 0;
      parked = 0;
      not_empty = 0;
      live_known = 1;
    endfunction

    // A link reset, or a link side that does not answer, ends a test without its result and keeps a
    // core-side failure already found.
    function void abort();
      if (!busy) return;
      busy = 0;
      aborted = 1;
      pass = '0;
      if (check && fail_found) first_fail = 32'h8000_0000;
    endfunction

    // The packet buffers' core sides are in reset with the link, so NOT_EMPTY reads 1.
    function void link_reset();
      abort();
      live(0, 1);
    endfunction

    // BUSY lasts 10,240 core_clk cycles, then 10,240 link_clk cycles, then 8 to 40 core_clk cycles
    function real busy_min_ns(real core_period, real link_period);
      return 10240.0 * core_period + 10240.0 * link_period + 8.0 * core_period;
    endfunction

    function real busy_max_ns(real core_period, real link_period);
      return 10240.0 * core_period + 10240.0 * link_period + 40.0 * core_period;
    endfunction
  endclass

  class xhc_model;
    xhc_random rng;

    // host memory in 16-byte beats
    logic [127:0] mem[longint unsigned];

    // write bookkeeping per beat
    bit [15:0] written[longint unsigned];
    int pending_b[longint unsigned];
    int event_owner[longint unsigned];
    longint last_b[longint unsigned];
    int beat_owner[longint unsigned];
    int line_owner[longint unsigned];
    bit table_line[longint unsigned];
    int table_owner[longint unsigned];
    bit error_line[longint unsigned];
    int error_beat[longint unsigned];

    trb_record records[$];
    trb_plan plans[longint unsigned];
    endpoint_state eps[64];
    interrupter_state intr[4];
    mbist_state mbist;

    longint unsigned heap[2];
    int heap_turn;
    int events_total;
    bit verbose;

    // A write beat is checked against its first handshake (AW or W), so that an event is seen to be
    // issued after its data's responses. Interrupt timing counts from the later one, as the beat is
    // only then complete.
    longint write_done_cycle;

    function new(longint unsigned seed);
      rng = new(seed);
      foreach (eps[k]) begin
        eps[k] = new;
        eps[k].number = k;
      end
      foreach (intr[k]) intr[k] = new;
      mbist = new;
      heap[0] = 64'h0000_0001_2000_0000;
      heap[1] = 64'hA5C3_0F00_4000_0000;
    endfunction

    // memory access
    function logic [127:0] get_beat(longint unsigned beat);
      if (mem.exists(beat)) return mem[beat];
      return '0;
    endfunction

    function byte unsigned read_byte(longint unsigned addr);
      logic [127:0] beat = get_beat(addr >> 4);
      return byte'(beat >> (8 * (addr & 15)));
    endfunction

    function void write_byte(longint unsigned addr, byte unsigned value);
      logic [127:0] beat = get_beat(addr >> 4);
      int lane = int'(addr & 15);
      beat[8 * lane +: 8] = value;
      mem[addr >> 4] = beat;
    endfunction

    function void write_beat_raw(longint unsigned beat, bit [15:0] strobe, logic [127:0] data);
      logic [127:0] value = get_beat(beat);
      for (int lane = 0; lane < 16; lane++) begin
        if (strobe[lane]) value[8 * lane +: 8] = data[8 * lane +: 8];
      end
      mem[beat] = value;
    endfunction

    function void zero(longint unsigned addr, int bytes);
      for (longint unsigned beat = addr >> 4; beat < (addr + bytes + 15) >> 4; beat++) mem[beat] = '0;
    endfunction

    function longint unsigned alloc(int bytes, int align = 64);
      longint unsigned base;
      heap_turn = 1 - heap_turn;
      base = (heap[heap_turn] + align - 1) & ~(longint'(align) - 1);
      heap[heap_turn] = base + ((bytes + 127) & ~63) + 64 * rng.range(0, 3);
      return base;
    endfunction

    function void mark_error(longint unsigned addr, int bytes);
      for (longint unsigned line = addr >> 6; line <= (addr + bytes - 1) >> 6; line++) error_line[line] = 1;
    endfunction

    function bit is_error(longint unsigned addr);
      return error_line.exists(addr >> 6) || error_beat.exists(addr >> 4);
    endfunction

    // one beat whose write fails, for an event slot that shares its line with good ones
    function void fail_beat(longint unsigned addr, bit once = 0);
      error_beat[addr >> 4] = once ? 2 : 1;
    endfunction

    // Error of a write beat. A beat failed once turns good at its first write, so that the next event
    // can take the lost one's slot straight after the error response.
    function bit write_error(longint unsigned addr);
      bit error = is_error(addr);
      if (error_beat.exists(addr >> 4) && error_beat[addr >> 4] == 2) error_beat.delete(addr >> 4);
      return error;
    endfunction

    function void heal_beat(longint unsigned addr);
      error_beat.delete(addr >> 4);
    endfunction

    // event ring set-up by software
    function void interrupter_setup(int index, int sizes[$]);
      interrupter_state it = intr[index];
      it.active = 0;
      it.seg_base.delete();
      it.seg_size.delete();
      it.table_base = alloc(16 * sizes.size(), 64);
      zero(it.table_base, 16 * sizes.size());
      foreach (sizes[k]) begin
        longint unsigned base = alloc(16 * sizes[k], 64);
        logic [127:0] entry = '0;
        zero(base, 16 * sizes[k]);
        it.seg_base.push_back(base);
        it.seg_size.push_back(sizes[k]);
        entry[63:0] = base;
        entry[79:64] = 16'(sizes[k]);
        mem[(it.table_base >> 4) + k] = entry;
        table_line[(it.table_base + 16 * k) >> 6] = 1;
        table_owner[(it.table_base + 16 * k) >> 6] = index;
      end
    endfunction

    // a one-entry segment table whose read fails; the ring then holds its events
    function longint unsigned failing_table(int index);
      longint unsigned base = alloc(64, 64);
      zero(base, 64);
      mark_error(base, 64);
      table_line[base >> 6] = 1;
      table_owner[base >> 6] = index;
      intr[index].active = 0;
      return base;
    endfunction

    // an error response on a ring access of interrupter index, taken at the given core_clk edge
    function void ring_error(int index, longint cycle);
      intr[index].err = 1;
      intr[index].errors++;
      intr[index].error_cycle = cycle;
      if (verbose) $display("[%0t] interrupter %0d: ring access failed at edge %0d", $time, index, cycle);
    endfunction

    // one R beat of a segment table read
    function void table_response(longint unsigned beat, bit error, longint cycle);
      if (!error) return;
      if (!table_owner.exists(beat >> 2)) fail($sformatf("failed segment table read at %h of no interrupter", beat << 4));
      ring_error(table_owner[beat >> 2], cycle);
    endfunction

    // transfer ring set-up by software; the first segment may start anywhere in a line
    function void endpoint_setup(int ep, bit in_dir, int port, int interrupter,
                                 longint unsigned bases[$], int slots[$], bit garbage);
      endpoint_state e = eps[ep];
      e.used = 1;
      e.in_dir = in_dir;
      e.port = port;
      e.interrupter = interrupter;
      e.word2 = {rng.next64()};
      e.word3 = {rng.next64()};
      e.seg_base = bases;
      e.seg_slots = slots;
      e.prod_seg = 0;
      e.prod_slot = 0;
      e.pcs = 1;
      e.garbage_after_link = garbage;
      e.enqueued = 0;
      e.walk_ptr = bases[0];
      e.walk_dcs = 1;
      e.skipping = 0;
      e.stopped = 0;
      e.state = 1;
      e.recs.delete();
      e.event_pos = 0;
      e.done_pos = 0;
      e.packet_rec = 0;
      e.packet_num = 0;
      e.request_rec = 0;
      e.request_num = 0;
      e.stale_length = 0;
      e.lossy_upto = 0;
      e.link_error_allowed = 0;
      e.events_seen = 0;
      e.first_event_cycle = -1;
      e.awaiting_recovery = 0;
      e.link_errors = 0;
      e.bytes = 0;
      foreach (bases[k]) zero(bases[k] & ~64'h3F, 16 * slots[k] + 64);
    endfunction

    function longint unsigned ring_segment(int slots, int entry);
      longint unsigned line = alloc(16 * (slots + entry) + 64, 64);
      return line + 16 * entry;
    endfunction

    function logic [63:0] context_word0(int ep);
      return {eps[ep].walk_ptr[63:4], 3'b000, eps[ep].walk_dcs};
    endfunction

    function logic [63:0] context_word1(int ep);
      endpoint_state e = eps[ep];
      return {58'd0, 2'(e.interrupter), e.port[0], e.in_dir, 2'(e.state)};
    endfunction

    function logic [127:0] make_trb(longint unsigned pointer, int length, bit cycle, int kind,
                                    bit ioc, bit isp, bit chain, bit toggle);
      logic [127:0] trb = '0;
      trb[63:0] = pointer;
      trb[80:64] = 17'(length);
      trb[96] = cycle;
      trb[97] = toggle;
      trb[98] = isp;
      trb[100] = chain;
      trb[101] = ioc;
      trb[111:106] = 6'(kind);
      return trb;
    endfunction

    // software writes one TRB at its producer position, then the link TRB when it reaches it
    function longint unsigned enqueue(int ep, longint unsigned buffer, int length, bit ioc, bit isp,
                                      bit chain, int kind = 1, trb_plan plan = null);
      endpoint_state e = eps[ep];
      longint unsigned addr = e.seg_base[e.prod_seg] + 16 * e.prod_slot;
      if (plan == null) begin
        plan = new;
        plan.seed = rng.next64();
      end
      plans[addr] = plan;
      mem[addr >> 4] = make_trb(buffer, length, e.pcs, kind, ioc, isp, chain, 0);
      e.enqueued++;
      e.prod_slot++;
      if (e.prod_slot == e.seg_slots[e.prod_seg] - 1) begin
        int next_seg = (e.prod_seg + 1) % e.seg_base.size();
        bit toggle = (next_seg == 0);
        longint unsigned link = e.seg_base[e.prod_seg] + 16 * e.prod_slot;
        mem[link >> 4] = make_trb(e.seg_base[next_seg], 0, e.pcs, 6, 0, 0, 0, toggle);
        // valid-looking TRBs after the link in its line must never run
        if (e.garbage_after_link) begin
          for (longint unsigned g = link + 16; (g & 63) != 0; g += 16) begin
            mem[g >> 4] = make_trb(64'hDEAD_0000_0000_0000 | g, 700, e.pcs, 1, 1, 1, 0, 0);
          end
        end
        if (toggle) e.pcs = !e.pcs;
        e.prod_seg = next_seg;
        e.prod_slot = 0;
      end
      walk(ep);
      return addr;
    endfunction

    function int room(int ep);
      int slots = 0;
      foreach (eps[ep].seg_slots[k]) slots += eps[ep].seg_slots[k] - 1;
      return slots;
    endfunction

    // TRBs the engine has certainly finished with: all up to the last one that had its event
    function int consumed(int ep);
      endpoint_state e = eps[ep];
      for (int j = e.recs.size() - 1; j >= 0; j--) begin
        if (e.recs[j].event_seen) return j + 1;
      end
      return 0;
    endfunction

    // reference ring walk over every TRB handed to the engine
    function void walk(int ep);
      endpoint_state e = eps[ep];
      int guard = 0;
      if (!e.used || e.stopped) return;
      forever begin
        logic [127:0] trb = get_beat(e.walk_ptr >> 4);
        int kind = int'(trb[111:106]);
        trb_record r;
        trb_plan plan;
        if (trb[96] != e.walk_dcs) break;
        guard++;
        if (guard > 100000) fail($sformatf("endpoint %0d: reference walk does not end", ep));
        if (kind == 6 && !is_error(e.walk_ptr)) begin
          if (trb[97]) e.walk_dcs = !e.walk_dcs;
          e.walk_ptr = {trb[63:4], 4'b0000};
          continue;
        end
        r = new;
        r.id = records.size();
        records.push_back(r);
        r.endpoint = ep;
        r.addr = e.walk_ptr;
        r.dcs = e.walk_dcs;
        r.skip_before = e.skipping;
        r.buffer = trb[63:0];
        r.length = int'(trb[80:64]);
        r.in_dir = e.in_dir;
        r.port = e.port;
        r.isp = trb[98];
        r.chain = trb[100];
        r.ioc = trb[101];
        r.short_at = -1;
        plan = plans.exists(r.addr) ? plans[r.addr] : null;
        if (plan != null) begin
          r.seed = plan.seed;
          r.short_at = plan.short_at;
          r.short_length = plan.short_length;
          r.long_length = plan.long_length;
          r.data_error = plan.data_error;
        end
        e.recs.push_back(r);
        if (verbose)
          $display("[%0t] walk ep %0d %s port %0d: TRB %h type %0d buffer %h length %0d ioc %0d isp %0d ch %0d short %0d/%0d long %0d%s",
                   $time, ep, e.in_dir ? "IN" : "OUT", e.port, r.addr, kind, r.buffer, r.length, r.ioc, r.isp, r.chain,
                   r.short_at, r.short_length, r.long_length, e.skipping ? " skipped" : "");
        // a TRB whose fetch fails is a TRB error, whatever it holds
        if (kind != 1 || is_error(r.addr)) begin
          r.bad_type = 1;
          r.has_event = 1;
          r.code = 5;
          r.residual = 0;
          e.stopped = 1;
          e.state = 3;
          break;
        end
        e.walk_ptr += 16;
        if (e.skipping) begin
          r.skipped = 1;
          if (!r.chain) e.skipping = 0;
          continue;
        end
        if (r.in_dir) r.packets = (r.length + 1023) / 1024;
        else r.packets = (r.length == 0) ? 1 : (r.length + 1023) / 1024;
        r.moved = r.length;
        r.has_event = r.ioc;
        r.code = 1;
        if (r.in_dir && r.short_at >= 0 && r.short_at < r.packets) begin
          r.moved = 1024 * r.short_at + r.short_length;
          r.code = 13;
          r.residual = r.length - r.moved;
          r.has_event = r.ioc || r.isp;
          if (r.chain) e.skipping = 1;
        end else begin
          r.short_at = -1;
        end
        if (r.data_error && !r.in_dir) r.fail_packet = first_failed_packet(r);
        if (r.data_error) begin
          r.has_event = 1;
          r.code = 4;
          r.loose_residual = r.in_dir;
          e.walk_ptr -= 16;
          e.stopped = 1;
          e.state = 2;
        end
        for (longint unsigned a = r.buffer; a < r.buffer + r.length; a += 16) begin
          if (r.in_dir) beat_owner[a >> 4] = r.id;
          else line_owner[a >> 6] = r.id;
        end
        if (r.length > 0) begin
          if (r.in_dir) beat_owner[(r.buffer + r.length - 1) >> 4] = r.id;
          else line_owner[(r.buffer + r.length - 1) >> 6] = r.id;
        end
        if (r.data_error) break;
      end
    endfunction

    // packet of an OUT TRB that holds the first byte of a failed read beat
    function int first_failed_packet(trb_record r);
      for (int k = 0; k < r.length; k++) begin
        if (is_error(r.buffer + k)) return k / 1024;
      end
      return r.packets;
    endfunction

    // bytes in the first count packets of an OUT TRB
    function int packet_bytes(trb_record r, int count);
      return (1024 * count < r.length) ? 1024 * count : r.length;
    endfunction

    // An OUT TRB has no more packets to send once its packets are all seen, or, for one whose data
    // read failed, once the packets that its event reports as sent are seen.
    function bit out_finished(endpoint_state e, int rec);
      trb_record r = e.recs[rec];
      int seen = (rec == e.packet_rec) ? e.packet_num : 0;
      if (r.bad_type || r.skipped) return 1;
      return r.data_error && !r.in_dir && r.out_limit >= 0 && seen >= r.out_limit;
    endfunction

    function void skip_finished(endpoint_state e);
      while (e.packet_rec < e.recs.size() && out_finished(e, e.packet_rec)) begin
        e.packet_rec++;
        e.packet_num = 0;
      end
    endfunction

    // Transaction error of an OUT TRB whose data read failed. The residual counts the packets that
    // were sent, which must all come before the first packet with failed data. How many of those
    // went before the error depends on timing, so any count from those already seen on the link up
    // to that packet is taken, and the link must then show exactly that many.
    function void out_error_residual(endpoint_state e, trb_record r, int residual);
      int sent = -1;
      for (int count = r.out_seen; count <= r.packets; count++) begin
        if (r.length - packet_bytes(r, count) == residual) sent = count;
      end
      if (sent < 0)
        fail($sformatf("endpoint %0d: transaction error for TRB %h with residual %0d, which is no count of whole packets from the %0d sent (length %0d)",
                       e.number, r.addr, residual, r.out_seen, r.length));
      if (sent > r.fail_packet)
        miss($sformatf("endpoint %0d: transaction error for TRB %h with residual %0d, so %0d packets sent, but packet %0d holds data of the failed read; residual %0d to %0d expected",
                       e.number, r.addr, residual, sent, r.fail_packet, r.length - packet_bytes(r, r.fail_packet),
                       r.length - packet_bytes(r, r.out_seen)));
      r.out_limit = sent;
      skip_finished(e);
    endfunction

    // software moves the dequeue pointer after a halt or error and sets the endpoint running
    function void resume(int ep, longint unsigned pointer, bit dcs);
      endpoint_state e = eps[ep];
      e.walk_ptr = pointer;
      e.walk_dcs = dcs;
      e.stopped = 0;
      e.skipping = 0;
      e.state = 1;
      e.awaiting_recovery = 0;
      e.stale_length = 0;
      if (e.recs.size() > 0 && e.recs[e.recs.size() - 1].data_error) begin
        e.request_rec = e.recs.size();
        e.request_num = 0;
      end
      walk(ep);
    endfunction

    // AXI reads from the engine
    function void check_read(int id, longint unsigned addr, int len, longint cycle);
      if (verbose) $display("[%0t] AR id %0d addr %h len %0d", $time, id, addr, len);
      case (id)
        0: begin
          if ((addr & 63) != 0 || len != 3) fail($sformatf("TRB fetch not a whole line: addr %h len %0d", addr, len));
        end
        1: begin
          if ((addr & 15) != 0 || len != 0) fail($sformatf("segment table read not one aligned beat: addr %h", addr));
          if (!table_line.exists(addr >> 6)) fail($sformatf("segment table read outside every table: addr %h", addr));
          if (table_owner.exists(addr >> 6)) begin
            interrupter_state it = intr[table_owner[addr >> 6]];
            it.table_reads++;
            it.table_read_cycle = cycle;
            it.table_read_addr = addr;
          end
        end
        2, 3: begin
          longint unsigned line = addr >> 6;
          trb_record r;
          if (!line_owner.exists(line)) fail($sformatf("data read outside every OUT buffer: id %0d addr %h", id, addr));
          r = records[line_owner[line]];
          if (r.dead) fail($sformatf("data read of a buffer from before a reset: addr %h", addr));
          if (r.in_dir || r.port != id - 2)
            fail($sformatf("data read id %0d at %h from the buffer of endpoint %0d (%s, port %0d, TRB %h)",
                           id, addr, r.endpoint, r.in_dir ? "IN" : "OUT", r.port, r.addr));
        end
        default: fail($sformatf("AXI read with id %0d", id));
      endcase
    endfunction

    // one accepted write beat; strobes already checked against the burst
    function void write_data(int id, longint unsigned beat, bit [15:0] strobe, logic [127:0] data, longint cycle);
      if (id == 1) begin
        on_event(beat << 4, data, cycle);
      end else if (id == 4 || id == 5) begin
        if (verbose) $display("[%0t] W id %0d beat %h strobes %h", $time, id, beat << 4, strobe);
        for (int lane = 0; lane < 16; lane++) begin
          if (strobe[lane]) begin
            longint unsigned addr = (beat << 4) + lane;
            trb_record r;
            longint unsigned offset;
            byte unsigned expect_byte;
            if (!beat_owner.exists(beat)) fail($sformatf("data write outside every IN buffer: addr %h", addr));
            r = records[beat_owner[beat]];
            if (r.dead) fail($sformatf("data write into a buffer from before a reset: addr %h", addr));
            if (!r.in_dir || r.port != id - 4)
              fail($sformatf("data write id %0d at %h into the buffer of endpoint %0d (%s, port %0d, TRB %h)",
                             id, addr, r.endpoint, r.in_dir ? "IN" : "OUT", r.port, r.addr));
            if (addr < r.buffer || addr >= r.buffer + r.moved)
              fail($sformatf("endpoint %0d: write at %h outside the %0d bytes moved for TRB %h", r.endpoint, addr, r.moved, r.addr));
            if (r.closed) fail($sformatf("endpoint %0d: data write at %h after the event of TRB %h", r.endpoint, addr, r.addr));
            offset = addr - r.buffer;
            expect_byte = pattern_byte(r.seed, int'(offset));
            if (data[8 * lane +: 8] !== expect_byte)
              fail($sformatf("endpoint %0d: IN data at %h is %h, expected %h (TRB %h offset %0d)",
                             r.endpoint, addr, data[8 * lane +: 8], expect_byte, r.addr, offset));
          end
        end
        written[beat] = (written.exists(beat) ? written[beat] : 16'h0) | strobe;
      end else begin
        fail($sformatf("AXI write with id %0d", id));
      end
      pending_b[beat] = (pending_b.exists(beat) ? pending_b[beat] : 0) + 1;
    endfunction

    function void write_response(longint unsigned beat, longint cycle, bit error = 0);
      if (pending_b.exists(beat)) pending_b[beat] = pending_b[beat] - 1;
      last_b[beat] = cycle;

      // the write response of an event gives its interrupter the pending event; a failed one loses
      // the event, sets ERR and gives the slot back
      if (event_owner.exists(beat)) begin
        if (error) event_lost(event_owner[beat], beat << 4, cycle);
        else begin
          intr[event_owner[beat]].answered++;
          intr[event_owner[beat]].last_answer_cycle = cycle;
        end
        event_owner.delete(beat);
      end
    endfunction

    // A lost event gives its slot to the next one. With one event write in flight, the lost one is
    // always the last written.
    function void event_lost(int index, longint unsigned addr, longint cycle);
      interrupter_state it = intr[index];
      if (addr != it.last_event_ptr)
        fail($sformatf("interrupter %0d: event write at %h failed after a later event was written", index, addr));
      it.enq_ptr = it.last_event_ptr;
      it.enq_seg = it.last_event_seg;
      it.enq_ccs = it.last_event_ccs;
      it.written--;
      ring_error(index, cycle);
    endfunction

    // every byte moved for an IN TRB is in memory and acknowledged before the given cycle
    function void check_in_done(trb_record r, longint cycle, string when);
      if (r.verified || r.dead || r.skipped || r.bad_type || r.data_error || !r.in_dir) return;
      for (longint unsigned addr = r.buffer; addr < r.buffer + r.moved; addr++) begin
        longint unsigned beat = addr >> 4;
        if (!written.exists(beat) || !written[beat][addr & 15])
          fail($sformatf("endpoint %0d: byte %h of TRB %h not written %s", r.endpoint, addr, r.addr, when));
        if (pending_b.exists(beat) && pending_b[beat] != 0)
          fail($sformatf("endpoint %0d: TRB %h completed %s while its write at %h awaits its response",
                         r.endpoint, r.addr, when, addr));
        if (last_b.exists(beat) && last_b[beat] >= cycle)
          fail($sformatf("endpoint %0d: TRB %h completed %s in cycle %0d, write response at %h came in cycle %0d",
                         r.endpoint, r.addr, when, cycle, addr, last_b[beat]));
      end
      r.verified = 1;
    endfunction

    // transfer event written by the engine
    function void on_event(longint unsigned addr, logic [127:0] data, longint cycle);
      longint unsigned pointer = data[63:0];
      int residual = int'(data[87:64]);
      int code = int'(data[95:88]);
      int ep = int'(data[117:112]);
      endpoint_state e;
      interrupter_state it;
      int next_seg;
      longint unsigned next_ptr;
      bit next_ccs;
      int k;
      trb_record r;
      if (data[111:106] != 6'd32 || (data[127:96] & ~32'h003F_FC01) != 0)
        fail($sformatf("malformed event TRB %h at %h", data, addr));
      e = eps[ep];
      if (!e.used) fail($sformatf("event for endpoint %0d that has no ring: %h", ep, data));
      it = intr[e.interrupter];
      if (!it.active) fail($sformatf("event for interrupter %0d whose ring is not running", e.interrupter));
      foreach (event_owner[beat])
        fail($sformatf("event written at %h while the write at %h waits for its response", addr, beat << 4));
      if (addr != it.enq_ptr)
        fail($sformatf("interrupter %0d: event written at %h, expected %h", e.interrupter, addr, it.enq_ptr));
      if (data[96] != it.enq_ccs)
        fail($sformatf("interrupter %0d: event cycle bit %0d, expected %0d", e.interrupter, data[96], it.enq_ccs));
      next_seg = it.enq_seg;
      next_ptr = it.enq_ptr;
      next_ccs = it.enq_ccs;
      it.next_position(next_seg, next_ptr, next_ccs);
      if (next_ptr == it.erdp)
        fail($sformatf("interrupter %0d: event written at %h into a full ring (ERDP %h)", e.interrupter, addr, it.erdp));
      it.last_event_ptr = it.enq_ptr;
      it.last_event_seg = it.enq_seg;
      it.last_event_ccs = it.enq_ccs;
      it.enq_seg = next_seg;
      it.enq_ptr = next_ptr;
      it.enq_ccs = next_ccs;
      it.written++;
      it.last_write_cycle = write_done_cycle;
      event_owner[addr >> 4] = e.interrupter;
      events_total++;
      e.events_seen++;
      if (e.first_event_cycle < 0) e.first_event_cycle = cycle;
      if (verbose) $display("[%0t] event ep %0d trb %h code %0d residual %0d", $time, ep, pointer, code, residual);

      // transaction error from a link reset, on whichever TRB was in progress
      if (code == 4 && e.link_error_allowed) begin
        link_error(e, pointer, residual, cycle);
        return;
      end

      k = e.event_pos;
      while (k < e.recs.size() && !e.recs[k].has_event) k++;
      if (k >= e.recs.size())
        fail($sformatf("endpoint %0d: unexpected event for TRB %h code %0d", ep, pointer, code));
      r = e.recs[k];
      if (pointer != r.addr || code != r.code)
        fail($sformatf("endpoint %0d: event for TRB %h code %0d, expected TRB %h code %0d",
                       ep, pointer, code, r.addr, r.code));
      if (r.data_error && !r.in_dir)
        out_error_residual(e, r, residual);
      else if (r.loose_residual ? (residual > r.length) : (residual != r.residual))
        fail($sformatf("endpoint %0d: event for TRB %h residual %0d, expected %0d", ep, pointer, residual, r.residual));
      r.event_seen = 1;
      for (int j = 0; j <= k; j++) begin
        e.recs[j].closed = 1;
        check_in_done(e.recs[j], cycle, "before its event");
      end
      e.event_pos = k + 1;
      e.done_pos = k + 1;
      if (r.code == 4 || r.code == 5) begin
        e.awaiting_recovery = 1;
        e.halt_ptr = r.addr;
        e.halt_dcs = r.dcs;
        e.halt_state = (r.code == 5) ? 3 : 2;
        e.resume_ptr = r.addr + 16;
        e.resume_dcs = r.dcs;
      end
    endfunction

    function void link_error(endpoint_state e, longint unsigned pointer, int residual, longint cycle);
      int k = -1;
      trb_record r;
      for (int j = e.done_pos; j < e.recs.size(); j++) begin
        if (e.recs[j].addr == pointer && !e.recs[j].skipped) begin
          k = j;
          break;
        end
      end
      if (k < 0) fail($sformatf("endpoint %0d: transaction error for TRB %h that was not in progress", e.number, pointer));
      for (int j = e.event_pos; j < k; j++) begin
        if (e.recs[j].has_event && !e.recs[j].event_seen)
          fail($sformatf("endpoint %0d: event of TRB %h missing before the transaction error", e.number, e.recs[j].addr));
      end
      r = e.recs[k];
      if (residual > r.length) fail($sformatf("endpoint %0d: residual %0d above length %0d", e.number, residual, r.length));
      if (verbose) $display("[%0t] endpoint %0d halted by the link reset at TRB %h", $time, e.number, pointer);
      for (int j = 0; j < k; j++) begin
        e.recs[j].closed = 1;
        check_in_done(e.recs[j], cycle, "before the transaction error");
      end

      // the engine leaves the TRB to run again once software restarts the endpoint
      for (int j = k; j < e.recs.size(); j++) begin
        e.recs[j].dead = 1;
        for (longint unsigned a = e.recs[j].buffer; a < e.recs[j].buffer + e.recs[j].length; a += 16) begin
          if (written.exists(a >> 4)) written[a >> 4] = 16'h0;
        end
      end
      while (e.recs.size() > k) void'(e.recs.pop_back());
      e.walk_ptr = r.addr;
      e.walk_dcs = r.dcs;
      e.skipping = r.skip_before;
      e.stopped = 1;
      e.state = 2;
      e.link_error_allowed = 0;
      e.link_errors++;
      e.link_residual = residual;
      e.awaiting_recovery = 1;
      e.halt_ptr = r.addr;
      e.halt_dcs = r.dcs;
      e.halt_state = 2;
      e.resume_ptr = r.addr;
      e.resume_dcs = r.dcs;
      if (e.lossy_upto > k) e.lossy_upto = k;
      e.event_pos = k;
      e.done_pos = k;
      e.packet_rec = k;
      e.packet_num = 0;
      e.request_rec = k;
      e.request_num = 0;
      e.stale_length = 0;
    endfunction

    // OUT data packet seen by the link
    function void out_packet(int port, int ep, int length, byte unsigned data[$]);
      endpoint_state e = eps[ep];
      if (!e.used || e.in_dir || e.port != port)
        fail($sformatf("port %0d: OUT packet for endpoint %0d that is not an OUT endpoint of this port", port, ep));
      if (verbose) $display("[%0t] port %0d OUT packet ep %0d length %0d", $time, port, ep, length);
      forever begin
        trb_record r;
        int expect_length;
        int bad_byte = -1;
        bit failed;
        skip_finished(e);
        if (e.packet_rec >= e.recs.size())
          fail($sformatf("port %0d endpoint %0d: unexpected OUT packet of %0d bytes", port, ep, length));
        r = e.recs[e.packet_rec];
        expect_length = r.length - 1024 * e.packet_num;
        if (expect_length > 1024) expect_length = 1024;

        // No packet of a failed read may reach the link, nor any after it in its TRB. The fabric
        // answers a failed beat with its data inverted, so such a packet also differs from memory.
        failed = r.data_error && !r.in_dir && e.packet_num >= r.fail_packet;
        if (length == expect_length && failed)
          miss($sformatf("port %0d endpoint %0d: OUT packet %0d of TRB %h sent, but its data read failed in packet %0d",
                         port, ep, e.packet_num, r.addr, r.fail_packet));
        else if (length == expect_length) begin
          for (int k = 0; k < length; k++) begin
            if (data[k] != read_byte(r.buffer + 1024 * e.packet_num + k)) begin
              bad_byte = k;
              break;
            end
          end
        end
        if (length == expect_length && bad_byte < 0) begin
          r.out_seen++;
          e.packet_num++;
          if (e.packet_num >= r.packets) begin
            e.packet_rec++;
            e.packet_num = 0;
          end
          skip_finished(e);
          return;
        end
        if (e.packet_rec < e.lossy_upto) begin
          e.packet_num++;
          if (e.packet_num >= r.packets) begin
            e.packet_rec++;
            e.packet_num = 0;
          end
          continue;
        end
        if (length != expect_length)
          fail($sformatf("port %0d endpoint %0d: OUT packet of %0d bytes, expected %0d (TRB %h packet %0d)",
                         port, ep, length, expect_length, r.addr, e.packet_num));
        fail($sformatf("port %0d endpoint %0d: OUT byte %0d is %h, expected %h (TRB %h packet %0d)", port, ep, bad_byte,
                       data[bad_byte], read_byte(r.buffer + 1024 * e.packet_num + bad_byte), r.addr, e.packet_num));
      end
    endfunction

    // byte offset inside its packet of an OUT data read beat, or -1
    function int out_packet_offset(longint unsigned addr);
      trb_record r;
      if (!line_owner.exists(addr >> 6)) return -1;
      r = records[line_owner[addr >> 6]];
      if (r.in_dir || addr < r.buffer) return -1;
      return int'((addr - r.buffer) % 1024);
    endfunction

    // the next OUT data packet of an endpoint, without taking it
    function xhc_packet expect_out_packet(int port, int ep);
      endpoint_state e = eps[ep];
      int rec = e.packet_rec;
      trb_record r;
      xhc_packet p;
      if (!e.used || e.in_dir || e.port != port) return null;
      while (rec < e.recs.size() && out_finished(e, rec)) rec++;
      if (rec >= e.recs.size()) return null;
      r = e.recs[rec];
      p = new;
      p.endpoint = ep;
      p.length = r.length - 1024 * ((rec == e.packet_rec) ? e.packet_num : 0);
      if (p.length > 1024) p.length = 1024;
      for (int k = 0; k < p.length; k++)
        p.data.push_back(read_byte(r.buffer + 1024 * ((rec == e.packet_rec) ? e.packet_num : 0) + k));
      return p;
    endfunction

    function int next_request_length(endpoint_state e);
      int rec = e.request_rec;
      while (rec < e.recs.size() && (e.recs[rec].packets == 0 || e.recs[rec].skipped || e.recs[rec].bad_type)) rec++;
      if (rec >= e.recs.size()) return -1;
      if (rec == e.request_rec) return (e.recs[rec].length - 1024 * e.request_num > 1024) ? 1024 :
                                         e.recs[rec].length - 1024 * e.request_num;
      return (e.recs[rec].length > 1024) ? 1024 : e.recs[rec].length;
    endfunction

    // IN request seen by the link; returns the packet that the link answers with
    function xhc_packet in_request(int port, int ep, int length);
      endpoint_state e = eps[ep];
      xhc_packet p = new;
      trb_record r;
      int expect_length;
      int answer;
      if (!e.used || !e.in_dir || e.port != port)
        fail($sformatf("port %0d: IN request for endpoint %0d that is not an IN endpoint of this port", port, ep));
      if (verbose) $display("[%0t] port %0d IN request ep %0d length %0d", $time, port, ep, length);
      p.endpoint = ep;

      // second request sent before a short answer arrived; its answer must be dropped
      if (e.stale_length != 0) begin
        if (length == e.stale_length) begin
          if (next_request_length(e) == length) fail("bench: stale request cannot be told from the next one");
          e.stale_length = 0;
          p.length = length;
          for (int k = 0; k < length; k++) p.data.push_back(8'hE7 ^ byte'(k));
          return p;
        end
        e.stale_length = 0;
      end

      while (e.request_rec < e.recs.size() &&
             (e.recs[e.request_rec].packets == 0 || e.recs[e.request_rec].skipped || e.recs[e.request_rec].bad_type)) begin
        e.request_rec++;
        e.request_num = 0;
      end
      if (e.request_rec >= e.recs.size())
        fail($sformatf("port %0d endpoint %0d: unexpected IN request of %0d bytes", port, ep, length));
      r = e.recs[e.request_rec];
      expect_length = r.length - 1024 * e.request_num;
      if (expect_length > 1024) expect_length = 1024;
      if (length != expect_length)
        fail($sformatf("port %0d endpoint %0d: IN request of %0d bytes, expected %0d (TRB %h request %0d)",
                       port, ep, length, expect_length, r.addr, e.request_num));
      answer = length;
      if (e.request_num == r.short_at) answer = r.short_length;
      else if (e.request_num == r.packets - 1 && r.long_length > 0) answer = r.long_length;
      p.length = answer;
      for (int k = 0; k < answer; k++) p.data.push_back(pattern_byte(r.seed, 1024 * e.request_num + k));
      if (e.request_num == r.short_at) begin
        if (e.request_num + 1 < r.packets) begin
          e.stale_length = r.length - 1024 * (e.request_num + 1);
          if (e.stale_length > 1024) e.stale_length = 1024;
        end
        e.request_rec++;
        e.request_num = 0;
      end else begin
        e.request_num++;
        if (e.request_num >= r.packets) begin
          e.request_rec++;
          e.request_num = 0;
        end
      end
      return p;
    endfunction

    // a packet that no request asked for; the engine must drop it
    function xhc_packet stray_packet(int ep, int length);
      xhc_packet p = new;
      p.endpoint = ep;
      p.length = length;
      for (int k = 0; k < length; k++) p.data.push_back(8'h5A ^ byte'(3 * k));
      return p;
    endfunction

    // AXI4-Lite response: OKAY, or SLVERR with read data 0 for an access that a core reset cut
    int lite_errors;

    function void lite_response(bit read, bit cut, logic [1:0] resp, logic [31:0] data);
      string access = choose(read, "read", "write");
      if (resp != 2'b00 && !(resp == 2'b10 && cut))
        fail($sformatf("AXI4-Lite response %0d to a %s %s", resp, access,
                       choose(cut, "cut by a core reset, OKAY or SLVERR expected", "that no reset cut")));
      if (resp == 2'b10 && data != 32'd0)
        fail($sformatf("AXI4-Lite SLVERR read response with data %h, 0 expected", data));
      if (resp == 2'b10) lite_errors++;
    endfunction

    // resets seen by the model
    function void core_reset();
      pending_b.delete();
      event_owner.delete();
      foreach (eps[k]) begin
        foreach (eps[k].recs[j]) eps[k].recs[j].dead = 1;
        eps[k].used = 0;
      end
      foreach (intr[k]) begin
        intr[k].active = 0;
        intr[k].ie = 0;
        intr[k].ie_cycle = 0;
        intr[k].err = 0;
      end
      mbist.core_reset();
    endfunction

    function void link_reset();
      mbist.link_reset();
      foreach (eps[k]) begin
        if (eps[k].used) begin
          eps[k].link_error_allowed = 1;
          eps[k].lossy_upto = eps[k].recs.size();
        end
      end
    endfunction

    // progress
    function bit endpoint_done(int ep);
      endpoint_state e = eps[ep];
      if (!e.used) return 1;
      if (e.awaiting_recovery) return 0;
      for (int j = e.event_pos; j < e.recs.size(); j++) begin
        if (e.recs[j].has_event && !e.recs[j].event_seen) return 0;
      end
      if (!e.in_dir) begin
        int rec = e.packet_rec;
        while (rec < e.recs.size() && out_finished(e, rec)) rec++;
        if (rec < e.recs.size() && rec >= e.lossy_upto) return 0;
      end else begin
        if (next_request_length(e) >= 0 && !e.stopped) return 0;
        foreach (e.recs[j]) begin
          trb_record r = e.recs[j];
          if (!r.landed && !r.verified && !r.dead && !r.skipped && !r.bad_type && !r.data_error && r.moved > 0) begin
            for (longint unsigned beat = r.buffer >> 4; beat <= (r.buffer + r.moved - 1) >> 4; beat++) begin
              if (!written.exists(beat) || (pending_b.exists(beat) && pending_b[beat] != 0)) return 0;
              if ((written[beat] & byte_mask(r, beat)) != byte_mask(r, beat)) return 0;
            end
            r.landed = 1;
          end
        end
      end
      return 1;
    endfunction

    function bit [15:0] byte_mask(trb_record r, longint unsigned beat);
      bit [15:0] mask = '0;
      for (int lane = 0; lane < 16; lane++) begin
        longint unsigned addr = (beat << 4) + lane;
        if (addr >= r.buffer && addr < r.buffer + r.moved) mask[lane] = 1'b1;
      end
      return mask;
    endfunction

    function bit all_done();
      foreach (eps[k]) if (!endpoint_done(k)) return 0;
      return 1;
    endfunction

    function string progress();
      string text = "";
      foreach (eps[k]) begin
        if (eps[k].used)
          text = {text, $sformatf(" ep%0d:%s recs %0d events %0d/%0d packets %0d.%0d requests %0d.%0d bytes %0d%s%s",
                                  k, eps[k].in_dir ? "IN" : "OUT", eps[k].recs.size(), eps[k].event_pos, eps[k].events_seen,
                                  eps[k].packet_rec, eps[k].packet_num, eps[k].request_rec, eps[k].request_num,
                                  eps[k].bytes, eps[k].stopped ? " stopped" : "", endpoint_done(k) ? " done" : "")};
      end
      return text;
    endfunction

    // all IN bytes written, after the engine has gone idle
    function void final_check(longint cycle);
      foreach (eps[k]) begin
        if (eps[k].used) begin
          foreach (eps[k].recs[j]) check_in_done(eps[k].recs[j], cycle, "at the end");
        end
      end
      foreach (pending_b[beat]) begin
        if (pending_b[beat] != 0) fail($sformatf("write at %h still awaits its response at the end", beat << 4));
      end
    endfunction
  endclass

  xhc_model model;

  // each bench process draws from its own generator, so the stimulus does not depend on process order
  longint unsigned base_seed = 1;

  // one access of the bench's AXI4-Lite driver
  class lite_request;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    bit may_drop;
    logic [1:0] resp;
    longint w_cycle;
    longint b_cycle;
    real w_ns;
    longint ar_cycle;
    real ar_ns;
    longint r_cycle;
    real r_ns;
    int clears_ip = -1;
    int sets_ie = -1;
    bit done;
    bit ok;
  endclass

  // one context window command, run by the bench's context process
  class context_request;
    bit write;
    int endpoint;
    int word;
    logic [63:0] value;
    bit done;
  endclass

  // stimulus knobs of the bus and link models, in percent
  int cfg_axi_stall = 0;
  int cfg_axi_gap = 0;
  int cfg_link_stall = 0;
  int cfg_link_gap = 0;
  int cfg_link_turnaround = 3;
  int cfg_lite_stall = 0;

endpackage
