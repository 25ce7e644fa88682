--- a/rtl/tbe.sv
+++ b/rtl/tbe.sv
@@ -208,6 +208,7 @@
   logic [7:0]      inject_disarm;
   logic            inject_double;
   logic            inject_on_retire;
+  logic            inject_repeat;
   logic [6:0]      inject_bit_a;
   logic [6:0]      inject_bit_b;
 
@@ -242,6 +243,7 @@
     .inject_disarm       (inject_disarm[0]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[0]),
@@ -287,6 +289,7 @@
     .inject_disarm       (inject_disarm[1]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[1]),
@@ -332,6 +335,7 @@
     .inject_disarm       (inject_disarm[2]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[2]),
@@ -377,6 +381,7 @@
     .inject_disarm       (inject_disarm[3]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[3]),
@@ -422,6 +427,7 @@
     .inject_disarm       (inject_disarm[4]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[4]),
@@ -467,6 +473,7 @@
     .inject_disarm       (inject_disarm[5]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[5]),
@@ -512,6 +519,7 @@
     .inject_disarm       (inject_disarm[6]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[6]),
@@ -557,6 +565,7 @@
     .inject_disarm       (inject_disarm[7]),
     .inject_double       (inject_double),
     .inject_on_retire    (inject_on_retire),
+    .inject_repeat       (inject_repeat),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_armed        (inject_armed[7]),
@@ -683,6 +692,7 @@
     .inject_disarm         (inject_disarm),
     .inject_double         (inject_double),
     .inject_on_retire      (inject_on_retire),
+    .inject_repeat         (inject_repeat),
     .inject_bit_a          (inject_bit_a),
     .inject_bit_b          (inject_bit_b)
   );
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
