--- a/tb/tbe_model.sv
+++ b/tb/tbe_model.sv
@@ -27,7 +27,7 @@
   localparam int REG_STRAY       = 'h10;
   localparam int REG_LANE        = 'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h7BE0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7BE0_0101;
 
   // Freed records and retired epochs reach the ingress decision a few
   // cycles after the credit that frees them, so stall reasons are judged
@@ -149,6 +149,18 @@
     int unsigned ring_dropped;
     int unsigned ring_lost;
 
+    // Error injection
+    logic [2:0]  inject_lane;
+    bit          inject_armed;
+    bit          inject_double;
+    bit          inject_on_retire;
+    bit          inject_repeat;
+    logic [6:0]  inject_bit_a;
+    logic [6:0]  inject_bit_b;
+    int          inject_retire_from;
+    int          retired_sent   [PIPES];
+    int unsigned injected_words [PIPES];
+
     function new();
       reset_pipe_domain();
       reset_ring_domain();
@@ -191,6 +203,8 @@
         corrected[pipe]     = 0;
         stray_credits[pipe] = 0;
         stray_reports[pipe] = 0;
+        retired_sent[pipe]   = 0;
+        injected_words[pipe] = 0;
       end
       pending_valid        = 0;
       pending_opens        = 0;
@@ -202,6 +216,14 @@
       commits_count        = 0;
       lane_full_error      = '0;
       uncorrectable        = '0;
+      inject_lane          = '0;
+      inject_armed         = 0;
+      inject_double        = 0;
+      inject_on_retire     = 0;
+      inject_repeat        = 0;
+      inject_bit_a         = '0;
+      inject_bit_b         = '0;
+      inject_retire_from   = 0;
     endfunction
 
     function void reset_ring_domain();
@@ -351,6 +373,9 @@
           end
         end
       end
+      if (inject_armed && pending.mask[inject_lane]) begin
+        inject_write(next_seq[inject_lane] - 1, pending_epoch);
+      end
       if (pending.eoe && pending_epoch != 0) begin
         close_edge[pending_epoch] = edge_;
       end
@@ -430,6 +455,8 @@
       end
       if (info.retire) begin
         retire_pos[pipe]++;
+        retired_sent[pipe] = info.seq + 1;
+        inject_retire(pipe, info.seq);
       end else begin
         shadow_pos[pipe]++;
       end
@@ -612,6 +639,87 @@
     endfunction
 
     // ==============================================================
+    // Error injection
+    // ==============================================================
+
+    // The model takes a write of INJECT when its reply arrives. The bench
+    // writes INJECT only while no record is on its way into the armed lane,
+    // and arms a retired-read injection only after the lane's last retired
+    // write, so that the model knows which word each injection takes.
+    function void write_inject(logic [31:0] value);
+      int pipe;
+      inject_lane        = value[2:0];
+      inject_armed       = value[3];
+      inject_double      = value[4];
+      inject_on_retire   = value[5];
+      inject_repeat      = value[6];
+      inject_bit_a       = value[14:8];
+      inject_bit_b       = value[22:16];
+      pipe               = int'(inject_lane);
+      inject_retire_from = retired_sent[pipe];
+      if (inject_armed && inject_on_retire && inject_uncorrectable()) begin
+        for (int index = 0; index < lane[pipe].size(); index++) begin
+          if (lane[pipe][index].seq == inject_retire_from) begin
+            retire_stop(pipe, inject_retire_from, lane[pipe][index].epoch);
+          end
+        end
+      end
+    endfunction
+
+    function logic [31:0] inject_value();
+      return {9'd0, inject_bit_b, 1'b0, inject_bit_a, 1'b0, inject_repeat, inject_on_retire, inject_double,
+              inject_armed, inject_lane};
+    endfunction
+
+    // Equal bits A and B invert one bit, a single error
+    function bit inject_uncorrectable();
+      return inject_double && inject_bit_a != inject_bit_b;
+    endfunction
+
+    // Each injection made; repeat keeps the lane armed
+    function void injection_made(int pipe);
+      injected_words[pipe]++;
+      if (!inject_repeat) begin
+        inject_armed = 0;
+      end
+    endfunction
+
+    // A double error on the retired read stops the lane before word `seq`,
+    // which is then never sent, so the injection is taken when the word is
+    // known.
+    function void retire_stop(int pipe, int seq, int epoch);
+      if (halt_seq[pipe] < 0) begin
+        expect_uncorrectable(pipe, seq, 1, epoch, 1);
+        injection_made(pipe);
+      end
+    endfunction
+
+    // A record takes its write slot in the armed lane, at place `seq`
+    function void inject_write(int seq, int epoch);
+      int pipe = int'(inject_lane);
+      if (inject_on_retire) begin
+        if (inject_uncorrectable() && seq >= inject_retire_from) begin
+          retire_stop(pipe, seq, epoch);
+        end
+        return;
+      end
+      if (!inject_uncorrectable()) begin
+        corrected[pipe] += 2;
+      end else if (halt_seq[pipe] < 0) begin
+        expect_uncorrectable(pipe, seq, 0, epoch, 0);
+      end
+      injection_made(pipe);
+    endfunction
+
+    // A retired write left the armed lane, its read corrected
+    function void inject_retire(int pipe, int seq);
+      if (inject_armed && inject_on_retire && pipe == int'(inject_lane) && seq >= inject_retire_from) begin
+        corrected[pipe]++;
+        injection_made(pipe);
+      end
+    endfunction
+
+    // ==============================================================
     // Registers
     // ==============================================================
 
--- a/tb/tbe_pipe.sv
+++ b/tb/tbe_pipe.sv
@@ -37,6 +37,9 @@
     int grant_percent  = 100;
     bit hold_egress;
 
+    // Credit latencies of the next writes applied, ahead of credit_latency
+    int credit_latencies[$];
+
     // Table port
     buffered_t buffer[$];
     int        outstanding;
@@ -77,6 +80,7 @@
     function void reset();
       buffer.delete();
       credit_due.delete();
+      credit_latencies.delete();
       copy0.delete();
       copy1.delete();
       retired_applied.delete();
@@ -290,14 +294,18 @@
 
       // Apply one write
       if (buffer.size() > 0 && $urandom_range(99) < grant_percent) begin
-        buffered_t item   = buffer.pop_front();
-        bit        target = !ingress_version;
+        buffered_t item    = buffer.pop_front();
+        bit        target  = !ingress_version;
+        int        latency = credit_latency;
         if (packets[0].version == target || packets[packets.size() - 1].version == target) begin
           report_error($sformatf("pipe %0d %s(%0d) write into copy %0d while packets use it",
                                  index, item.retire ? "R" : "S", item.epoch, target));
         end
         write_copy(target, int'(item.addr), item.word);
-        credit_due.push_back(edge_ + credit_latency);
+        if (credit_latencies.size() > 0) begin
+          latency = credit_latencies.pop_front();
+        end
+        credit_due.push_back(edge_ + latency);
         if (item.retire) begin
           if (!retired_applied.exists(item.epoch)) begin
             retired_applied[item.epoch] = 0;
--- a/tb/tbe_tb.sv
+++ b/tb/tbe_tb.sv
@@ -222,10 +222,13 @@
   // Pipe clock domain: reset mirror, ingress, links, markers, bus
   // ================================================================
 
-  // Mirror of the engine's reset synchronizer. The engine's flip-flops
-  // take the reset at an edge where `pipe_reset` was high before it.
+  // Mirror of the engine's reset synchronizer and the stage behind it.
+  // `pipe_reset` is the synchronizer's output, which clears wr_ready at the
+  // next edge. The other flip-flops take the reset one edge later, at an
+  // edge where `pipe_reset_held` was high before it.
   logic    pipe_release;
   logic    pipe_reset;
+  logic    pipe_reset_held;
   bit      pipe_reset_seen;
   bit      pipe_outputs_reset;
   bit      pipe_reset_acting;
@@ -251,9 +254,14 @@
 
   // The engine drives no write and no marker in this many cycles after
   // rst_pipe_n rises, so that no pulse from before the reset can answer one.
-  localparam int RESET_QUIET_CYCLES = 8;
+  localparam int RESET_QUIET_CYCLES = 9;
   int      edges_since_rise;
 
+  // Set from the first edge at which the outputs are held by the reset
+  // until the quiet cycles are over. A write launched before the reset
+  // acts can still be on the wire in the cycle after a three-cycle pulse.
+  bit      quiet_window;
+
   // Credits and egress reports driven while the engine is held in reset,
   // at least two edges before it leaves
   bit      strays_in_reset;
@@ -300,11 +308,13 @@
   initial begin
     pipe_release         = 1'b1;
     pipe_reset           = 1'b0;
+    pipe_reset_held      = 1'b0;
     pipe_reset_seen      = 0;
     pipe_outputs_reset   = 0;
     pipe_reset_acting    = 0;
     pipe_reset_last_edge = 0;
     edges_since_rise     = 0;
+    quiet_window         = 0;
     presented_valid      = 0;
     strays_in_reset      = 0;
     accept_phase         = -1;
@@ -342,7 +352,8 @@
     // Reset mirror
     judged             = pipe_reset_seen;
     pipe_outputs_reset = pipe_reset_acting;
-    pipe_reset_acting  = pipe_reset;
+    pipe_reset_acting  = pipe_reset_held;
+    pipe_reset_held    = pipe_reset;
     pipe_reset         = !pipe_release;
     pipe_release       = rst_pipe_n;
     if (pipe_reset_acting) begin
@@ -354,15 +365,24 @@
     end else if (edges_since_rise <= RESET_QUIET_CYCLES) begin
       edges_since_rise++;
     end
+    if (pipe_outputs_reset) begin
+      quiet_window = 1;
+    end else if (edges_since_rise > RESET_QUIET_CYCLES) begin
+      quiet_window = 0;
+    end
 
     transfer = 0;
     if (judged) begin
 
-      // Outputs held by the reset
+      // Outputs held by the reset. wr_ready is cleared one edge ahead of
+      // the other registers, so no transfer completes at an edge at which
+      // the reset acts, nor at the first edge after the last one.
+      if (pipe_reset_acting && wr_ready !== 1'b0) begin
+        report_error("wr_ready not low at an edge at which the pipe-domain reset acts");
+      end else if (pipe_outputs_reset && wr_ready !== 1'b0) begin
+        report_error("wr_ready not low at the first edge after the pipe-domain reset");
+      end
       if (pipe_outputs_reset) begin
-        if (wr_ready !== 1'b0) begin
-          report_error("wr_ready not low in reset");
-        end
         for (int pipe = 0; pipe < PIPES; pipe++) begin
           if (pipe_wr_valid[pipe] !== 1'b0 || pipe_marker_valid[pipe] !== 1'b0) begin
             report_error($sformatf("pipe %0d link or marker output not low in reset", pipe));
@@ -374,7 +394,7 @@
       end
 
       // Quiet cycles after the rise of rst_pipe_n
-      if (edges_since_rise >= 1 && edges_since_rise <= RESET_QUIET_CYCLES) begin
+      if (quiet_window && edges_since_rise >= 1 && edges_since_rise <= RESET_QUIET_CYCLES) begin
         for (int pipe = 0; pipe < PIPES; pipe++) begin
           if (pipe_wr_valid[pipe] !== 1'b0 || pipe_marker_valid[pipe] !== 1'b0) begin
             report_error($sformatf("pipe %0d write or marker in cycle %0d after rst_pipe_n rose",
@@ -383,9 +403,9 @@
         end
       end
 
-      // Write log
+      // Write log, without writes that reach pipes in reset
       for (int pipe = 0; pipe < PIPES; pipe++) begin
-        if (pipe_wr_valid[pipe] === 1'b1) begin
+        if (pipe_wr_valid[pipe] === 1'b1 && !pipe_reset_acting) begin
           write_edges[pipe].push_back(pipe_edge);
           write_retires[pipe].push_back(pipe_wr_retire[pipe]);
         end
@@ -401,8 +421,8 @@
         if (model.pending_valid && pipe_edge > model.pending_transfer_edge) begin
           model.write_slot(pipe_edge);
         end
-      end else if (accept_phase >= 0 && int'(pipe_edge % 3) == accept_phase && !pipe_outputs_reset
-                   && ready_checks_off == 0) begin
+      end else if (accept_phase >= 0 && int'(pipe_edge % 3) == accept_phase && !pipe_reset_acting
+                   && !pipe_outputs_reset && ready_checks_off == 0) begin
         if (!model.pending_valid) begin
           report_error("wr_ready low in an accept cycle with the ingress empty");
         end else if (!stall_reason()) begin
@@ -455,8 +475,8 @@
                        judged ? pipe_wr_valid[pipe] : 1'b0, pipe_wr_retire[pipe], pipe_wr_addr[pipe],
                        pipe_wr_entry[pipe], pipe_wr_opcode[pipe],
                        judged ? pipe_marker_valid[pipe] : 1'b0, pipe_marker_version[pipe]);
-      pipe_credit[pipe]         <= pipes[pipe].credit_out || (strays_in_reset && pipe_reset && !rst_pipe_n);
-      pipe_egress_valid[pipe]   <= pipes[pipe].egress_valid_out || (strays_in_reset && pipe_reset && !rst_pipe_n);
+      pipe_credit[pipe]         <= pipes[pipe].credit_out || (strays_in_reset && pipe_reset_held && !rst_pipe_n);
+      pipe_egress_valid[pipe]   <= pipes[pipe].egress_valid_out || (strays_in_reset && pipe_reset_held && !rst_pipe_n);
       pipe_egress_version[pipe] <= pipes[pipe].egress_version_out;
     end
 
@@ -772,6 +792,9 @@
     if (answered && register == REG_SCRATCH) begin
       model.scratch = value;
     end
+    if (answered && register == REG_INJECT) begin
+      model.write_inject(value);
+    end
   endtask
 
   task automatic expect_register(int register, logic [31:0] expected, logic [31:0] care = '1);
@@ -888,7 +911,7 @@
   endtask
 
   task automatic wait_pipe_reset_done();
-    while (rst_pipe_n !== 1'b1 || pipe_reset || pipe_reset_acting) begin
+    while (rst_pipe_n !== 1'b1 || pipe_reset || pipe_reset_held || pipe_reset_acting) begin
       @(negedge clk_pipe);
     end
   endtask
@@ -932,9 +955,11 @@
     end
   endtask
 
+  localparam logic [31:0] INJECT_FIELDS = 32'h007F_7F7F;
+
   function automatic logic [31:0] inject_value(int lane, bit armed, bit double_error, bit on_retire,
-                                              int bit_a, int bit_b);
-    return {9'd0, 7'(bit_b), 1'b0, 7'(bit_a), 2'd0, on_retire, double_error, armed, 3'(lane)};
+                                              int bit_a, int bit_b, bit repeated = 0);
+    return {9'd0, 7'(bit_b), 1'b0, 7'(bit_a), 1'b0, repeated, on_retire, double_error, armed, 3'(lane)};
   endfunction
 
   function automatic real marker_rate(int first, int last, int records_per_epoch);
@@ -968,7 +993,7 @@
     expect_register(REG_SCRATCH, model.scratch);
     expect_register(REG_RING_STATUS, model.ring_status_value(), 32'h00FF_FFFF);
     expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
-    expect_register(REG_INJECT, 32'd0, 32'h0000_0008);
+    expect_register(REG_INJECT, model.inject_value(), INJECT_FIELDS);
     expect_register(REG_VERSION, model.version_value({8{model.committed[0]}}, 8'h00), 32'h001F_FFFF);
     expect_register(REG_RECORDS, model.records_accepted);
     expect_register(REG_COMMITS, model.commits_count);
@@ -1013,9 +1038,9 @@
         end
         7: begin
           value = inject_value($urandom_range(7), 0, $urandom_range(1), $urandom_range(1),
-                               $urandom_range(127), $urandom_range(127));
+                               $urandom_range(127), $urandom_range(127), $urandom_range(1));
           write_register(REG_INJECT, value);
-          expect_register(REG_INJECT, value, 32'h007F_7F3F);
+          expect_register(REG_INJECT, value, INJECT_FIELDS);
         end
         8: begin
           expect_register(REG_CORRECTED + pipe, model.corrected_value(pipe), 32'h0000_FFFF);
@@ -1358,6 +1383,60 @@
     expect_link_order(0, writes_at_rise[0], "SSRR", "epoch after a reset that met a credit");
     report_first_after_reset(rise_edge, writes_at_rise, markers_at_rise);
     check_registers_quiescent();
+
+    // Resets at full ingress rate, every pipe granting each cycle, with
+    // rst_pipe_n falling in each phase of the accept cycle. E1 is the first
+    // edge to sample it low, and in phase 0 E3 is an accept edge. A record
+    // transferred at E1 to E3 is staged ahead of the reset and dropped with
+    // the others. D0 is the last edge before the rise.
+    feeder_stop = 0;
+    fork
+      feed_records(12);
+    join_none
+    for (int phase = 0; phase < 3; phase++) begin
+      longint fall_edge;
+      int     transfers_before;
+      int     first_after = -1;
+      bit     third_taken = 0;
+      string  before_rise = "";
+      pipe_wait(40);
+      while (accept_phase < 0 || int'(pipe_edge % 3) != (accept_phase + phase) % 3) begin
+        @(negedge clk_pipe);
+      end
+      fall_edge        = pipe_edge;
+      transfers_before = transfer_edges.size();
+      rst_pipe_n       = 1'b0;
+      repeat (3 + phase) @(negedge clk_pipe);
+      rst_pipe_n = 1'b1;
+      rise_edge  = pipe_edge;
+      foreach (writes_at_rise[pipe]) begin
+        writes_at_rise[pipe] = write_edges[pipe].size();
+      end
+      markers_at_rise = marker_edges.size();
+      wait_pipe_reset_done();
+      wait_markers(markers_at_rise + 1, 400);
+      for (int index = transfers_before; index < transfer_edges.size(); index++) begin
+        if (transfer_edges[index] <= rise_edge) begin
+          before_rise = {before_rise, $sformatf(" E%0d", transfer_edges[index] - fall_edge)};
+          third_taken |= transfer_edges[index] == fall_edge + 3;
+        end else if (first_after < 0) begin
+          first_after = int'(transfer_edges[index] - rise_edge);
+        end
+      end
+      $display("pipe reset in phase %0d, low for %0d cycles: transfers at%s, first transfer after the rise at D%0d",
+               phase, 3 + phase, before_rise, first_after);
+      if (phase == 0 && !third_taken) begin
+        report_error("no record transferred at E3, the accept edge before the reset acts");
+      end
+      if (first_after < 5) begin
+        report_error($sformatf("first transfer after rst_pipe_n rose at D%0d, expected D5 at the earliest", first_after));
+      end
+      report_first_after_reset(rise_edge, writes_at_rise, markers_at_rise);
+    end
+    feeder_stop = 1;
+    pipe_wait(2);
+    wait_quiescent();
+    check_registers_quiescent();
     set_pipes(4, 2, 60);
 
     // Writes outstanding
@@ -1447,6 +1526,29 @@
       report_error("no access was reported lost across forty pipe resets");
     end
 
+    // A pipe reset in mid-traffic clears repeat and the armed state: the
+    // lane's records after it are written unchanged
+    begin
+      int          lane  = $urandom_range(PIPES - 1);
+      logic [31:0] value = inject_value(lane, 1, 0, 0, $urandom_range(127), 0, 1);
+      write_register(REG_INJECT, value);
+      expect_register(REG_INJECT, value);
+      send_epoch(24, 8'hFF);
+      waited = 0;
+      while (model.injected_words[lane] < 4 && waited < 2000) begin
+        @(negedge clk_pipe);
+        waited++;
+      end
+      expect_register(REG_INJECT, value);
+      ingress_queue.delete();
+      pipe_reset_pulse(3, 6);
+      expect_register(REG_INJECT, 32'd0);
+      send_epoch(8, 8'hFF);
+      wait_quiescent();
+      expect_register(REG_CORRECTED + lane, 32'd0);
+      check_registers_quiescent();
+    end
+
     // A ring access in the first cycle after the reset ends
     pipe_reset_pulse(3);
     @(negedge clk_ring);
@@ -1468,7 +1570,7 @@
 
     write_register(REG_SCRATCH, $urandom);
     write_register(REG_INJECT, armed_value);
-    expect_register(REG_INJECT, armed_value, 32'h007F_7F3F);
+    expect_register(REG_INJECT, armed_value, INJECT_FIELDS);
     send_random_epochs(40, 16, 8'hFB);
 
     // Reset from the command word of a ring-register write
@@ -1525,14 +1627,13 @@
     // Reset during a write of INJECT; the write is done once or not at all
     ring_request(1, REG_INJECT, armed_value);
     ring_reset_after_request(1, 3, answered, reply);
-    expect_register(REG_INJECT, armed_value, 32'h007F_7F3F);
+    expect_register(REG_INJECT, armed_value, INJECT_FIELDS);
     expect_register(REG_RING_STATUS, 32'd0);
 
     // The armed injection survives, then lands on lane 2
     wait_quiescent();
     send_epoch(6, 8'hFF);
     wait_quiescent();
-    model.corrected[2] += 2;
     check_registers_quiescent();
 
     // A ring reset at every cycle of a pipe-register read, each followed by
@@ -1548,6 +1649,80 @@
     check_registers_quiescent();
   endtask
 
+  // A stray credit sampled at the edge at which a write leaves. Epoch N is
+  // one full-broadcast record, and epoch N+1 is for pipe 5 alone. Pipe 5
+  // holds its report of marker N until its link has nothing unacknowledged,
+  // reports it at edge R and sends one credit to be sampled at R + 1, the
+  // edge at which R(N) leaves. That credit is a stray. With `slow_credits`
+  // every later credit comes 25 cycles after its write and epoch N+1 holds
+  // more records than the link has credits. Otherwise the credit of R(N)
+  // comes after one cycle and that of the one S(N+1) write after a hundred,
+  // and marker N+1 must wait for it.
+  localparam int STRAY_PIPE = 5;
+
+  task automatic stray_at_launch(bit slow_credits);
+    int          markers_before;
+    int          writes_before;
+    int          epoch;
+    longint      report_edge;
+    longint      credit_edge;
+    longint      marker_edge = -1;
+    logic [31:0] stray_before;
+    read_register(REG_STRAY + STRAY_PIPE, stray_before);
+    markers_before = marker_edges.size();
+    pipes[STRAY_PIPE].hold_egress = 1;
+    ingress_queue.push_back(random_record(8'hFF, 1'b1));
+    send_epoch(slow_credits ? 12 : 1, 8'h01 << STRAY_PIPE);
+    wait_markers(markers_before + 1, 200);
+    epoch = model.committed;
+    wait_ingress_empty();
+    pipe_wait(40);
+    expect_register(REG_LANE + STRAY_PIPE, 32'd0, 32'h000F_0000);
+    if (marker_edges.size() != markers_before + 1) begin
+      report_error($sformatf("marker %0d while pipe %0d holds its report of marker %0d", epoch + 1, STRAY_PIPE, epoch));
+    end
+
+    // Report at R, stray credit at R + 1
+    writes_before = write_edges[STRAY_PIPE].size();
+    if (slow_credits) begin
+      pipes[STRAY_PIPE].credit_latency = 25;
+    end else begin
+      pipes[STRAY_PIPE].credit_latencies = '{1, 100};
+    end
+    @(negedge clk_pipe);
+    pipes[STRAY_PIPE].hold_egress = 0;
+    @(negedge clk_pipe);
+    pipes[STRAY_PIPE].stray_credits_wanted = 1;
+    report_edge = pipe_edge + 1;
+
+    // STRAY is read before any later credit could find the link empty
+    // and be counted in its place
+    pipe_wait(8);
+    if (model.stray_value(STRAY_PIPE) != stray_before + 1) begin
+      report_error($sformatf("pipe %0d sent no stray credit at edge %0d", STRAY_PIPE, report_edge + 1));
+    end
+    expect_register(REG_STRAY + STRAY_PIPE, stray_before + 1);
+    wait_quiescent();
+    pipes[STRAY_PIPE].credit_latency = 1;
+
+    // The write at R + 1 is seen by the pipe one edge later
+    if (write_edges[STRAY_PIPE].size() <= writes_before
+        || write_edges[STRAY_PIPE][writes_before] != report_edge + 2) begin
+      report_error($sformatf("R(%0d) on pipe %0d did not leave at edge %0d, one edge after its report",
+                             epoch, STRAY_PIPE, report_edge + 1));
+    end
+    credit_edge = model.get_edge(model.shadow_ack_edge, key_of(epoch + 1, STRAY_PIPE));
+    if (marker_edges.size() > markers_before + 1) begin
+      marker_edge = marker_edges[markers_before + 1];
+    end
+    $display("stray credit at the launch of R(%0d) on pipe %0d: report at edge %0d, last S(%0d) credit at %0d, marker %0d at %0d",
+             epoch, STRAY_PIPE, report_edge, epoch + 1, credit_edge, epoch + 1, marker_edge);
+    if (marker_edge != credit_edge + 4) begin
+      report_error($sformatf("marker %0d not 4 edges after the credit of the last S(%0d) write", epoch + 1, epoch + 1));
+    end
+    expect_register(REG_STRAY + STRAY_PIPE, model.stray_value(STRAY_PIPE));
+  endtask
+
   // Credits and egress reports that match nothing outstanding
   task automatic run_stray();
     int waited;
@@ -1611,6 +1786,10 @@
     wait_quiescent();
     check_registers_quiescent();
 
+    stray_at_launch(0);
+    stray_at_launch(1);
+    check_registers_quiescent();
+
     // STRAY saturates: a stray credit and a stray report on every pipe in
     // every cycle, for more cycles than a 16-bit count holds
     for (int pipe = 0; pipe < PIPES; pipe++) begin
@@ -1712,17 +1891,174 @@
   task automatic inject_on_next_record(int lane, int bit_a, bit eoe);
     write_register(REG_INJECT, inject_value(lane, 1, 0, 0, bit_a, 0));
     ingress_queue.push_back(random_record(8'h01 << lane, eoe));
-    model.corrected[lane] += 2;
+  endtask
+
+  // One double error, on the write or on the retired read. The lane stops
+  // at the word that holds it, no later marker is injected, and a pipe
+  // reset recovers. The model finds that word from INJECT, and must find
+  // the one that the case is built for.
+  task automatic double_error(int lane, bit on_retire, bit repeated);
+    int bit_a = $urandom_range(127);
+    int bit_b = (bit_a + 1 + $urandom_range(125)) % 128;
+    int epoch;
+    int seq;
+    if (!on_retire) begin
+      send_epoch(5, 8'hFF);
+      void'(ingress_queue.pop_back());
+      ingress_queue.push_back(random_record(8'hFF, 1'b0));
+      wait_ingress_empty();
+      write_register(REG_INJECT, inject_value(lane, 1, 1, 0, bit_a, bit_b, repeated));
+      epoch = model.open_epoch;
+    end else begin
+      write_register(REG_INJECT, inject_value(lane, 1, 1, 1, bit_a, bit_b, repeated));
+      epoch = model.last_epoch + 1;
+    end
+    seq = model.next_seq[lane];
+    send_epoch(7, 8'hFF);
+    send_epoch(6, 8'hFF);
+    wait_ingress_empty();
+    if (model.halt_seq[lane] != seq || model.halt_retire[lane] != on_retire || model.block_from_epoch != epoch) begin
+      report_error($sformatf("model stops lane %0d at word %0d in epoch %0d, expected word %0d in epoch %0d",
+                             lane, model.halt_seq[lane], model.block_from_epoch, seq, epoch));
+    end
+    pipe_wait(300);
+    if (!on_retire) begin
+      for (int pipe = 0; pipe < PIPES; pipe++) begin
+        if (pipe != lane && model.get_count(model.shadow_acked, key_of(epoch, pipe)) != model.count_of(epoch, pipe)) begin
+          report_error($sformatf("pipe %0d did not finish its shadow writes beside stopped lane %0d", pipe, lane));
+        end
+      end
+    end
+    expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
+    expect_register(REG_INJECT, model.inject_value(), INJECT_FIELDS);
+    ingress_queue.delete();
+    pipe_reset_pulse(4, 8);
+    expect_register(REG_INJECT, 32'd0);
+    wait_quiescent();
+  endtask
+
+  // Records of one epoch, every other one in `lane` and the rest kept out
+  // of it; returns the number in the lane
+  function automatic int send_alternate(int lane, int count, bit eoe);
+    for (int index = 0; index < count; index++) begin
+      logic [7:0] mask;
+      mask       = random_mask(8'hFF);
+      mask[lane] = index % 2 == 0;
+      ingress_queue.push_back(random_record(mask, eoe && index == count - 1));
+    end
+    return (count + 1) / 2;
+  endfunction
+
+  // Waits for `count` writes on one link after its first `first`
+  task automatic wait_writes(int pipe, int first, int count);
+    int waited = 0;
+    while (write_edges[pipe].size() < first + count && waited < 2000) begin
+      @(negedge clk_pipe);
+      waited++;
+    end
+    if (write_edges[pipe].size() != first + count) begin
+      report_error($sformatf("pipe %0d: %0d writes, expected %0d", pipe, write_edges[pipe].size() - first, count));
+    end
+  endtask
+
+  // Injections that stay armed: INJECT bit 6
+  task automatic repeat_injections();
+    logic [31:0] value;
+    int          lane  = $urandom_range(PIPES - 1);
+    int          other = (lane + 1 + $urandom_range(PIPES - 2)) % PIPES;
+    int          transfers;
+    int          writes;
+    int          words;
+    int unsigned corrected_before;
+    int unsigned other_before;
+    int unsigned injected_before;
+
+    // Armed while no record is accepted, so that no clock gate is open but
+    // that of the INJECT register. Records sent long after still take the
+    // injection.
+    wait_quiescent();
+    transfers = transfer_edges.size();
+    value     = inject_value(lane, 1, 0, 0, $urandom_range(127), 0, 1);
+    write_register(REG_INJECT, value);
+    if (transfer_edges.size() != transfers || presented_valid || wr_valid !== 1'b0) begin
+      report_error("record offered during the write of INJECT");
+    end
+    pipe_wait(200);
+    expect_register(REG_INJECT, value, INJECT_FIELDS);
+
+    // On the write: every word of the lane is corrected on its shadow read,
+    // counted while the epoch is still open, and again on its retired read
+    for (int round = 0; round < 3; round++) begin
+      corrected_before = model.corrected[lane];
+      injected_before  = model.injected_words[lane];
+      writes           = write_edges[lane].size();
+      words            = send_alternate(lane, 8, 0);
+      wait_ingress_empty();
+      wait_writes(lane, writes, words);
+      if (model.injected_words[lane] - injected_before != words) begin
+        report_error($sformatf("model injected %0d of %0d words in lane %0d", model.injected_words[lane] - injected_before,
+                               words, lane));
+      end
+      expect_register(REG_CORRECTED + lane, corrected_before + words, 32'h0000_FFFF);
+      expect_register(REG_INJECT, value, INJECT_FIELDS);
+      ingress_queue.push_back(random_record(8'h00, 1'b1));
+      wait_quiescent();
+      expect_register(REG_CORRECTED + lane, model.corrected_value(lane), 32'h0000_FFFF);
+      if (model.corrected[lane] != corrected_before + 2 * words) begin
+        report_error($sformatf("model counts %0d corrections in lane %0d, expected %0d", model.corrected[lane], lane,
+                               corrected_before + 2 * words));
+      end
+    end
+
+    // A write with bit 3 clear disarms, though repeat stays set
+    value = inject_value(lane, 0, 0, 0, value[14:8], 0, 1);
+    write_register(REG_INJECT, value);
+    expect_register(REG_INJECT, value, INJECT_FIELDS);
+    corrected_before = model.corrected[lane];
+    void'(send_alternate(lane, 8, 1));
+    wait_quiescent();
+    expect_register(REG_CORRECTED + lane, corrected_before, 32'h0000_FFFF);
+
+    // On the retired read: each retired read of the lane is corrected once
+    // and its shadow read never
+    value = inject_value(other, 1, 0, 1, $urandom_range(127), 0, 1);
+    write_register(REG_INJECT, value);
+    for (int round = 0; round < 2; round++) begin
+      corrected_before = model.corrected[other];
+      injected_before  = model.injected_words[other];
+      words            = send_alternate(other, 10, 1);
+      wait_quiescent();
+      if (model.injected_words[other] - injected_before != words) begin
+        report_error($sformatf("model injected %0d of %0d retired reads in lane %0d",
+                               model.injected_words[other] - injected_before, words, other));
+      end
+      expect_register(REG_CORRECTED + other, corrected_before + words, 32'h0000_FFFF);
+      expect_register(REG_INJECT, value, INJECT_FIELDS);
+    end
+
+    // Arming another lane ends the first lane's injections
+    value = inject_value(lane, 1, 0, 0, $urandom_range(127), 0, 1);
+    write_register(REG_INJECT, value);
+    corrected_before = model.corrected[lane];
+    other_before     = model.corrected[other];
+    send_epoch(6, (8'h01 << lane) | (8'h01 << other));
+    wait_quiescent();
+    expect_register(REG_CORRECTED + other, other_before, 32'h0000_FFFF);
+    expect_register(REG_CORRECTED + lane, corrected_before + 12, 32'h0000_FFFF);
+    expect_register(REG_INJECT, value, INJECT_FIELDS);
+    write_register(REG_INJECT, inject_value(lane, 0, 0, 0, 0, 0, 1));
+    check_registers_quiescent();
+
+    // Double errors stop the lane at its first word, as without repeat
+    double_error(lane, 0, 1);
+    double_error(other, 1, 1);
   endtask
 
   // SEC-DED errors injected on the write and on the retired read
   task automatic run_ecc();
     logic [31:0] value;
     logic [31:0] previous;
-    int          bit_a;
-    int          bit_b;
-    int          epoch;
-    int          seq;
+    int unsigned expected;
     new_addresses(128);
     set_pipes(1, 1, 100);
 
@@ -1730,12 +2066,11 @@
     for (int lane = 0; lane < PIPES; lane++) begin
       value = inject_value(lane, 1, 0, 0, $urandom_range(127), 0);
       write_register(REG_INJECT, value);
-      expect_register(REG_INJECT, value, 32'h007F_7F3F);
+      expect_register(REG_INJECT, value, INJECT_FIELDS);
       send_epoch(6, 8'hFF);
       wait_ingress_empty();
       pipe_wait(10);
       expect_register(REG_INJECT, 32'd0, 32'h0000_0008);
-      model.corrected[lane] += 2;
     end
     wait_quiescent();
 
@@ -1744,7 +2079,6 @@
       write_register(REG_INJECT, inject_value(lane, 1, 0, 1, $urandom_range(127), 0));
       send_epoch(5, 8'hFF);
       wait_quiescent();
-      model.corrected[lane] += 1;
     end
 
     // Disarmed, then replaced
@@ -1754,7 +2088,6 @@
     write_register(REG_INJECT, inject_value(4, 1, 0, 0, 41, 0));
     send_epoch(6, 8'hFF);
     wait_quiescent();
-    model.corrected[4] += 2;
     check_registers_quiescent();
 
     // Repeated corrections read over the ring while they happen
@@ -1765,7 +2098,6 @@
     previous = model.corrected[6];
     for (int round = 0; round < 72; round++) begin
       write_register(REG_INJECT, inject_value(6, 1, 0, 0, $urandom_range(127), 0));
-      model.corrected[6] += 2;
       read_register(REG_CORRECTED + 6, value);
       if (value[15:0] < previous || value[15:0] > model.corrected[6]) begin
         report_error($sformatf("CORRECTED 6 reads %0d after %0d, at most %0d", value[15:0], previous, model.corrected[6]));
@@ -1786,49 +2118,29 @@
     wait_quiescent();
     check_registers_quiescent();
 
+    repeat_injections();
+
     // Double errors, on the write in even lanes and on the retired read in
     // odd ones: the lane stops at the word and no later marker is injected
     for (int lane = 0; lane < PIPES; lane++) begin
-      bit on_retire = lane % 2;
-      bit_a = $urandom_range(127);
-      bit_b = (bit_a + 1 + $urandom_range(125)) % 128;
-      if (!on_retire) begin
-        send_epoch(5, 8'hFF);
-        void'(ingress_queue.pop_back());
-        ingress_queue.push_back(random_record(8'hFF, 1'b0));
-        wait_ingress_empty();
-        write_register(REG_INJECT, inject_value(lane, 1, 1, 0, bit_a, bit_b));
-        epoch = model.open_epoch;
-      end else begin
-        write_register(REG_INJECT, inject_value(lane, 1, 1, 1, bit_a, bit_b));
-        epoch = model.last_epoch + 1;
-      end
-      seq = model.next_seq[lane];
-      model.expect_uncorrectable(lane, seq, on_retire, epoch, on_retire);
-      send_epoch(7, 8'hFF);
-      send_epoch(6, 8'hFF);
-      wait_ingress_empty();
-      pipe_wait(300);
-      if (!on_retire) begin
-        for (int pipe = 0; pipe < PIPES; pipe++) begin
-          if (pipe != lane && model.get_count(model.shadow_acked, key_of(epoch, pipe)) != model.count_of(epoch, pipe)) begin
-            report_error($sformatf("pipe %0d did not finish its shadow writes beside stopped lane %0d", pipe, lane));
-          end
-        end
-      end
-      expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
-      ingress_queue.delete();
-      pipe_reset_pulse(4, 8);
-      wait_quiescent();
+      double_error(lane, lane % 2, 0);
     end
     check_registers_quiescent();
 
-    // CORRECTED saturates, two corrections for each write of INJECT
-    for (int index = 0; model.corrected[SATURATION_LANE] < SATURATION_END; index++) begin
+    // CORRECTED saturates, two corrections for each write of INJECT. The
+    // model counts each one at its record's write slot, which comes after
+    // the record is queued, so the loop keeps its own count.
+    expected = model.corrected[SATURATION_LANE];
+    for (int index = 0; expected < SATURATION_END; index++) begin
       inject_on_next_record(SATURATION_LANE, index % 128, index % 16 == 15);
-      if (model.corrected[SATURATION_LANE] == 32'hFFFE || model.corrected[SATURATION_LANE] >= 32'h1_0000) begin
+      expected += 2;
+      if (expected == 32'hFFFE || expected >= 32'h1_0000) begin
         ingress_queue.push_back(random_record(8'h00, 1'b1));
         wait_quiescent();
+        if (model.corrected[SATURATION_LANE] != expected) begin
+          report_error($sformatf("model counts %0d corrections in lane %0d, expected %0d",
+                                 model.corrected[SATURATION_LANE], SATURATION_LANE, expected));
+        end
         expect_register(REG_CORRECTED + SATURATION_LANE, model.corrected_value(SATURATION_LANE), 32'h0000_FFFF);
       end
     end
@@ -2086,7 +2398,7 @@
     repeat (4) @(negedge clk_ring);
 
     // Every field of INJECT resets to 0
-    expect_register(REG_INJECT, 32'd0, 32'h007F_7F3F);
+    expect_register(REG_INJECT, 32'd0, INJECT_FIELDS);
 
     case (test_name)
       "workload":     run_workload();
