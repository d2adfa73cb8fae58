diff --git a/model/xhc_model.sv b/model/xhc_model.sv
index f418dfd..1bd98c7 100644
--- a/model/xhc_model.sv
+++ b/model/xhc_model.sv
@@ -180,6 +180,25 @@ package xhc_model_pkg;
     longint last_answer_cycle;
     int consumed;
 
+    // ERR as the error responses and software's writes leave it
+    bit err;
+    int errors;
+    longint error_cycle = -1;
+
+    // last IMAN write, by the edge of its W handshake
+    longint iman_w = -1;
+    logic [2:0] iman_bits;
+
+    // position of the last event written, so that a failed write gives its slot back
+    longint unsigned last_event_ptr;
+    int last_event_seg;
+    bit last_event_ccs;
+
+    // segment table reads, by the edge of their AR handshake
+    int table_reads;
+    longint table_read_cycle = -1;
+    longint unsigned table_read_addr;
+
     function void next_position(inout int seg, inout longint unsigned ptr, inout bit ccs);
       if (ptr + 16 == seg_base[seg] + 16 * longint'(seg_size[seg])) begin
         seg = seg + 1;
@@ -228,7 +247,9 @@ package xhc_model_pkg;
     int beat_owner[longint unsigned];
     int line_owner[longint unsigned];
     bit table_line[longint unsigned];
+    int table_owner[longint unsigned];
     bit error_line[longint unsigned];
+    int error_beat[longint unsigned];
 
     trb_record records[$];
     trb_plan plans[longint unsigned];
@@ -299,7 +320,24 @@ package xhc_model_pkg;
     endfunction
 
     function bit is_error(longint unsigned addr);
-      return error_line.exists(addr >> 6);
+      return error_line.exists(addr >> 6) || error_beat.exists(addr >> 4);
+    endfunction
+
+    // one beat whose write fails, for an event slot that shares its line with good ones
+    function void fail_beat(longint unsigned addr, bit once = 0);
+      error_beat[addr >> 4] = once ? 2 : 1;
+    endfunction
+
+    // Error of a write beat. A beat failed once turns good at its first write, so that the next event
+    // can take the lost one's slot straight after the error response.
+    function bit write_error(longint unsigned addr);
+      bit error = is_error(addr);
+      if (error_beat.exists(addr >> 4) && error_beat[addr >> 4] == 2) error_beat.delete(addr >> 4);
+      return error;
+    endfunction
+
+    function void heal_beat(longint unsigned addr);
+      error_beat.delete(addr >> 4);
     endfunction
 
     // event ring set-up by software
@@ -320,9 +358,36 @@ package xhc_model_pkg;
         entry[79:64] = 16'(sizes[k]);
         mem[(it.table_base >> 4) + k] = entry;
         table_line[(it.table_base + 16 * k) >> 6] = 1;
+        table_owner[(it.table_base + 16 * k) >> 6] = index;
       end
     endfunction
 
+    // a one-entry segment table whose read fails; the ring then holds its events
+    function longint unsigned failing_table(int index);
+      longint unsigned base = alloc(64, 64);
+      zero(base, 64);
+      mark_error(base, 64);
+      table_line[base >> 6] = 1;
+      table_owner[base >> 6] = index;
+      intr[index].active = 0;
+      return base;
+    endfunction
+
+    // an error response on a ring access of interrupter index, taken at the given core_clk edge
+    function void ring_error(int index, longint cycle);
+      intr[index].err = 1;
+      intr[index].errors++;
+      intr[index].error_cycle = cycle;
+      if (verbose) $display("[%0t] interrupter %0d: ring access failed at edge %0d", $time, index, cycle);
+    endfunction
+
+    // one R beat of a segment table read
+    function void table_response(longint unsigned beat, bit error, longint cycle);
+      if (!error) return;
+      if (!table_owner.exists(beat >> 2)) fail($sformatf("failed segment table read at %h of no interrupter", beat << 4));
+      ring_error(table_owner[beat >> 2], cycle);
+    endfunction
+
     // transfer ring set-up by software; the first segment may start anywhere in a line
     function void endpoint_setup(int ep, bit in_dir, int port, int interrupter,
                                  longint unsigned bases[$], int slots[$], bit garbage);
@@ -561,6 +626,12 @@ package xhc_model_pkg;
         1: begin
           if ((addr & 15) != 0 || len != 0) fail($sformatf("segment table read not one aligned beat: addr %h", addr));
           if (!table_line.exists(addr >> 6)) fail($sformatf("segment table read outside every table: addr %h", addr));
+          if (table_owner.exists(addr >> 6)) begin
+            interrupter_state it = intr[table_owner[addr >> 6]];
+            it.table_reads++;
+            it.table_read_cycle = cycle;
+            it.table_read_addr = addr;
+          end
         end
         2, 3: begin
           longint unsigned line = addr >> 6;
@@ -611,18 +682,35 @@ package xhc_model_pkg;
       pending_b[beat] = (pending_b.exists(beat) ? pending_b[beat] : 0) + 1;
     endfunction
 
-    function void write_response(longint unsigned beat, longint cycle);
+    function void write_response(longint unsigned beat, longint cycle, bit error = 0);
       if (pending_b.exists(beat)) pending_b[beat] = pending_b[beat] - 1;
       last_b[beat] = cycle;
 
-      // the write response of an event gives its interrupter the pending event
+      // the write response of an event gives its interrupter the pending event; a failed one loses
+      // the event, sets ERR and gives the slot back
       if (event_owner.exists(beat)) begin
-        intr[event_owner[beat]].answered++;
-        intr[event_owner[beat]].last_answer_cycle = cycle;
+        if (error) event_lost(event_owner[beat], beat << 4, cycle);
+        else begin
+          intr[event_owner[beat]].answered++;
+          intr[event_owner[beat]].last_answer_cycle = cycle;
+        end
         event_owner.delete(beat);
       end
     endfunction
 
+    // A lost event gives its slot to the next one. With one event write in flight, the lost one is
+    // always the last written.
+    function void event_lost(int index, longint unsigned addr, longint cycle);
+      interrupter_state it = intr[index];
+      if (addr != it.last_event_ptr)
+        fail($sformatf("interrupter %0d: event write at %h failed after a later event was written", index, addr));
+      it.enq_ptr = it.last_event_ptr;
+      it.enq_seg = it.last_event_seg;
+      it.enq_ccs = it.last_event_ccs;
+      it.written--;
+      ring_error(index, cycle);
+    endfunction
+
     // every byte moved for an IN TRB is in memory and acknowledged before the given cycle
     function void check_in_done(trb_record r, longint cycle, string when);
       if (r.verified || r.dead || r.skipped || r.bad_type || r.data_error || !r.in_dir) return;
@@ -659,6 +747,8 @@ package xhc_model_pkg;
       if (!e.used) fail($sformatf("event for endpoint %0d that has no ring: %h", ep, data));
       it = intr[e.interrupter];
       if (!it.active) fail($sformatf("event for interrupter %0d whose ring is not running", e.interrupter));
+      foreach (event_owner[beat])
+        fail($sformatf("event written at %h while the write at %h waits for its response", addr, beat << 4));
       if (addr != it.enq_ptr)
         fail($sformatf("interrupter %0d: event written at %h, expected %h", e.interrupter, addr, it.enq_ptr));
       if (data[96] != it.enq_ccs)
@@ -669,6 +759,9 @@ package xhc_model_pkg;
       it.next_position(next_seg, next_ptr, next_ccs);
       if (next_ptr == it.erdp)
         fail($sformatf("interrupter %0d: event written at %h into a full ring (ERDP %h)", e.interrupter, addr, it.erdp));
+      it.last_event_ptr = it.enq_ptr;
+      it.last_event_seg = it.enq_seg;
+      it.last_event_ccs = it.enq_ccs;
       it.enq_seg = next_seg;
       it.enq_ptr = next_ptr;
       it.enq_ccs = next_ccs;
@@ -941,7 +1034,12 @@ package xhc_model_pkg;
         foreach (eps[k].recs[j]) eps[k].recs[j].dead = 1;
         eps[k].used = 0;
       end
-      foreach (intr[k]) intr[k].active = 0;
+      foreach (intr[k]) begin
+        intr[k].active = 0;
+        intr[k].ie = 0;
+        intr[k].ie_cycle = 0;
+        intr[k].err = 0;
+      end
     endfunction
 
     function void link_reset();
@@ -1033,6 +1131,8 @@ package xhc_model_pkg;
     logic [3:0] strobe;
     bit may_drop;
     logic [1:0] resp;
+    longint w_cycle;
+    longint b_cycle;
     int clears_ip = -1;
     int sets_ie = -1;
     bit done;
diff --git a/tb/xhc_axi_memory.sv b/tb/xhc_axi_memory.sv
index 721ee42..f1b062f 100644
--- a/tb/xhc_axi_memory.sv
+++ b/tb/xhc_axi_memory.sv
@@ -195,7 +195,7 @@ module xhc_axi_memory
       first = (burst.first_cycle < burst.aw_cycle) ? burst.first_cycle : burst.aw_cycle;
       model.write_done_cycle = (when > burst.aw_cycle) ? when : burst.aw_cycle;
       model.write_data(burst.id, beat, strobe, data, first);
-      if (model.is_error(beat << 4)) burst.error = 1;
+      if (model.write_error(beat << 4)) burst.error = 1;
       else model.write_beat_raw(beat, strobe, data);
       burst.beat_list.push_back(beat);
       burst.beats++;
@@ -282,11 +282,12 @@ module xhc_axi_memory
       if (bvalid && bready) begin
         done_burst = b_queue.pop_front();
         void'(b_due.pop_front());
-        foreach (done_burst.beat_list[k]) model.write_response(done_burst.beat_list[k], now);
+        foreach (done_burst.beat_list[k]) model.write_response(done_burst.beat_list[k], now, done_burst.error);
         outstanding--;
       end
       if (rvalid && rready) begin
         out_beat = r_queue.pop_front();
+        if (out_beat.id == 1) model.table_response(out_beat.beat, out_beat.error, now);
         if (out_beat.last) outstanding--;
         if (out_beat.last && (out_beat.id == 2 || out_beat.id == 3)) data_reads_open--;
         r_taken++;
diff --git a/tb/xhc_engine_tb.sv b/tb/xhc_engine_tb.sv
index 228a1dc..f3f1adc 100644
--- a/tb/xhc_engine_tb.sv
+++ b/tb/xhc_engine_tb.sv
@@ -537,16 +537,28 @@ module xhc_engine_tb;
     lite_cut_r = 0;
   endtask
 
+  // IMAN write seen by the irq monitor
+  function automatic void iman_handshake(logic [15:0] addr, logic [31:0] data);
+    int index;
+    if (model == null || addr < REG_IMAN || addr >= REG_IMAN + 16'h0080 || addr[4:2] != 3'd0) return;
+    index = int'((addr - REG_IMAN) >> 5);
+    model.intr[index].iman_w = core_cycle;
+    model.intr[index].iman_bits = data[2:0];
+  endfunction
+
   // One write. Inputs change a little after the clock edge, never on it, because Verilator lets a
   // process resumed by an edge update a signal before the flops of that edge have sampled it.
   // done stays 0 when a reset of the AXI4-Lite side dropped the access.
   task automatic lite_write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
-                                output bit done, output logic [1:0] resp);
+                                output bit done, output logic [1:0] resp, output longint w_cycle,
+                                output longint b_cycle);
     bit aw_done = 0;
     bit w_done = 0;
     bit aw_taken;
     bit w_taken;
     done = 0;
+    w_cycle = -1;
+    b_cycle = -1;
     while (!lite_rst_n) begin
       @(posedge lite_clk);
       #(DRIVER_STEP);
@@ -561,6 +573,8 @@ module xhc_engine_tb;
       @(posedge lite_clk or negedge lite_rst_n);
       aw_taken = s_axil_awvalid && s_axil_awready;
       w_taken = s_axil_wvalid && s_axil_wready;
+      if (w_taken) w_cycle = core_cycle;
+      if (w_taken && lite_rst_n && strobe == 4'hF) iman_handshake(addr, data);
       #(DRIVER_STEP);
       if (!lite_rst_n) begin
         lite_drop();
@@ -583,12 +597,14 @@ module xhc_engine_tb;
       end
       if (s_axil_bvalid && s_axil_bready) break;
     end
+    b_cycle = core_cycle;
     resp = s_axil_bresp;
     done = 1;
   endtask
 
   // one read; the event tells a test when the address was taken
   event lite_ar_taken;
+  longint lite_ar_cycle = -1;
 
   task automatic lite_read_raw(input logic [15:0] addr, output logic [31:0] data, output bit done,
                                output logic [1:0] resp);
@@ -605,7 +621,10 @@ module xhc_engine_tb;
     forever begin
       @(posedge lite_clk or negedge lite_rst_n);
       taken = s_axil_arvalid && s_axil_arready && lite_rst_n;
-      if (taken) -> lite_ar_taken;
+      if (taken) begin
+        lite_ar_cycle = core_cycle;
+        -> lite_ar_taken;
+      end
       #(DRIVER_STEP);
       if (!lite_rst_n) begin
         lite_drop();
@@ -647,7 +666,9 @@ module xhc_engine_tb;
       if (lite_queue.size() > 0) begin
         lite_idle = 0;
         request = lite_queue.pop_front();
-        if (request.write) lite_write_raw(request.addr, request.data, request.strobe, request.ok, request.resp);
+        if (request.write)
+          lite_write_raw(request.addr, request.data, request.strobe, request.ok, request.resp, request.w_cycle,
+                         request.b_cycle);
         else lite_read_raw(request.addr, request.data, request.ok, request.resp);
         if (!request.ok && !request.may_drop)
           fail($sformatf("AXI4-Lite %s of %h dropped", request.write ? "write" : "read", request.addr));
@@ -929,7 +950,10 @@ module xhc_engine_tb;
     end
   end
 
-  // interrupt lines against the moderation rules
+  // Interrupt lines. IP is held to the moderation rules and ERR to its edges: irq[i] rises right after the
+  // third core_clk edge past the error response, or the second past the W handshake of the IMAN write
+  // that sets IE, and may fall only from the second edge past the W handshake of a write that clears
+  // ERR. A rise that ERR explains is no moderated interrupt and leaves the interval figures alone.
   logic [3:0] irq_previous = '0;
   longint irq_last_rise[4] = '{0, 0, 0, 0};
   int irq_rises[4] = '{0, 0, 0, 0};
@@ -939,22 +963,68 @@ module xhc_engine_tb;
   longint irq_max_interval[4] = '{0, 0, 0, 0};
   longint irq_high_cycle[4] = '{0, 0, 0, 0};
 
+  // history of each line, by the edge after which it changed
+  longint irq_rise_edge[4] = '{-1, -1, -1, -1};
+  longint irq_fall_edge[4] = '{-1, -1, -1, -1};
+  int irq_changes[4] = '{0, 0, 0, 0};
+  longint irq_log_edge[4][$];
+  bit irq_log_level[4][$];
+
   interrupter_state irq_it;
   longint irq_due = 0;
   longint irq_window_end = 0;
   longint irq_interval = 0;
+  bit irq_by_error = 0;
+
+  // a directed test that checks every change of a line itself
+  bit irq_exact[4] = '{0, 0, 0, 0};
+
+  function automatic bit ie_set_at(interrupter_state it, longint cycle);
+    return it.iman_w >= 0 && it.iman_bits[1] && cycle == it.iman_w + 2;
+  endfunction
+
+  // A clear at the edge that the error sets ERR loses to the error.
+  function automatic bit err_cleared_by(interrupter_state it, longint cycle);
+    return it.iman_w >= 0 && it.iman_bits[2] && cycle >= it.iman_w + 2 && it.iman_w + 1 > it.error_cycle + 2;
+  endfunction
 
   always @(posedge core_clk) begin
+    if (model != null) begin
+      for (int i = 0; i < 4; i++) begin
+        if (irq[i] !== irq_previous[i]) begin
+          irq_changes[i]++;
+          if (irq[i]) irq_rise_edge[i] = core_cycle - 1;
+          else irq_fall_edge[i] = core_cycle - 1;
+          irq_log_edge[i].push_back(core_cycle - 1);
+          irq_log_level[i].push_back(irq[i]);
+        end
+      end
+    end
     if (model != null && core_rst_n) begin
       for (int i = 0; i < 4; i++) begin
         irq_it = model.intr[i];
+        if (irq_exact[i]) continue;
+        irq_by_error = irq_it.err && irq_it.ie &&
+                       (core_cycle - 1 == irq_it.error_cycle + 3 || ie_set_at(irq_it, core_cycle - 1));
+        if (irq[i] && !irq_it.ie && core_cycle > irq_it.ie_cycle + 16) fail($sformatf("irq[%0d] high with IE clear", i));
+
+        // ERR stands until software clears it, so the line must be high three edges after the error
+        if (irq_it.err && irq_it.ie && core_cycle > irq_it.ie_cycle + 16 && !err_cleared_by(irq_it, core_cycle - 1) &&
+            irq_it.error_cycle >= 0 && core_cycle - 1 >= irq_it.error_cycle + 3 && !irq[i])
+          fail($sformatf("irq[%0d] low after edge %0d with ERR and IE set, the error response was taken at edge %0d",
+                         i, core_cycle - 1, irq_it.error_cycle));
+
         if (!irq_it.active) begin
+          if (irq[i] && !irq_previous[i] && !irq_by_error &&
+              !(irq_it.answered > 0 && irq_it.last_answer_cycle + 8 > irq_it.ip_clear_cycle))
+            fail($sformatf("irq[%0d] raised with no ring running, no event and no error", i));
           irq_rises[i] = 0;
           irq_answered_seen[i] = 0;
           irq_pending_since[i] = -1;
           irq_last_rise[i] = core_cycle;
           continue;
         end
+
         if (irq_it.answered != irq_answered_seen[i]) begin
           irq_answered_seen[i] = irq_it.answered;
           if (irq_pending_since[i] < 0) irq_pending_since[i] = irq_it.last_answer_cycle;
@@ -964,13 +1034,13 @@ module xhc_engine_tb;
           irq_pending_since[i] = (irq_it.last_answer_cycle > irq_pending_since[i] &&
                                   irq_it.last_answer_cycle > irq_last_rise[i] + 8 &&
                                   irq_it.last_answer_cycle > irq_it.ip_clear_cycle + 8) ? irq_it.last_answer_cycle : -1;
-        if (irq[i] && !irq_previous[i]) begin
+        if (irq[i] && !irq_previous[i] && !irq_by_error) begin
           irq_interval = core_cycle - irq_last_rise[i];
           if (irq_it.answered == 0 || (irq_rises[i] > 0 && irq_it.last_answer_cycle < irq_last_rise[i] - 16))
-            fail($sformatf("irq[%0d] raised with no new event", i));
-          if (irq_rises[i] > 0 && irq_it.imod > 0 && irq_interval < 32 * (irq_it.imod - 1))
+            fail($sformatf("irq[%0d] raised with no new event and no error", i));
+          if (irq_rises[i] > 0 && irq_it.imod > 0 && irq_interval < 32 * irq_it.imod + 1)
             fail($sformatf("irq[%0d] raised %0d cycles after the last, IMOD %0d allows no less than %0d",
-                           i, irq_interval, irq_it.imod, 32 * (irq_it.imod - 1)));
+                           i, irq_interval, irq_it.imod, 32 * irq_it.imod + 1));
           if (irq_rises[i] > 1) begin
             if (irq_min_interval[i] == 0 || irq_interval < irq_min_interval[i]) irq_min_interval[i] = irq_interval;
             if (irq_interval > irq_max_interval[i]) irq_max_interval[i] = irq_interval;
@@ -979,7 +1049,6 @@ module xhc_engine_tb;
           irq_last_rise[i] = core_cycle;
           irq_pending_since[i] = -1;
         end
-        if (irq[i] && !irq_it.ie && core_cycle > irq_it.ie_cycle + 16) fail($sformatf("irq[%0d] high with IE clear", i));
 
         // a pending event must raise IP once the moderation counter has run out
         if (irq[i]) irq_high_cycle[i] = core_cycle;
@@ -1000,6 +1069,15 @@ module xhc_engine_tb;
     irq_previous <= irq;
   end
 
+  // An edge check that misses is listed and the run goes on, so that one wrong edge does not hide the
+  // checks behind it. finish_run fails the run on any miss.
+  string edge_misses[$];
+
+  function automatic void edge_miss(string reason);
+    $display("[%0t] BENCH MISS %s", $time, reason);
+    edge_misses.push_back(reason);
+  endfunction
+
   // progress, end of run and checks common to every test
   task automatic wait_done(longint limit, string what);
     longint start = core_cycle;
@@ -1112,6 +1190,7 @@ module xhc_engine_tb;
              u_link0.in_requests + u_link1.in_requests, u_memory.reads, u_memory.writes, u_bridge.checked,
              model.lite_errors);
     $display("irq rises %0d %0d %0d %0d", irq_rises[0], irq_rises[1], irq_rises[2], irq_rises[3]);
+    if (edge_misses.size() > 0) fail($sformatf("%0d edge checks missed, the first: %s", edge_misses.size(), edge_misses[0]));
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1259,6 +1338,7 @@ module xhc_engine_tb;
     longint start;
     bit placed = 0;
     bit status_posted = 0;
+    check_reset_with_error("core");
     cfg_link_stall = 10;
     streams_start(10, 4096, 2);
     for (int s = 0; s < 4; s++) begin
@@ -1458,6 +1538,7 @@ module xhc_engine_tb;
     longint start;
     longint taken = 0;
     int offset = -1;
+    check_reset_with_error("link");
     streams_start(12, 4096, 2);
     wait_stream_bytes(8192, 100000);
     start = core_cycle;
@@ -1547,6 +1628,7 @@ module xhc_engine_tb;
   task automatic test_reset_lite();
     logic [31:0] value;
     lite_request request;
+    check_reset_with_error("lite");
     streams_start(6, 4096, 3);
     wait_stream_bytes(4096, 100000);
     check_run_cleared(6);
@@ -1658,6 +1740,7 @@ module xhc_engine_tb;
   task automatic test_reset_bridge();
     longint first_seen;
     if (test_mode) test_mode_phase();
+    check_reset_with_error("bridge");
     first_seen = u_bridge.first_after_release;
     streams_start(6, 4096, 2);
     wait_stream_bytes(6000, 100000);
@@ -1902,10 +1985,7 @@ module xhc_engine_tb;
   // a failed segment table read sets ERR and RING_ERROR of its interrupter; software clears ERR
   task automatic check_table_error(int index);
     logic [31:0] value;
-    longint unsigned table_base = model.alloc(64, 64);
-    model.zero(table_base, 64);
-    model.mark_error(table_base, 64);
-    model.table_line[table_base >> 6] = 1;
+    longint unsigned table_base = model.failing_table(index);
     reg_write(intr_reg(REG_ERSTSZ, index), 32'd1);
     reg_write(intr_reg(REG_ERSTBA_LO, index), table_base[31:0]);
     reg_write(intr_reg(REG_ERSTBA_HI, index), table_base[63:32]);
@@ -1917,6 +1997,7 @@ module xhc_engine_tb;
     if (value[8 + index] != 1'b1)
       fail($sformatf("STATUS %h after the segment table read of interrupter %0d failed", value, index));
     reg_write(intr_reg(REG_IMAN, index), 32'h0000_0004);
+    model.intr[index].err = 0;
     reg_read(intr_reg(REG_IMAN, index), value);
     if (value[2] != 1'b0) fail($sformatf("IMAN %0d reads %h after ERR was cleared", index, value));
   endtask
@@ -2204,6 +2285,575 @@ module xhc_engine_tb;
     finish_run(100000);
   endtask
 
+  // IMAN of one interrupter, written with the core_clk edges at which its data and its response were taken
+  task automatic iman_write(input int index, input logic [2:0] bits, output longint w_cycle, output longint b_cycle);
+    interrupter_state it = model.intr[index];
+    lite_request request;
+    it.ie = bits[1];
+    it.ie_cycle = 64'h0FFF_FFFF_FFFF;
+    request = lite_post(1, intr_reg(REG_IMAN, index), {29'd0, bits});
+    request.sets_ie = index;
+    if (bits[0]) request.clears_ip = index;
+    lite_wait(request);
+    w_cycle = request.w_cycle;
+    b_cycle = request.b_cycle;
+  endtask
+
+  task automatic expect_iman(int index, logic [2:0] bits, string when);
+    logic [31:0] value;
+    reg_read(intr_reg(REG_IMAN, index), value);
+    if (value[2:0] != bits) fail($sformatf("IMAN %0d reads %h %s, %b expected in bits 2:0", index, value, when, bits));
+  endtask
+
+  task automatic wait_error(input int index, input int errors, output longint error_cycle);
+    longint start = core_cycle;
+    while (model.intr[index].errors == errors) begin
+      wait_core(1);
+      if (core_cycle - start > 4000) fail($sformatf("no error response on a ring access of interrupter %0d", index));
+    end
+    error_cycle = model.intr[index].error_cycle;
+  endtask
+
+  // restart a ring on a segment table whose read fails
+  task automatic table_error(input int index, output longint error_cycle, output longint unsigned table_base);
+    int errors = model.intr[index].errors;
+    table_base = model.failing_table(index);
+    reg_write(intr_reg(REG_ERSTSZ, index), 32'd1);
+    reg_write(intr_reg(REG_ERSTBA_LO, index), table_base[31:0]);
+    reg_write(intr_reg(REG_ERSTBA_HI, index), table_base[63:32]);
+    wait_error(index, errors, error_cycle);
+  endtask
+
+  function automatic void expect_others_still(int index, int changes[4], string what);
+    for (int j = 0; j < 4; j++) begin
+      if (j != index && irq_changes[j] != changes[j]) fail($sformatf("irq[%0d] moved on %s of interrupter %0d", j, what, index));
+    end
+  endfunction
+
+  // ERR raises the line right after the third edge past the error response, and no other line moves
+  task automatic expect_error_rise(int index, longint error_cycle, int changes[4]);
+    while (core_cycle < error_cycle + 8) wait_core(1);
+    if (!irq[index] || irq_changes[index] != changes[index] + 1 || irq_rise_edge[index] != error_cycle + 3)
+      fail($sformatf("irq[%0d] is %0d after %0d changes, last rise after edge %0d; the error response was taken at edge %0d, so one rise after edge %0d expected",
+                     index, irq[index], irq_changes[index] - changes[index], irq_rise_edge[index], error_cycle,
+                     error_cycle + 3));
+    expect_others_still(index, changes, "an error");
+  endtask
+
+  task automatic expect_line_still(int index, bit level, int changes[4], int cycles, string what);
+    wait_core(cycles);
+    if (irq[index] != level || irq_changes[index] != changes[index])
+      fail($sformatf("irq[%0d] is %0d after %0d changes %s, %0d expected without a change", index, irq[index],
+                     irq_changes[index] - changes[index], what, level));
+    expect_others_still(index, changes, what);
+  endtask
+
+  // A register write takes effect at the first edge after its W handshake and the line follows one
+  // edge later.
+  task automatic expect_write_change(int index, bit level, longint w_cycle, longint b_cycle, int changes[4],
+                                     string what);
+    longint changed;
+    while (core_cycle < w_cycle + 6 || core_cycle < b_cycle + 2) wait_core(1);
+    changed = level ? irq_rise_edge[index] : irq_fall_edge[index];
+    if (irq[index] != level || irq_changes[index] != changes[index] + 1)
+      fail($sformatf("irq[%0d] is %0d after %0d changes since %s, one change to %0d expected", index, irq[index],
+                     irq_changes[index] - changes[index], what, level));
+    if (changed != w_cycle + 2)
+      edge_miss($sformatf("irq[%0d] went %0d after edge %0d for %s, whose W handshake was at edge %0d, so after edge %0d expected",
+                          index, level, changed, what, w_cycle, w_cycle + 2));
+    expect_others_still(index, changes, what);
+  endtask
+
+  // With the counter at zero, IP is set at the fourth edge after the event's write response and the
+  // line follows at the fifth.
+  task automatic expect_event_rise(int index, string what);
+    interrupter_state it = model.intr[index];
+    if (irq_rise_edge[index] != it.last_answer_cycle + 5)
+      edge_miss($sformatf("irq[%0d] rose after edge %0d for %s, whose write response was taken at edge %0d, so after edge %0d expected",
+                          index, irq_rise_edge[index], what, it.last_answer_cycle, it.last_answer_cycle + 5));
+  endtask
+
+  // An error on each interrupter's segment table read with IE set, cleared by software; then the same
+  // with IE clear, where the line waits for IE.
+  task automatic check_error_interrupts();
+    longint error_cycle;
+    longint w_cycle;
+    longint b_cycle;
+    longint unsigned table_base;
+    logic [31:0] value;
+    int changes[4];
+    quiet_software();
+    lite_sync();
+    for (int i = 0; i < 4; i++) iman_write(i, 3'b010, w_cycle, b_cycle);
+    wait_core(8);
+    if (irq != 4'd0) fail($sformatf("irq %b with IE set and nothing pending", irq));
+
+    for (int i = 0; i < 4; i++) begin
+      changes = irq_changes;
+      table_error(i, error_cycle, table_base);
+      expect_error_rise(i, error_cycle, changes);
+      expect_iman(i, 3'b110, "after its segment table read failed");
+      reg_read(REG_STATUS, value);
+      if (value[11:8] != 4'(1 << i)) fail($sformatf("STATUS %h after the segment table read of interrupter %0d failed", value, i));
+      changes = irq_changes;
+      iman_write(i, 3'b110, w_cycle, b_cycle);
+      model.intr[i].err = 0;
+      expect_write_change(i, 0, w_cycle, b_cycle, changes, $sformatf("the write clearing ERR of interrupter %0d", i));
+      expect_iman(i, 3'b010, "after ERR was cleared");
+    end
+    $display("[%0t] ERR on each interrupter: irq three edges after the error response, down after edge %0d for a W handshake at edge %0d",
+             $time, irq_fall_edge[3], w_cycle);
+
+    // IE clear: ERR is set and read, and the line rises only once IE is set
+    iman_write(2, 3'b000, w_cycle, b_cycle);
+    changes = irq_changes;
+    table_error(2, error_cycle, table_base);
+    expect_line_still(2, 0, changes, 40, "after an error with IE clear");
+    expect_iman(2, 3'b100, "after an error with IE clear");
+    iman_write(2, 3'b010, w_cycle, b_cycle);
+    expect_write_change(2, 1, w_cycle, b_cycle, changes, "the write setting IE of interrupter 2 with ERR set");
+    expect_iman(2, 3'b110, "after IE was set");
+    changes = irq_changes;
+    iman_write(2, 3'b000, w_cycle, b_cycle);
+    expect_write_change(2, 0, w_cycle, b_cycle, changes, "the write clearing IE of interrupter 2 with ERR set");
+    expect_iman(2, 3'b100, "after IE was cleared");
+    changes = irq_changes;
+    iman_write(2, 3'b100, w_cycle, b_cycle);
+    model.intr[2].err = 0;
+    expect_line_still(2, 0, changes, 8, "after ERR was cleared with IE clear");
+    expect_iman(2, 3'b000, "after ERR was cleared with IE clear");
+
+    check_event_write_error();
+    check_error_moderation();
+    check_error_against_clear();
+    check_restart_against_table_read();
+
+    // back to the reset state of IMAN for the event ring test
+    for (int i = 0; i < 4; i++) iman_write(i, 3'b001, w_cycle, b_cycle);
+    wait_core(4);
+    if (irq != 4'd0) fail($sformatf("irq %b with IE clear on every interrupter", irq));
+    service_on = 1;
+  endtask
+
+  // An event write fails while IP already holds the line: the event is lost, ERR is set, clearing ERR
+  // leaves the line to IP, and the next event takes the lost one's slot.
+  task automatic check_event_write_error();
+    interrupter_state it = model.intr[0];
+    longint error_cycle;
+    longint w_cycle;
+    longint b_cycle;
+    longint start;
+    longint unsigned slot;
+    int changes[4];
+    interrupter_start(0, '{8}, 0, 1);
+    endpoint_start(24, 0, 0, 0, '{8}, '{0});
+    set_run(1);
+    add_trb(24, 64, 1);
+    doorbell(24);
+    start = core_cycle;
+    while (!(it.answered == 1 && irq[0])) begin
+      wait_core(4);
+      if (core_cycle - start > 4000) fail("no interrupt for the first event of interrupter 0");
+    end
+    expect_event_rise(0, "the first event of interrupter 0");
+
+    slot = it.enq_ptr;
+    model.fail_beat(slot);
+    changes = irq_changes;
+    add_trb(24, 64, 1);
+    doorbell(24);
+    wait_error(0, it.errors, error_cycle);
+    model.heal_beat(slot);
+    expect_line_still(0, 1, changes, 8, "after an event write failed with IP set");
+    if (it.answered != 1) fail("failed event write counted as a written event");
+    expect_iman(0, 3'b111, "after an event write failed with IP set");
+    iman_write(0, 3'b110, w_cycle, b_cycle);
+    it.err = 0;
+    expect_line_still(0, 1, changes, 40, "after ERR was cleared with IP set");
+    expect_iman(0, 3'b011, "after ERR was cleared with IP set");
+    iman_write(0, 3'b011, w_cycle, b_cycle);
+    expect_write_change(0, 0, w_cycle, b_cycle, changes, "the write clearing IP of interrupter 0");
+    expect_iman(0, 3'b010, "after IP was cleared");
+
+    // the lost event's slot is used again
+    add_trb(24, 64, 1);
+    doorbell(24);
+    wait_done(4000, "event after a failed event write");
+    if (it.written != 2 || model.get_beat(slot >> 4) == '0)
+      fail($sformatf("interrupter 0: %0d events written, slot %h of the lost event not used again", it.written, slot));
+    $display("[%0t] event write failed at edge %0d with IP set: line held by IP, slot %h used again", $time, error_cycle, slot);
+
+    // two events in a row, the first write fails and the second takes its slot
+    iman_write(0, 3'b011, w_cycle, b_cycle);
+    wait_core(8);
+    slot = it.enq_ptr;
+    model.fail_beat(slot, 1);
+    changes = irq_changes;
+    add_trb(24, 64, 1);
+    add_trb(24, 64, 1);
+    doorbell(24);
+    wait_error(0, it.errors, error_cycle);
+    wait_done(4000, "event after a failed event write in a row");
+    if (it.written != 3 || it.answered != 3 || model.get_beat(slot >> 4) == '0)
+      fail($sformatf("interrupter 0: %0d events written and %0d answered after two in a row, the first lost; slot %h %s",
+                     it.written, it.answered, slot, choose(model.get_beat(slot >> 4) == '0, "empty", "written")));
+    if (it.last_answer_cycle <= error_cycle)
+      fail($sformatf("second event of a pair answered at edge %0d, not after the lost one at edge %0d", it.last_answer_cycle,
+                     error_cycle));
+    while (!irq[0]) begin
+      wait_core(1);
+      if (core_cycle > it.last_answer_cycle + 40) fail("irq[0] low after the failed write and the event behind it");
+    end
+    changes = irq_changes;
+    iman_write(0, 3'b111, w_cycle, b_cycle);
+    it.err = 0;
+    expect_write_change(0, 0, w_cycle, b_cycle, changes, "the write clearing IP and ERR of interrupter 0");
+    $display("[%0t] two events in a row, the first write failed at edge %0d: the second written into slot %h, answered at edge %0d",
+             $time, error_cycle, slot, it.last_answer_cycle);
+  endtask
+
+  // ERR with an event pending behind the moderation counter: the error raises the line at once, and IP
+  // is set when the counter runs out, as it would have been without the error.
+  task automatic check_error_moderation();
+    interrupter_state it = model.intr[1];
+    int imod = 24;
+    longint error_cycle;
+    longint w_cycle;
+    longint b_cycle;
+    longint start;
+    longint first_rise;
+    longint second_rise;
+    longint unsigned slot;
+    int seg;
+    bit ccs;
+    int changes[4];
+    interrupter_start(1, '{16}, imod, 1);
+    endpoint_start(25, 0, 1, 1, '{16}, '{0});
+    changes = irq_changes;
+    add_trb(25, 64, 1);
+    doorbell(25);
+    start = core_cycle;
+    while (!(it.answered == 1 && irq_changes[1] != changes[1])) begin
+      wait_core(1);
+      if (core_cycle - start > 4000) fail("no interrupt for the first event of interrupter 1");
+    end
+    first_rise = irq_rise_edge[1];
+    expect_event_rise(1, "the first event of interrupter 1");
+    iman_write(1, 3'b011, w_cycle, b_cycle);
+    wait_core(4);
+    if (irq[1]) fail("irq[1] high after IP was cleared");
+
+    // two events, the second one's write fails
+    seg = it.enq_seg;
+    slot = it.enq_ptr;
+    ccs = it.enq_ccs;
+    it.next_position(seg, slot, ccs);
+    model.fail_beat(slot);
+    changes = irq_changes;
+    add_trb(25, 64, 1);
+    add_trb(25, 64, 1);
+    doorbell(25);
+    wait_error(1, it.errors, error_cycle);
+    model.heal_beat(slot);
+    if (it.answered != 2) fail($sformatf("interrupter 1: %0d events answered before the failed write, 2 expected", it.answered));
+    if (error_cycle + 3 > first_rise + 32 * (imod - 1) - 8)
+      fail($sformatf("bench: event write error at edge %0d, too late in the moderation interval from edge %0d",
+                     error_cycle, first_rise));
+    expect_error_rise(1, error_cycle, changes);
+    expect_iman(1, 3'b110, "after an event write failed with an event held by moderation");
+    changes = irq_changes;
+    iman_write(1, 3'b110, w_cycle, b_cycle);
+    it.err = 0;
+    expect_write_change(1, 0, w_cycle, b_cycle, changes, "the write clearing ERR of interrupter 1");
+
+    // IP at the end of the interval that the first interrupt started
+    changes = irq_changes;
+    start = core_cycle;
+    while (irq_changes[1] == changes[1]) begin
+      wait_core(1);
+      if (core_cycle - start > 32 * imod + 200) fail("held event of interrupter 1 never raised IP after the error");
+    end
+    second_rise = irq_rise_edge[1];
+    if (second_rise - first_rise != 32 * imod + 1)
+      edge_miss($sformatf("irq[1] rose for the held event %0d cycles after the first interrupt, IMOD %0d gives %0d",
+                          second_rise - first_rise, imod, 32 * imod + 1));
+    expect_iman(1, 3'b011, "after the moderation interval");
+    iman_write(1, 3'b011, w_cycle, b_cycle);
+    $display("[%0t] ERR during moderation: irq at edge %0d, three after the error; IP %0d cycles after the first interrupt (IMOD %0d)",
+             $time, error_cycle + 3, second_rise - first_rise, imod);
+    add_trb(25, 64, 1);
+    doorbell(25);
+    wait_done(4000, "event after a failed event write");
+  endtask
+
+  // The error response and a write of 1 to ERR land on one register edge: the error wins and ERR stays
+  // set. The write takes effect at the first edge after its W handshake and the error at the second
+  // after its response, and the fabric's read latency moves the error one edge at a time against the write.
+  task automatic check_error_against_clear();
+    interrupter_state it = model.intr[3];
+    int latency = u_memory.read_latency;
+    int shift = 0;
+    int shift_met = 0;
+    bit met = 0;
+    bit clear_first = 0;
+    bit clear_later = 0;
+    longint error_cycle;
+    longint w_cycle;
+    longint b_cycle;
+    longint unsigned table_base;
+    logic [31:0] value;
+    int changes[4];
+    iman_write(3, 3'b010, w_cycle, b_cycle);
+    changes = irq_changes;
+    table_error(3, error_cycle, table_base);
+    expect_error_rise(3, error_cycle, changes);
+    irq_exact[3] = 1;
+    for (int trial = 0; trial < 8 && !(met && clear_first && clear_later); trial++) begin
+      int errors = it.errors;
+      int first = irq_log_edge[3].size();
+      longint clear_edge;
+      longint set_edge;
+      longint expect_edge[$];
+      bit expect_level[$];
+      bit err_after;
+      lite_request request;
+      u_memory.read_latency = latency + shift;
+      request = lite_post(1, intr_reg(REG_ERSTBA_HI, 3), table_base[63:32]);
+      lite_wait(request);
+      wait_core(100);
+      iman_write(3, 3'b110, w_cycle, b_cycle);
+      wait_error(3, errors, error_cycle);
+      clear_edge = w_cycle + 1;
+      set_edge = error_cycle + 2;
+      while (core_cycle < clear_edge + 8 || core_cycle < set_edge + 8) wait_core(1);
+      if (clear_edge < set_edge) begin
+        expect_edge = '{clear_edge + 1, set_edge + 1};
+        expect_level = '{0, 1};
+        err_after = 1;
+        clear_first = 1;
+      end else if (clear_edge == set_edge) begin
+        err_after = 1;
+        met = 1;
+        shift_met = shift;
+      end else begin
+        expect_edge = '{clear_edge + 1};
+        expect_level = '{0};
+        err_after = 0;
+        clear_later = 1;
+      end
+      if (irq_log_edge[3].size() - first != expect_edge.size())
+        edge_miss($sformatf("irq[3] changed %0d times with the error at edge %0d and the ERR clear at edge %0d, %0d expected",
+                            irq_log_edge[3].size() - first, set_edge, clear_edge, expect_edge.size()));
+      else
+        foreach (expect_edge[k]) begin
+          if (irq_log_edge[3][first + k] != expect_edge[k] || irq_log_level[3][first + k] != expect_level[k])
+            edge_miss($sformatf("irq[3] went %0d after edge %0d with the error at edge %0d and the ERR clear at edge %0d, %0d after edge %0d expected",
+                                irq_log_level[3][first + k], irq_log_edge[3][first + k], set_edge, clear_edge,
+                                expect_level[k], expect_edge[k]));
+        end
+      reg_read(intr_reg(REG_IMAN, 3), value);
+      if (value[1:0] != 2'b10) fail($sformatf("IMAN 3 reads %h in the same-edge trials, IE alone expected in bits 1:0", value));
+      if (value[2] != err_after)
+        edge_miss($sformatf("IMAN 3 reads %h with the error at edge %0d and the ERR clear at edge %0d, ERR %0d expected",
+                            value, set_edge, clear_edge, err_after));
+      it.err = value[2];
+      $display("[%0t] ERR set at edge %0d, cleared by software at edge %0d: ERR %0d, irq changes %0d (expected ERR %0d, %0d changes)",
+               $time, set_edge, clear_edge, value[2], irq_log_edge[3].size() - first, err_after, expect_edge.size());
+
+      // ERR back for the next trial
+      if (!value[2]) begin
+        errors = it.errors;
+        first = irq_log_edge[3].size();
+        request = lite_post(1, intr_reg(REG_ERSTBA_HI, 3), table_base[63:32]);
+        wait_error(3, errors, error_cycle);
+        wait_core(8);
+        if (irq_log_edge[3].size() != first + 1 || irq_log_edge[3][first] != error_cycle + 3 || !irq[3])
+          fail($sformatf("irq[3] did not rise after edge %0d for the error at edge %0d", error_cycle + 3, error_cycle));
+      end
+
+      // aim at the same edge, then at the side not yet seen
+      if (!met) shift += int'(clear_edge - set_edge);
+      else if (!clear_first) shift = shift_met + 1;
+      else shift = shift_met - 1;
+    end
+    u_memory.read_latency = latency;
+    if (!(met && clear_first && clear_later))
+      fail("the error response and the ERR clear did not meet on one edge, with both sides seen, in 8 trials");
+    changes = irq_changes;
+    iman_write(3, 3'b110, w_cycle, b_cycle);
+    it.err = 0;
+    expect_write_change(3, 0, w_cycle, b_cycle, changes, "the last write clearing ERR of interrupter 3");
+    irq_exact[3] = 0;
+    expect_iman(3, 3'b010, "at the end of the same-edge trials");
+  endtask
+
+  // ERSTBA high written again while the segment table read that the first write started is in flight,
+  // and that read fails. Its response comes first and sets ERR, then the restart reads entry 0 again
+  // and the ring runs. The table line fails only for the first read.
+  task automatic check_restart_against_table_read();
+    interrupter_state it = model.intr[2];
+    int latency = u_memory.read_latency;
+    int errors = it.errors;
+    int reads;
+    longint first_read;
+    longint error_cycle;
+    longint w_cycle;
+    longint b_cycle;
+    longint restart_w;
+    longint start;
+    longint unsigned table_base;
+    lite_request request;
+    int changes[4];
+    iman_write(2, 3'b010, w_cycle, b_cycle);
+    model.interrupter_setup(2, '{8});
+    table_base = it.table_base;
+    model.mark_error(table_base, 16);
+    it.imod = 0;
+    reg_write(intr_reg(REG_IMOD, 2), 32'd0);
+    reg_write(intr_reg(REG_ERSTSZ, 2), 32'd1);
+    reg_write(intr_reg(REG_ERDP_HI, 2), it.seg_base[0][63:32]);
+    reg_write(intr_reg(REG_ERDP_LO, 2), it.seg_base[0][31:0]);
+    reg_write(intr_reg(REG_ERSTBA_LO, 2), table_base[31:0]);
+    lite_sync();
+    it.start();
+    u_memory.read_latency = 200;
+    reads = it.table_reads;
+    changes = irq_changes;
+    reg_write(intr_reg(REG_ERSTBA_HI, 2), table_base[63:32]);
+
+    // first read out, then the restart
+    start = core_cycle;
+    while (it.table_reads == reads) begin
+      wait_core(1);
+      if (core_cycle - start > 400) fail("no segment table read of interrupter 2 after ERSTBA high was written");
+    end
+    first_read = it.table_read_cycle;
+    model.error_line.delete(table_base >> 6);
+    request = lite_post(1, intr_reg(REG_ERSTBA_HI, 2), table_base[63:32]);
+    lite_wait(request);
+    restart_w = request.w_cycle;
+    wait_error(2, errors, error_cycle);
+    u_memory.read_latency = latency;
+    if (restart_w >= error_cycle - 2)
+      fail($sformatf("bench: restart written at edge %0d, not while the table read of edge %0d was in flight (response at edge %0d)",
+                     restart_w, first_read, error_cycle));
+    if (it.table_reads != reads + 1)
+      fail($sformatf("interrupter 2: %0d segment table reads before the response of the first, taken at edge %0d",
+                     it.table_reads - reads, error_cycle));
+    expect_error_rise(2, error_cycle, changes);
+
+    // entry 0 read again after the response
+    start = core_cycle;
+    while (it.table_reads == reads + 1) begin
+      wait_core(1);
+      if (core_cycle - start > 400) fail("interrupter 2: no segment table read for the restart after the failed one");
+    end
+    if (it.table_read_addr != table_base || it.table_read_cycle <= error_cycle)
+      fail($sformatf("interrupter 2: restart read %h at edge %0d, entry 0 at %h after edge %0d expected", it.table_read_addr,
+                     it.table_read_cycle, table_base, error_cycle));
+    expect_iman(2, 3'b110, "after the table read failed under a restart");
+
+    // the ring runs, and the line follows IP once ERR is cleared
+    changes = irq_changes;
+    iman_write(2, 3'b110, w_cycle, b_cycle);
+    it.err = 0;
+    expect_write_change(2, 0, w_cycle, b_cycle, changes, "the write clearing ERR of interrupter 2 after the restart");
+    changes = irq_changes;
+    endpoint_start(26, 0, 0, 2, '{8}, '{0});
+    add_trb(26, 64, 1);
+    doorbell(26);
+    wait_done(4000, "event after the restart against a table read");
+    start = core_cycle;
+    while (irq_changes[2] == changes[2]) begin
+      wait_core(1);
+      if (core_cycle - start > 400) fail("irq[2] not raised for the first event after the restart");
+    end
+    if (it.written != 1 || it.answered != 1)
+      fail($sformatf("interrupter 2: %0d events written after the restart, 1 expected", it.written));
+    expect_event_rise(2, "the first event after the restart");
+    expect_iman(2, 3'b011, "after the first event of the restarted ring");
+    $display("[%0t] restart against a table read: read at edge %0d, restart W at edge %0d, error at edge %0d, entry 0 read again at edge %0d, event answered at edge %0d",
+             $time, first_read, restart_w, error_cycle, it.table_read_cycle, it.last_answer_cycle);
+  endtask
+
+  // A reset alone with ERR and IE set on interrupter 1, then a read of IMAN 1 offered in the first
+  // cycle after the reset input rises: the core reset clears IMAN and drops irq as it asserts, the
+  // others leave both alone.
+  task automatic check_reset_with_error(string kind);
+    longint error_cycle;
+    longint w_cycle;
+    longint b_cycle;
+    longint release_cycle;
+    longint unsigned table_base;
+    logic [31:0] value;
+    logic [1:0] resp;
+    bit done;
+    int changes[4];
+    quiet_software();
+    lite_sync();
+    iman_write(1, 3'b010, w_cycle, b_cycle);
+    changes = irq_changes;
+    table_error(1, error_cycle, table_base);
+    expect_error_rise(1, error_cycle, changes);
+    lite_sync();
+    changes = irq_changes;
+    case (kind)
+      "core": begin
+        wait_core(1);
+        #(0.37);
+        model.core_reset();
+        core_rst_n = 1'b0;
+        #(0.5);
+        if (irq != 4'd0) fail($sformatf("irq %b just after core_rst_n fell", irq));
+        for (int k = 0; k < 6; k++) begin
+          wait_core(1);
+          if (irq != 4'd0) fail($sformatf("irq %b during the core reset", irq));
+        end
+        #(0.3);
+        core_rst_n = 1'b1;
+      end
+      "link": begin
+        lite_step(0.3);
+        link_rst_n = 1'b0;
+        repeat (8) @(posedge link_clk);
+        @(posedge lite_clk);
+        #(0.3);
+        link_rst_n = 1'b1;
+      end
+      "lite": begin
+        lite_step(0.3);
+        lite_rst_n = 1'b0;
+        repeat (6) @(posedge lite_clk);
+        #(0.3);
+        lite_rst_n = 1'b1;
+      end
+      "bridge": begin
+        bridge_reset(5);
+      end
+      default: fail($sformatf("bench: unknown reset %s", kind));
+    endcase
+    release_cycle = core_cycle - 1;
+    lite_read_raw(intr_reg(REG_IMAN, 1), value, done, resp);
+    if (!done || resp != 2'b00) fail($sformatf("IMAN 1 read after the %s reset not answered OKAY", kind));
+    $display("[%0t] %s reset with ERR and IE set: IMAN 1 read offered after edge %0d, taken at edge %0d, reads %h",
+             $time, kind, release_cycle, lite_ar_cycle, value);
+    if (kind == "core") begin
+      if (value[2:0] != 3'b000) fail($sformatf("IMAN 1 reads %h after the core reset, 0 expected", value));
+      if (irq != 4'd0 || irq_changes[1] != changes[1] + 1) fail($sformatf("irq %b after the core reset", irq));
+      expect_others_still(1, changes, "a core reset");
+      check_interrupters(1, "after the core reset with ERR set");
+    end else begin
+      if (value[2:0] != 3'b110) fail($sformatf("IMAN 1 reads %h after the %s reset, ERR and IE expected", value, kind));
+      expect_line_still(1, 1, changes, 4, $sformatf("across the %s reset", kind));
+      changes = irq_changes;
+      iman_write(1, 3'b110, w_cycle, b_cycle);
+      model.intr[1].err = 0;
+      expect_write_change(1, 0, w_cycle, b_cycle, changes, $sformatf("the write clearing ERR after the %s reset", kind));
+    end
+    service_on = 1;
+  endtask
+
+
   // AXI4-Lite decode corners
   task automatic check_register_corners();
     logic [31:0] value;
@@ -2303,6 +2953,7 @@ module xhc_engine_tb;
       "parking": test_parking();
       "event_ring": begin
         check_register_corners();
+        check_error_interrupts();
         test_event_ring();
       end
       "random": begin
