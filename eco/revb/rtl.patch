--- a/rtl/tbe.sv
+++ b/rtl/tbe.sv
@@ -132,19 +132,28 @@
   // Resets
   // ------------------------------------------------------------------
 
+  logic reset_pipe_notice;
   logic reset_pipe;
   logic reset_ring;
 
-  tbe_reset_sync u_reset_pipe (
-    .clk        (clk_pipe),
-    .reset_in_n (rst_pipe_n),
-    .reset      (reset_pipe)
+  // The pipe domain takes its reset one edge after the notice, which lowers
+  // wr_ready, so no record is transferred at an edge that resets the ingress.
+  tbe_reset_sync #(
+    .DELAYED (1'b1)
+  ) u_reset_pipe (
+    .clk          (clk_pipe),
+    .reset_in_n   (rst_pipe_n),
+    .reset_notice (reset_pipe_notice),
+    .reset        (reset_pipe)
   );
 
   tbe_reset_sync u_reset_ring (
-    .clk        (clk_ring),
-    .reset_in_n (rst_ring_n),
-    .reset      (reset_ring)
+    .clk          (clk_ring),
+    .reset_in_n   (rst_ring_n),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .reset_notice (),
+    /* verilator lint_on PINCONNECTEMPTY */
+    .reset        (reset_ring)
   );
 
   assign scan_out = '0;
@@ -167,6 +176,7 @@
   tbe_ingress u_ingress (
     .clk                   (clk_pipe),
     .reset                 (reset_pipe),
+    .reset_notice          (reset_pipe_notice),
     .scan_en               (scan_en),
     .wr_valid              (wr_valid),
     .wr_entry              (wr_entry),
@@ -208,6 +218,7 @@
   logic [7:0]      inject_disarm;
   logic            inject_double;
   logic            inject_on_retire;
+  logic            inject_repeat;
   logic [6:0]      inject_bit_a;
   logic [6:0]      inject_bit_b;
 
@@ -242,6 +253,7 @@
     .inject_disarm       (inject_disarm[0]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[0]),
@@ -287,6 +299,7 @@
     .inject_disarm       (inject_disarm[1]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[1]),
@@ -332,6 +345,7 @@
     .inject_disarm       (inject_disarm[2]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[2]),
@@ -377,6 +391,7 @@
     .inject_disarm       (inject_disarm[3]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[3]),
@@ -422,6 +437,7 @@
     .inject_disarm       (inject_disarm[4]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[4]),
@@ -467,6 +483,7 @@
     .inject_disarm       (inject_disarm[5]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[5]),
@@ -512,6 +529,7 @@
     .inject_disarm       (inject_disarm[6]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[6]),
@@ -557,6 +575,7 @@
     .inject_disarm       (inject_disarm[7]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[7]),
@@ -683,6 +702,7 @@
     .inject_disarm         (inject_disarm),
     .inject_double         (inject_double),
     .inject_on_retire      (inject_on_retire),
+    .inject_repeat         (inject_repeat),
     .inject_bit_a          (inject_bit_a),
     .inject_bit_b          (inject_bit_b)
   );
--- a/rtl/tbe_ingress.sv
+++ b/rtl/tbe_ingress.sv
@@ -5,6 +5,7 @@
 module tbe_ingress (
   input  logic         clk,
   input  logic         reset,
+  input  logic         reset_notice,
   input  logic         scan_en,
   input  logic         wr_valid,
   input  logic [95:0]  wr_entry,
@@ -136,8 +137,11 @@
     end
   end
 
+  // wr_ready falls on the synchronized reset, one edge before the domain
+  // takes it, so the input register is never reset at an edge that
+  // completes a transfer.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset | reset_notice) begin
       wr_ready <= 1'b0;
     end else begin
       wr_ready <= (phase == PHASE_DRIVE) & ~pending;
--- a/rtl/tbe_lane.sv
+++ b/rtl/tbe_lane.sv
@@ -41,6 +41,7 @@
   input  logic         inject_disarm,
   input  logic         inject_double,
   input  logic         inject_on_retire,
+  input  logic         inject_repeat,
   input  logic [6:0]   inject_bit_a,
   input  logic [6:0]   inject_bit_b,
   output logic         inject_armed,
@@ -134,13 +135,13 @@
   assign inject_retire_made = inject_armed & inject_on_retire_q & issue_valid & issue_retire;
 
   // An injection made in the cycle of a new arm uses the old bits, and the
-  // new arm stays armed.
+  // new arm stays armed. With repeat set, an injection leaves the lane armed.
   always_ff @(posedge clk) begin
     if (reset) begin
       inject_armed <= 1'b0;
     end else if (inject_arm) begin
       inject_armed <= 1'b1;
-    end else if (inject_disarm | inject_write_made | inject_retire_made) begin
+    end else if (inject_disarm | (inject_write_made | inject_retire_made) & ~inject_repeat) begin
       inject_armed <= 1'b0;
     end
   end
--- a/rtl/tbe_link_tx.sv
+++ b/rtl/tbe_link_tx.sv
@@ -50,20 +50,29 @@
   // ---------------------------------------------------------------
 
   logic [CountBits-1:0] outstanding;
+  logic                 older_outstanding;
   logic                 acknowledged;
 
+  // The count already holds the write launched at the edge that sampled the
+  // credit, and the pipe cannot have seen that write yet, so the credit can
+  // only acknowledge an older one. older_outstanding is set while the count
+  // less that write is above zero: the count less this cycle's
+  // acknowledgement is what stays older than the next launch. The idle
+  // term is implied by it, and keeps the count from wrapping in any state.
   assign credit_available    = outstanding != CountBits'(LINK_CREDITS);
   assign idle                = outstanding == '0;
-  assign acknowledged        = credit & ~idle;
+  assign acknowledged        = credit & older_outstanding & ~idle;
   assign outstanding_writes  = 4'(outstanding);
 
   always_ff @(posedge clk) begin
     if (reset) begin
       outstanding        <= '0;
+      older_outstanding  <= 1'b0;
       stray_credit_event <= 1'b0;
     end else begin
       outstanding        <= outstanding + CountBits'(send) - CountBits'(acknowledged);
-      stray_credit_event <= credit & idle;
+      older_outstanding  <= outstanding > CountBits'(acknowledged);
+      stray_credit_event <= credit & ~older_outstanding;
     end
   end
 
--- a/rtl/tbe_reset_sync.sv
+++ b/rtl/tbe_reset_sync.sv
@@ -2,9 +2,12 @@
 // tbe_reset_sync.sv    reset synchronizer, active-high output
 // ------------------------------------------------------------------
 
-module tbe_reset_sync (
+module tbe_reset_sync #(
+  parameter bit DELAYED = 1'b0
+) (
   input  logic clk,
   input  logic reset_in_n,
+  output logic reset_notice,
   output logic reset
 );
 
@@ -14,7 +17,21 @@
   // reset. The port must therefore stay low for at least three clock cycles.
   always_ff @(posedge clk) begin
     release_stage <= reset_in_n;
-    reset         <= ~release_stage;
+  end
+
+  // A delayed domain takes its reset one edge after the notice, so that a
+  // port can close before any register of the domain is reset.
+  if (DELAYED) begin : g_delayed
+    always_ff @(posedge clk) begin
+      reset_notice <= ~release_stage;
+      reset        <= reset_notice;
+    end
+  end else begin : g_direct
+    always_ff @(posedge clk) begin
+      reset <= ~release_stage;
+    end
+
+    assign reset_notice = reset;
   end
 
 endmodule
--- a/rtl/tbe_ring_node.sv
+++ b/rtl/tbe_ring_node.sv
@@ -24,7 +24,7 @@
   input  logic        access_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h7BE0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7BE0_0101;
 
   localparam logic [7:0] ADDRESS_ID          = 8'h00;
   localparam logic [7:0] ADDRESS_SCRATCH     = 8'h01;
--- a/rtl/tbe_status.sv
+++ b/rtl/tbe_status.sv
@@ -36,6 +36,7 @@
   output logic [7:0]      inject_disarm,
   output logic            inject_double,
   output logic            inject_on_retire,
+  output logic            inject_repeat,
   output logic [6:0]      inject_bit_a,
   output logic [6:0]      inject_bit_b
 );
@@ -215,12 +216,14 @@
       inject_lane      <= '0;
       inject_double    <= 1'b0;
       inject_on_retire <= 1'b0;
+      inject_repeat    <= 1'b0;
       inject_bit_a     <= '0;
       inject_bit_b     <= '0;
     end else begin
       inject_lane      <= access_write_data[2:0];
       inject_double    <= access_write_data[4];
       inject_on_retire <= access_write_data[5];
+      inject_repeat    <= access_write_data[6];
       inject_bit_a     <= access_write_data[14:8];
       inject_bit_b     <= access_write_data[22:16];
     end
@@ -251,7 +254,7 @@
   logic [31:0] inject_value;
 
   assign index        = access_address[2:0];
-  assign inject_value = {9'd0, inject_bit_b, 1'b0, inject_bit_a, 2'd0, inject_on_retire, inject_double,
+  assign inject_value = {9'd0, inject_bit_b, 1'b0, inject_bit_a, 1'b0, inject_repeat, inject_on_retire, inject_double,
                          inject_armed_q[inject_lane], inject_lane};
 
   always_comb begin
