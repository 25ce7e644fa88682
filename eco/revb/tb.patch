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
 
--- a/tb/tbe_tb.sv
+++ b/tb/tbe_tb.sv
@@ -772,6 +772,9 @@
     if (answered && register == REG_SCRATCH) begin
       model.scratch = value;
     end
+    if (answered && register == REG_INJECT) begin
+      model.write_inject(value);
+    end
   endtask
 
   task automatic expect_register(int register, logic [31:0] expected, logic [31:0] care = '1);
@@ -932,9 +935,11 @@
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
@@ -968,7 +973,7 @@
     expect_register(REG_SCRATCH, model.scratch);
     expect_register(REG_RING_STATUS, model.ring_status_value(), 32'h00FF_FFFF);
     expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
-    expect_register(REG_INJECT, 32'd0, 32'h0000_0008);
+    expect_register(REG_INJECT, model.inject_value(), INJECT_FIELDS);
     expect_register(REG_VERSION, model.version_value({8{model.committed[0]}}, 8'h00), 32'h001F_FFFF);
     expect_register(REG_RECORDS, model.records_accepted);
     expect_register(REG_COMMITS, model.commits_count);
@@ -1013,9 +1018,9 @@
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
@@ -1447,6 +1452,29 @@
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
@@ -1468,7 +1496,7 @@
 
     write_register(REG_SCRATCH, $urandom);
     write_register(REG_INJECT, armed_value);
-    expect_register(REG_INJECT, armed_value, 32'h007F_7F3F);
+    expect_register(REG_INJECT, armed_value, INJECT_FIELDS);
     send_random_epochs(40, 16, 8'hFB);
 
     // Reset from the command word of a ring-register write
@@ -1525,14 +1553,13 @@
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
@@ -1712,17 +1739,174 @@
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
 
@@ -1730,12 +1914,11 @@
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
 
@@ -1744,7 +1927,6 @@
       write_register(REG_INJECT, inject_value(lane, 1, 0, 1, $urandom_range(127), 0));
       send_epoch(5, 8'hFF);
       wait_quiescent();
-      model.corrected[lane] += 1;
     end
 
     // Disarmed, then replaced
@@ -1754,7 +1936,6 @@
     write_register(REG_INJECT, inject_value(4, 1, 0, 0, 41, 0));
     send_epoch(6, 8'hFF);
     wait_quiescent();
-    model.corrected[4] += 2;
     check_registers_quiescent();
 
     // Repeated corrections read over the ring while they happen
@@ -1765,7 +1946,6 @@
     previous = model.corrected[6];
     for (int round = 0; round < 72; round++) begin
       write_register(REG_INJECT, inject_value(6, 1, 0, 0, $urandom_range(127), 0));
-      model.corrected[6] += 2;
       read_register(REG_CORRECTED + 6, value);
       if (value[15:0] < previous || value[15:0] > model.corrected[6]) begin
         report_error($sformatf("CORRECTED 6 reads %0d after %0d, at most %0d", value[15:0], previous, model.corrected[6]));
@@ -1786,49 +1966,29 @@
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
@@ -2086,7 +2246,7 @@
     repeat (4) @(negedge clk_ring);
 
     // Every field of INJECT resets to 0
-    expect_register(REG_INJECT, 32'd0, 32'h007F_7F3F);
+    expect_register(REG_INJECT, 32'd0, INJECT_FIELDS);
 
     case (test_name)
       "workload":     run_workload();
