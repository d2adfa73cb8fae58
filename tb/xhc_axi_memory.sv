// Host memory behind the AXI4 manager port, at the fabric read latency the engine is sized for
module xhc_axi_memory
  import xhc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  parameter int READ_LATENCY = 120;
  localparam int WRITE_RESPONSE_DELAY = 8;

  int read_latency = READ_LATENCY;

  class write_burst;
    int id;
    longint unsigned addr;
    int len;
    int beats;
    longint aw_cycle;
    longint first_cycle;
    bit error;
    longint unsigned beat_list[$];
  endclass

  class read_beat;
    int id;
    longint unsigned beat;
    bit last;
    bit error;
    bit loaded;
    logic [127:0] data;
  endclass

  write_burst aw_queue[$];
  write_burst b_queue[$];
  longint b_due[$];
  logic [127:0] early_data[$];
  logic [15:0] early_strobe[$];
  logic early_last[$];
  longint early_cycle[$];
  read_beat read_slots[longint];
  read_beat r_queue[$];
  longint last_slot[16];
  bit w_open = 0;
  longint last_b_due = 0;

  // AXI payload held while valid waits for ready
  logic aw_waiting = 0;
  logic [81:0] aw_held = '0;
  logic ar_waiting = 0;
  logic [81:0] ar_held = '0;
  logic w_waiting = 0;
  logic [144:0] w_held = '0;

  // A test may hold WREADY low once a write burst is open, and keep it low until it clears both bits
  bit w_hold_request = 0;
  bit w_hold = 0;
  longint w_hold_cycle = 0;

  // A test may hold back the B response of the burst that writes one beat, and every response after it
  bit b_hold = 0;
  longint unsigned b_hold_beat = 0;

  function automatic bit b_held(write_burst burst);
    if (!b_hold || burst == null) return 0;
    foreach (burst.beat_list[k]) if (burst.beat_list[k] == b_hold_beat) return 1;
    return 0;
  endfunction

  // data reads accepted and not yet finished, and the last R beat taken
  int data_reads_open = 0;
  longint r_taken = 0;
  int r_taken_id = 0;
  longint unsigned r_taken_addr = 0;

  // R beats taken while a burst of another ID is part way through
  longint r_interleaved = 0;
  bit [15:0] r_open = '0;

  xhc_random rng = null;

  // outstanding work, for the end-of-run check
  int outstanding = 0;
  longint reads = 0;
  longint writes = 0;

  initial begin
    void'($value$plusargs("read_latency=%d", read_latency));
    $display("fabric read latency %0d cycles", read_latency);
    foreach (last_slot[k]) last_slot[k] = 0;
    awready = 1'b1;
    wready = 1'b1;
    arready = 1'b1;
    bvalid = 1'b0;
    rvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic bit within_line(longint unsigned addr, int len);
    longint unsigned last_byte = (addr & ~64'hF) + 16 * (len + 1) - 1;
    return (last_byte >> 6) == (addr >> 6);
  endfunction

  task automatic accept_read(longint now);
    longint slot;
    if (arburst != 2'b01 || arsize != 3'd4 || arlen > 8'd3 || !within_line(araddr, int'(arlen)))
      fail($sformatf("AXI read burst %0d size %0d len %0d at %h breaks the engine's burst rules", arburst, arsize, arlen, araddr));
    model.check_read(int'(arid), araddr, int'(arlen), now);

    // beats of one ID stay in order; other IDs may interleave with them
    slot = now + read_latency;
    if (slot <= last_slot[arid]) slot = last_slot[arid] + 1;
    if (cfg_axi_gap > 0 && rng.chance(cfg_axi_gap)) slot += rng.range(1, 6);
    for (int k = 0; k <= int'(arlen); k++) begin
      read_beat beat = new;
      beat.id = int'(arid);
      beat.beat = (k == 0) ? (araddr >> 4) : (((araddr & ~64'hF) + 16 * k) >> 4);
      beat.last = (k == int'(arlen));
      beat.error = model.is_error(beat.beat << 4);
      while (read_slots.exists(slot)) slot++;
      read_slots[slot] = beat;
      last_slot[arid] = slot;
      slot++;
      if (cfg_axi_gap > 0 && rng.chance(cfg_axi_gap)) slot += rng.range(1, 3);
    end
    reads++;
    outstanding++;
    if (arid == 4'd2 || arid == 4'd3) data_reads_open++;
  endtask

  task automatic accept_write_address(longint now);
    write_burst burst = new;
    if (awburst != 2'b01 || awsize != 3'd4 || awlen > 8'd3 || !within_line(awaddr, int'(awlen)))
      fail($sformatf("AXI write burst %0d size %0d len %0d at %h breaks the engine's burst rules", awburst, awsize, awlen, awaddr));
    if (awid == 4'd1 && (awlen != 0 || awaddr[3:0] != 0)) fail($sformatf("event write not one aligned beat: %h", awaddr));
    if (!(awid == 4'd1 || awid == 4'd4 || awid == 4'd5)) fail($sformatf("AXI write with id %0d", awid));
    burst.id = int'(awid);
    burst.addr = awaddr;
    burst.len = int'(awlen);
    burst.aw_cycle = now;
    burst.first_cycle = -1;
    aw_queue.push_back(burst);
    writes++;
    outstanding++;
  endtask

  // join W beats to their bursts in AW order
  task automatic pair_writes(longint now);
    while (aw_queue.size() > 0 && early_data.size() > 0) begin
      write_burst burst = aw_queue[0];
      logic [127:0] data = early_data.pop_front();
      logic [15:0] strobe = early_strobe.pop_front();
      logic last = early_last.pop_front();
      longint when = early_cycle.pop_front();
      longint unsigned beat;
      longint first;
      if (burst.first_cycle < 0) burst.first_cycle = when;
      beat = (burst.beats == 0) ? (burst.addr >> 4) : (((burst.addr & ~64'hF) + 16 * burst.beats) >> 4);
      if (last != (burst.beats == burst.len))
        fail($sformatf("WLAST %0d on beat %0d of a burst of %0d at %h", last, burst.beats, burst.len + 1, burst.addr));
      if (burst.beats == 0 && (strobe & ((16'h1 << burst.addr[3:0]) - 16'h1)) != 0)
        fail($sformatf("write strobes %h below the start address %h", strobe, burst.addr));
      if (burst.id == 1 && strobe != 16'hFFFF) fail($sformatf("event write with strobes %h", strobe));
      first = (burst.first_cycle < burst.aw_cycle) ? burst.first_cycle : burst.aw_cycle;
      model.write_done_cycle = (when > burst.aw_cycle) ? when : burst.aw_cycle;
      model.write_data(burst.id, beat, strobe, data, first);
      if (model.write_error(beat << 4)) burst.error = 1;
      else model.write_beat_raw(beat, strobe, data);
      burst.beat_list.push_back(beat);
      burst.beats++;
      if (burst.beats > burst.len) begin
        longint due = ((when > burst.aw_cycle) ? when : burst.aw_cycle) + WRITE_RESPONSE_DELAY;
        if (due <= last_b_due) due = last_b_due + 1;
        last_b_due = due;
        b_queue.push_back(burst);
        b_due.push_back(due);
        void'(aw_queue.pop_front());
      end
    end
  endtask

  longint now = 0;
  longint next = 0;
  write_burst done_burst;
  read_beat out_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the fabric drops everything with the engine's reset
      aw_queue.delete();
      b_queue.delete();
      b_due.delete();
      early_data.delete();
      early_strobe.delete();
      early_last.delete();
      early_cycle.delete();
      read_slots.delete();
      r_queue.delete();
      data_reads_open = 0;
      r_open = '0;
      foreach (last_slot[k]) last_slot[k] = 0;
      w_open = 1'b0;
      last_b_due = 0;
      outstanding = 0;
      aw_waiting = 1'b0;
      ar_waiting = 1'b0;
      w_waiting = 1'b0;
      w_hold = 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      awready <= 1'b1;
      wready <= 1'b1;
      arready <= 1'b1;
    end else if (model != null) begin
      if (rng == null) rng = new(base_seed * 16 + 1);
      now = cycle;
      next = cycle + 1;

      // Valid and payload stay until the handshake. Only the interface's own reset (core_rst_n) may
      // withdraw them, and it clears these flags through the asynchronous branch above.
      if (aw_waiting && !awvalid) fail("AWVALID dropped before its handshake");
      if (aw_waiting && {awid, awaddr, awlen, awsize, awburst} != aw_held) fail("AW payload changed before its handshake");
      if (w_waiting && !wvalid) fail("WVALID dropped before its handshake");
      if (w_waiting && {wdata, wstrb, wlast} != w_held) fail("W payload changed before its handshake");
      if (ar_waiting && !arvalid) fail("ARVALID dropped before its handshake");
      if (ar_waiting && {arid, araddr, arlen, arsize, arburst} != ar_held) fail("AR payload changed before its handshake");
      aw_waiting = awvalid && !awready;
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      ar_waiting = arvalid && !arready;
      ar_held = {arid, araddr, arlen, arsize, arburst};

      // handshakes of this edge
      if (arvalid && arready) accept_read(now);
      if (awvalid && awready) accept_write_address(now);
      if (wvalid && wready) begin
        early_data.push_back(wdata);
        early_strobe.push_back(wstrb);
        early_last.push_back(wlast);
        early_cycle.push_back(now);
        w_open = !wlast;
        if (w_hold_request && !w_hold && !wlast) begin
          w_hold = 1'b1;
          w_hold_cycle = now;
        end
      end else if (w_open && !wvalid) begin
        fail("gap between the W beats of one burst");
      end
      if (bvalid && !bready) fail("BREADY low with a response waiting");
      if (bvalid && bready) begin
        done_burst = b_queue.pop_front();
        void'(b_due.pop_front());
        foreach (done_burst.beat_list[k]) model.write_response(done_burst.beat_list[k], now, done_burst.error);
        outstanding--;
      end
      if (rvalid && rready) begin
        out_beat = r_queue.pop_front();
        if (out_beat.id == 1) model.table_response(out_beat.beat, out_beat.error, now);
        if (out_beat.last) outstanding--;
        if (out_beat.last && (out_beat.id == 2 || out_beat.id == 3)) data_reads_open--;
        if ((r_open & ~(16'h1 << out_beat.id)) != 0) r_interleaved++;
        r_open[out_beat.id] = !out_beat.last;
        r_taken++;
        r_taken_id = out_beat.id;
        r_taken_addr = out_beat.beat << 4;
      end
      pair_writes(now);

      // outputs for the next edge
      if (b_queue.size() > 0 && b_due[0] <= next && !b_held(b_queue[0])) begin
        bvalid <= 1'b1;
        bid <= 4'(b_queue[0].id);
        bresp <= b_queue[0].error ? 2'b10 : 2'b00;
      end else begin
        bvalid <= 1'b0;
      end
      // beats due by the next edge queue up in order; RREADY low holds the head
      if (read_slots.exists(next)) begin
        r_queue.push_back(read_slots[next]);
        read_slots.delete(next);
      end
      if (r_queue.size() > 0) begin
        out_beat = r_queue[0];
        // a failed data read returns its beat inverted, so that none of its bytes is good data
        if (!out_beat.loaded) begin
          out_beat.data = model.get_beat(out_beat.beat);
          if (out_beat.error && (out_beat.id == 2 || out_beat.id == 3)) out_beat.data = ~out_beat.data;
          out_beat.loaded = 1;
        end
        rvalid <= 1'b1;
        rid <= 4'(out_beat.id);
        rdata <= out_beat.data;
        rresp <= out_beat.error ? 2'b10 : 2'b00;
        rlast <= out_beat.last;
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
        rdata <= {rng.next64(), rng.next64()};
      end
      awready <= (cfg_axi_stall == 0) || !rng.chance(cfg_axi_stall);
      arready <= (cfg_axi_stall == 0) || !rng.chance(cfg_axi_stall);
      wready <= !w_hold && ((cfg_axi_stall == 0) || !rng.chance(cfg_axi_stall));
    end
  end

  function automatic bit idle();
    return aw_queue.size() == 0 && early_data.size() == 0 && b_queue.size() == 0 && read_slots.size() == 0 &&
           r_queue.size() == 0;
  endfunction

endmodule
