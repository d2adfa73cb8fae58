// TRB read latency, from a walker's request register to its input register
`timescale 1ns / 1ps

module trb_latency_tb;

  localparam int MAX_WALKERS = 6;
  localparam logic [63:0] RING_BASE = 64'h0000_0000_0001_0000;
  localparam int READ_LATENCY = 16;
  localparam int TIMEOUT_CYCLES = 40000;

  // Without +contention, endpoint 1 alone runs two rounds of a ring of 12
  // TRBs on walker 0. With it, every walker gets an endpoint of its own, the
  // rings differ in length so that the walkers drift against each other, and
  // fetches are answered with a few cycles of jitter.
  localparam int CONTENTION_RINGS [MAX_WALKERS] = '{13, 18, 23, 29, 34, 39};
  localparam int CONTENTION_ROUNDS = 6;
  localparam int JITTER_CYCLES = 8;

  bit contention = 1'b0;
  int rings = 1;
  int rounds = 2;
  int ring_trbs [MAX_WALKERS] = '{12, 0, 0, 0, 0, 0};

  // clocks: lite_clk rises with every second core_clk edge, link_clk is free
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic link_clk = 1'b0;

  initial begin
    forever #4.167 core_clk = ~core_clk;
  end

  initial begin
    forever #8.334 lite_clk = ~lite_clk;
  end

  initial begin
    #1.3;
    forever #4.0 link_clk = ~link_clk;
  end

  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic bridge_rst_n = 1'b0;

  // AXI4 manager port
  logic [3:0]   awid;
  logic         awvalid;
  logic         wlast;
  logic         wvalid;
  logic [3:0]   bid = '0;
  logic         bvalid = 1'b0;
  logic         bready;
  logic [3:0]   arid;
  logic [63:0]  araddr;
  logic [7:0]   arlen;
  logic         arvalid;
  logic [3:0]   rid = '0;
  logic [127:0] rdata = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;

  // AXI4-Lite port
  logic [15:0]  lite_awaddr = '0;
  logic         lite_awvalid = 1'b0;
  logic         lite_awready;
  logic [31:0]  lite_wdata = '0;
  logic         lite_wvalid = 1'b0;
  logic         lite_bvalid;
  logic [15:0]  lite_araddr = '0;
  logic         lite_arvalid = 1'b0;
  logic         lite_arready;
  logic [31:0]  lite_rdata;
  logic         lite_rvalid;

  xhc_engine dut (
    .core_clk           (core_clk),
    .link_clk           (link_clk),
    .lite_clk           (lite_clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .lite_rst_n         (lite_rst_n),
    .bridge_rst_n       (bridge_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (),
    .m_axi_awid         (awid),
    .m_axi_awaddr       (),
    .m_axi_awlen        (),
    .m_axi_awsize       (),
    .m_axi_awburst      (),
    .m_axi_awvalid      (awvalid),
    .m_axi_awready      (1'b1),
    .m_axi_wdata        (),
    .m_axi_wstrb        (),
    .m_axi_wlast        (wlast),
    .m_axi_wvalid       (wvalid),
    .m_axi_wready       (1'b1),
    .m_axi_bid          (bid),
    .m_axi_bresp        (2'd0),
    .m_axi_bvalid       (bvalid),
    .m_axi_bready       (bready),
    .m_axi_arid         (arid),
    .m_axi_araddr       (araddr),
    .m_axi_arlen        (arlen),
    .m_axi_arsize       (),
    .m_axi_arburst      (),
    .m_axi_arvalid      (arvalid),
    .m_axi_arready      (1'b1),
    .m_axi_rid          (rid),
    .m_axi_rdata        (rdata),
    .m_axi_rresp        (2'd0),
    .m_axi_rlast        (rlast),
    .m_axi_rvalid       (rvalid),
    .m_axi_rready       (),
    .s_axil_awaddr      (lite_awaddr),
    .s_axil_awvalid     (lite_awvalid),
    .s_axil_awready     (lite_awready),
    .s_axil_wdata       (lite_wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (lite_wvalid),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (lite_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (lite_araddr),
    .s_axil_arvalid     (lite_arvalid),
    .s_axil_arready     (lite_arready),
    .s_axil_rdata       (lite_rdata),
    .s_axil_rresp       (),
    .s_axil_rvalid      (lite_rvalid),
    .s_axil_rready      (1'b1),
    .irq                (),
    .usb0_in_valid      (1'b0),
    .usb0_in_ready      (),
    .usb0_in_data       (32'd0),
    .usb0_in_last       (1'b0),
    .usb0_in_desc       (32'd0),
    .usb0_out_valid     (),
    .usb0_out_ready     (1'b1),
    .usb0_out_data      (),
    .usb0_out_last      (),
    .usb0_out_desc      (),
    .usb1_in_valid      (1'b0),
    .usb1_in_ready      (),
    .usb1_in_data       (32'd0),
    .usb1_in_last       (1'b0),
    .usb1_in_desc       (32'd0),
    .usb1_out_valid     (),
    .usb1_out_ready     (1'b1),
    .usb1_out_data      (),
    .usb1_out_last      (),
    .usb1_out_desc      (),
    .bridge_w_wr_data   (64'd0),
    .bridge_w_wr_strb   (8'd0),
    .bridge_w_wr_tag    (8'd0),
    .bridge_w_wr_valid  (1'b0),
    .bridge_w_wr_last   (1'b0),
    .bridge_w_wr_error  (1'b0),
    .bridge_w_rd_data   (64'd0),
    .bridge_w_rd_strb   (8'd0),
    .bridge_w_rd_tag    (8'd0),
    .bridge_w_rd_valid  (1'b0),
    .bridge_w_rd_last   (1'b0),
    .bridge_w_rd_error  (1'b0),
    .bridge_w_wr_credit (),
    .bridge_w_rd_credit (),
    .bridge_e_wr_data   (),
    .bridge_e_wr_strb   (),
    .bridge_e_wr_tag    (),
    .bridge_e_wr_valid  (),
    .bridge_e_wr_last   (),
    .bridge_e_wr_error  (),
    .bridge_e_rd_data   (),
    .bridge_e_rd_strb   (),
    .bridge_e_rd_tag    (),
    .bridge_e_rd_valid  (),
    .bridge_e_rd_last   (),
    .bridge_e_rd_error  (),
    .bridge_e_wr_credit (1'b0),
    .bridge_e_rd_credit (1'b0)
  );

  // walker_request, walker_bank, walker_loaded, walker_trb, fill_valid,
  // fill_bank, WALKERS_PROBED and TRB_PROBED, per target
  logic [MAX_WALKERS-1:0] walker_request;
  logic [MAX_WALKERS-1:0] walker_bank;
  logic [MAX_WALKERS-1:0] walker_loaded;
  logic [127:0]           walker_trb [MAX_WALKERS];
  logic                   fill_valid;
  logic                   fill_bank;

  `include "trb_probes.svh"

  // host memory in 16-byte words; what was never written reads as zero
  logic [127:0] memory [longint];

  function automatic logic [127:0] memory_word(longint unsigned address);
    longint unsigned word = address >> 4;
    return memory.exists(word) ? memory[word] : '0;
  endfunction

  // Reads answer READ_LATENCY cycles after the AR handshake, one beat a
  // cycle. Writes are answered OKAY a few cycles after their last beat.
  longint cycle = 0;
  int jitter;
  int unsigned jitter_state = 32'd1;
  longint beat_due [$];
  logic [3:0] beat_id [$];
  logic [63:0] beat_address [$];
  logic beat_last [$];
  logic [3:0] write_id [$];
  longint response_due [$];
  logic [3:0] response_id [$];

  // a fixed pseudo-random sequence, the same in every simulator
  function automatic int next_jitter();
    jitter_state = jitter_state * 32'd1103515245 + 32'd12345;
    return int'((jitter_state >> 16) % JITTER_CYCLES);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (arvalid === 1'b1) begin
        jitter = contention ? next_jitter() : 0;
        for (int k = 0; k <= int'(arlen); k++) begin
          beat_due.push_back(cycle + READ_LATENCY + jitter + k);
          beat_id.push_back(arid);
          beat_address.push_back((araddr & ~64'hF) + 64'(16 * k));
          beat_last.push_back(k == int'(arlen));
        end
      end
      if (awvalid === 1'b1) begin
        write_id.push_back(awid);
      end
      if (wvalid === 1'b1 && wlast === 1'b1 && write_id.size() != 0) begin
        response_due.push_back(cycle + 4);
        response_id.push_back(write_id.pop_front());
      end
    end
  end

  // outputs change half a cycle before the edge that takes them
  always @(negedge core_clk) begin
    #0.5;
    rvalid = 1'b0;
    rlast = 1'b0;
    if (beat_due.size() != 0 && beat_due[0] <= cycle) begin
      void'(beat_due.pop_front());
      rvalid = 1'b1;
      rid = beat_id.pop_front();
      rdata = memory_word(beat_address.pop_front());
      rlast = beat_last.pop_front();
    end
    bvalid = 1'b0;
    if (response_due.size() != 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      bvalid = 1'b1;
      bid = response_id.pop_front();
    end
  end

  // AXI4-Lite accesses, driven and sampled on the falling edge of lite_clk
  task automatic lite_write(logic [15:0] address, logic [31:0] data);
    @(negedge lite_clk);
    lite_awaddr = address;
    lite_wdata = data;
    lite_awvalid = 1'b1;
    lite_wvalid = 1'b1;
    do @(negedge lite_clk); while (lite_awready !== 1'b1);
    @(negedge lite_clk);
    lite_awvalid = 1'b0;
    lite_wvalid = 1'b0;
    while (lite_bvalid !== 1'b1) @(negedge lite_clk);
  endtask

  task automatic lite_read(logic [15:0] address, output logic [31:0] data);
    @(negedge lite_clk);
    lite_araddr = address;
    lite_arvalid = 1'b1;
    do @(negedge lite_clk); while (lite_arready !== 1'b1);
    @(negedge lite_clk);
    lite_arvalid = 1'b0;
    while (lite_rvalid !== 1'b1) @(negedge lite_clk);
    data = lite_rdata;
  endtask

  task automatic context_write(int endpoint, int word, logic [63:0] value);
    logic [31:0] status;
    lite_write(16'h0010, 32'((endpoint << 2) | word));
    lite_write(16'h0018, value[31:0]);
    lite_write(16'h001C, value[63:32]);
    lite_write(16'h0014, 32'd1);
    do lite_read(16'h0014, status); while (status[0] !== 1'b0);
  endtask

  // Normal TRBs of length 0 on an IN endpoint complete at once, so the
  // walker reads one TRB after another. The last TRB links back to the start
  // and toggles the cycle state, which ends the round.
  function automatic logic [63:0] ring_base(int ring);
    return RING_BASE + 64'(ring) * 64'h1000;
  endfunction

  function automatic logic [127:0] ring_trb(int ring, int index, logic cycle_bit);
    logic [127:0] trb;
    trb = '0;
    trb[96] = cycle_bit;
    if (index == ring_trbs[ring] - 1) begin
      trb[63:0] = ring_base(ring);
      trb[97] = 1'b1;
      trb[111:106] = 6'd6;
    end else begin
      trb[63:0] = 64'h0000_0000_0040_0000 + 64'(ring) * 64'h10_0000 + 64'(index) * 64'h1000;
      trb[111:106] = 6'd1;
    end
    return trb;
  endfunction

  task automatic write_ring(int ring, logic cycle_bit);
    for (int index = 0; index < ring_trbs[ring]; index++) begin
      memory[(ring_base(ring) >> 4) + index] = ring_trb(ring, index, cycle_bit);
    end
  endtask

  // The ring and index of a TRB that a walker loaded, in its probed bits
  task automatic find_trb(int walker, output int ring, output int index);
    ring = -1;
    index = -1;
    for (int r = 0; r < rings; r++) begin
      for (int i = 0; i < ring_trbs[r]; i++) begin
        for (int cycle_bit = 0; cycle_bit < 2; cycle_bit++) begin
          if (((walker_trb[walker] ^ ring_trb(r, i, 1'(cycle_bit))) & TRB_PROBED[walker]) == '0) begin
            ring = r;
            index = i;
          end
        end
      end
    end
  endtask

  // walker probes, sampled in the middle of each core cycle
  logic [MAX_WALKERS-1:0] request_before = '0;
  logic [MAX_WALKERS-1:0] loaded_before = '0;
  logic [MAX_WALKERS-1:0] bank_before = '0;
  logic fill_before = 1'b0;
  logic fill_bank_before = 1'b0;
  logic [MAX_WALKERS-1:0] granted;
  bit pending [MAX_WALKERS];
  longint requested [MAX_WALKERS];
  int fill_cycles [MAX_WALKERS];
  int fill_runs [MAX_WALKERS];
  int grant_cycles [MAX_WALKERS];
  int stretch_grants [MAX_WALKERS];
  bit last_fill [MAX_WALKERS];
  int walker_ring [MAX_WALKERS];
  int walker_reads [MAX_WALKERS];
  int walker_waited [MAX_WALKERS];
  int walker_worst [MAX_WALKERS];
  int histogram [int];
  int at_once [MAX_WALKERS+1];
  longint last_activity = 0;
  int reads = 0;
  int free_reads = 0;
  int fill_waits = 0;
  int walker_waits = 0;
  int worst = 0;
  int worst_contended = 0;
  int limit = 5;
  int errors = 0;

  task automatic fault(string message);
    $display("error: %s", message);
    errors++;
  endtask

  initial begin
    for (int w = 0; w < MAX_WALKERS; w++) begin
      pending[w] = 1'b0;
      walker_ring[w] = -1;
      walker_reads[w] = 0;
      walker_waited[w] = 0;
      walker_worst[w] = 0;
    end
    foreach (at_once[k]) at_once[k] = 0;
  end

  // Each cycle in which a request register stays loaded is a cycle of
  // waiting, charged to the fill if the fill register wrote that walker's
  // bank, else to the walker whose request register cleared, which was the
  // one granted. A waiting cycle with neither is an arbitration fault.
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown({walker_request, walker_loaded, fill_valid})) begin
        if (reads != 0 || (request_before & ~walker_request) != '0) begin
          fault($sformatf("walker probes unknown in cycle %0d", cycle));
        end
      end else begin
        granted = request_before & ~walker_request;
        if ($countones(granted) > 1) begin
          fault($sformatf("walkers %b granted in one cycle, cycle %0d", granted, cycle - 1));
        end
        if (contention) begin
          at_once[$countones(walker_request)]++;
        end
        for (int w = 0; w < WALKERS_PROBED; w++) begin
          if (request_before[w] && walker_request[w]) begin
            if (fill_before && fill_bank_before == bank_before[w]) begin
              fill_cycles[w]++;
              if (!last_fill[w]) begin
                fill_runs[w]++;
              end
              last_fill[w] = 1'b1;
              stretch_grants[w] = 0;
            end else if (granted != '0) begin
              grant_cycles[w]++;
              last_fill[w] = 1'b0;
              stretch_grants[w]++;
              if (stretch_grants[w] > WALKERS_PROBED - 1) begin
                fault($sformatf("walker %0d passed over %0d times with its bank free, cycle %0d", w, stretch_grants[w],
                                cycle - 1));
              end
            end else begin
              fault($sformatf("walker %0d waited in cycle %0d with its bank free and no grant", w, cycle - 1));
            end
          end
          if (walker_request[w] && !request_before[w]) begin
            if ($isunknown(walker_bank[w])) begin
              fault($sformatf("walker %0d requested an unknown bank in cycle %0d", w, cycle));
            end
            if (pending[w]) begin
              fault($sformatf("walker %0d requested in cycle %0d before its read of cycle %0d was answered", w, cycle,
                              requested[w]));
            end
            pending[w] = 1'b1;
            requested[w] = cycle;
            fill_cycles[w] = 0;
            fill_runs[w] = 0;
            grant_cycles[w] = 0;
            stretch_grants[w] = 0;
            last_fill[w] = 1'b0;
            last_activity = cycle;
          end
          if (walker_loaded[w] && !loaded_before[w]) begin
            measure(w);
          end
          if (pending[w] && cycle - requested[w] > 64) begin
            fault($sformatf("walker %0d: read requested in cycle %0d never reached the walker", w, requested[w]));
            pending[w] = 1'b0;
          end
        end
        request_before = walker_request;
        loaded_before = walker_loaded;
        bank_before = walker_bank;
        fill_before = fill_valid;
        fill_bank_before = fill_bank;
      end
    end
  end

  // The request register is loaded at edge r and the input register at edge
  // l, so the TRB is with the walker in cycle l - r, counting the request
  // cycle as cycle 0. A request held for more than one cycle is contended.
  task automatic measure(int walker);
    int latency;
    int bound;
    int waited;
    int ring;
    int index;
    if (!pending[walker]) begin
      fault($sformatf("walker %0d input register loaded in cycle %0d without a request", walker, cycle));
      return;
    end
    pending[walker] = 1'b0;
    latency = int'(cycle - requested[walker]) + 1;
    waited = fill_cycles[walker] + grant_cycles[walker];
    find_trb(walker, ring, index);
    reads++;
    walker_reads[walker]++;
    last_activity = cycle;
    if (histogram.exists(latency)) begin
      histogram[latency]++;
    end else begin
      histogram[latency] = 1;
    end
    if (latency > walker_worst[walker]) begin
      walker_worst[walker] = latency;
    end
    if (waited == 0) begin
      free_reads++;
      if (latency > worst) begin
        worst = latency;
      end
    end else begin
      walker_waited[walker]++;
      if (fill_cycles[walker] != 0) begin
        fill_waits++;
      end
      if (grant_cycles[walker] != 0) begin
        walker_waits++;
      end
      if (latency > worst_contended) begin
        worst_contended = latency;
      end
    end

    if (contention) begin
      $display("walker %0d read %0d: ring %0d TRB %0d, requested in cycle %0d, waited %0d %s, latency %0d cycles",
               walker, walker_reads[walker], ring, index, requested[walker], waited,
               $sformatf("(fill %0d in %0d runs, other walkers %0d)", fill_cycles[walker], fill_runs[walker],
                         grant_cycles[walker]), latency);
    end else begin
      $display("read %0d: TRB %0d, requested in cycle %0d, waited %0d, latency %0d cycles%s", reads, index,
               requested[walker], waited, latency, (waited == 0) ? "" : " (contended)");
    end
    if (ring < 0) begin
      fault($sformatf("walker %0d read %0d: walker holds %h, no TRB of a ring", walker, walker_reads[walker],
                      walker_trb[walker]));
    end else if (walker_ring[walker] >= 0 && walker_ring[walker] != ring) begin
      fault($sformatf("walker %0d read %0d: TRB of ring %0d while the walker holds ring %0d", walker,
                      walker_reads[walker], ring, walker_ring[walker]));
    end
    walker_ring[walker] = ring;

    // A read waits only for fill beats into its bank and for grants to other
    // walkers, and round-robin lets each other walker pass it at most once
    // between fills. With F fill cycles in B runs it is with its walker
    // within limit + F + (W - 1)(B + 1) cycles.
    bound = limit + fill_cycles[walker] + (WALKERS_PROBED - 1) * (fill_runs[walker] + 1);
    if (latency > bound) begin
      fault($sformatf("walker %0d read %0d: %0d cycles, above the arbitration bound of %0d", walker,
                      walker_reads[walker], latency, bound));
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #1.1;
  endtask

  task automatic report_contention();
    int fewest;
    fewest = walker_reads[0];
    for (int w = 0; w < WALKERS_PROBED; w++) begin
      $display("walker %0d: %0d reads, %0d contended, worst %0d cycles", w, walker_reads[w], walker_waited[w],
               walker_worst[w]);
      if (walker_reads[w] < fewest) begin
        fewest = walker_reads[w];
      end
    end
    foreach (histogram[latency]) begin
      $display("latency %2d cycles: %0d reads", latency, histogram[latency]);
    end
    for (int k = 2; k <= WALKERS_PROBED; k++) begin
      $display("requests at once: %0d walkers in %0d cycles", k, at_once[k]);
    end
    $display("contended reads %0d: %0d behind a fill in their bank, %0d behind other walkers", reads - free_reads,
             fill_waits, walker_waits);
    if (cycle >= TIMEOUT_CYCLES) begin
      $display("TRB CONTENTION FAIL: timeout in cycle %0d", cycle);
    end else if (errors != 0) begin
      $display("TRB CONTENTION FAIL: %0d errors", errors);
    end else if (fewest < 2 * CONTENTION_ROUNDS) begin
      $display("TRB CONTENTION FAIL: a walker made only %0d reads", fewest);
    end else if (walker_waits == 0 || fill_waits == 0) begin
      $display("TRB CONTENTION FAIL: %0d reads waited behind other walkers and %0d behind a fill, too few to judge",
               walker_waits, fill_waits);
    end else if (worst > limit) begin
      $display("TRB CONTENTION FAIL: %0d cycles without contention, above the limit of %0d", worst, limit);
    end else begin
      $display("TRB CONTENTION PASS: worst %0d cycles over %0d reads of %0d walkers, %0d contended, %s",
               worst_contended, reads, WALKERS_PROBED, reads - free_reads,
               $sformatf("each within %0d + F + %0d(B + 1)", limit, WALKERS_PROBED - 1));
    end
  endtask

  initial begin
    logic [31:0] config_word;
    int first;
    int ring;

    void'($value$plusargs("limit=%d", limit));
    contention = $test$plusargs("contention");
    if (contention) begin
      rings = WALKERS_PROBED;
      rounds = CONTENTION_ROUNDS;
      for (int r = 0; r < rings; r++) begin
        ring_trbs[r] = CONTENTION_RINGS[r];
      end
    end

    // all four resets, released between clock edges
    wait_core(16);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    #2.9;
    lite_rst_n = 1'b1;
    bridge_rst_n = 1'b1;
    wait_core(16);

    lite_read(16'h0008, config_word);
    if (int'(config_word[3:0]) != WALKERS_PROBED) begin
      fault($sformatf("CONFIG reports %0d walkers, %0d probed", config_word[3:0], WALKERS_PROBED));
    end

    // Endpoint ring + 1 is IN on port ring % 2, with its ring at ring_base(ring) and DCS 1.
    for (ring = 0; ring < rings; ring++) begin
      write_ring(ring, 1'b1);
      context_write(ring + 1, 1, 64'(1 | (1 << 2) | ((ring % 2) << 3)));
      context_write(ring + 1, 0, ring_base(ring) | 64'd1);
    end
    lite_write(16'h0000, 32'd1);

    for (int round = 0; round < rounds; round++) begin
      // The walker wrote the dequeue pointer back at the start, with the
      // cycle state toggled, so the next round writes the other cycle bit.
      if (round > 0) begin
        for (ring = 0; ring < rings; ring++) begin
          write_ring(ring, 1'(1 - round % 2));
        end
      end
      for (int w = 0; w < MAX_WALKERS; w++) begin
        walker_ring[w] = -1;
      end
      last_activity = cycle;

      // the doorbells go out in a new order every round
      first = round % rings;
      for (int k = 0; k < rings; k++) begin
        ring = (first + k) % rings;
        lite_write(16'h1000 + 16'(4 * (ring + 1)), 32'd1);
      end
      while (cycle - last_activity < 400 && cycle < TIMEOUT_CYCLES) begin
        wait_core(1);
      end
    end

    if (contention) begin
      report_contention();
    end else begin
      $display("reads %0d, without contention %0d, worst %0d cycles, worst contended %0d, limit %0d", reads,
               free_reads, worst, worst_contended, limit);
      if (cycle >= TIMEOUT_CYCLES) begin
        $display("TRB LATENCY FAIL: timeout in cycle %0d", cycle);
      end else if (errors != 0) begin
        $display("TRB LATENCY FAIL: %0d errors", errors);
      end else if (reads < rounds * (ring_trbs[0] + 1) || free_reads < 4) begin
        $display("TRB LATENCY FAIL: %0d reads, %0d without contention, too few to judge", reads, free_reads);
      end else if (worst > limit) begin
        $display("TRB LATENCY FAIL: %0d cycles without contention, above the limit of %0d", worst, limit);
      end else begin
        $display("TRB LATENCY PASS: %0d cycles at most without contention, limit %0d", worst, limit);
      end
    end
    $finish;
  end

endmodule
