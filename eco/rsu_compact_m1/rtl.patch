diff -ru a/rtl/rsu_challenge_port.sv b/rtl/rsu_challenge_port.sv
--- a/rtl/rsu_challenge_port.sv
+++ b/rtl/rsu_challenge_port.sv
@@ -86,7 +86,8 @@
     .in_ready(chal_ready),
     .out_valid(beat_valid),
     .out_data(beat_data),
-    .out_ready(beat_ready)
+    .out_ready(beat_ready),
+    .arrived_data()
   );
 
   // ROUTING
diff -ru a/rtl/rsu_column_packer.sv b/rtl/rsu_column_packer.sv
--- a/rtl/rsu_column_packer.sv
+++ b/rtl/rsu_column_packer.sv
@@ -94,6 +94,7 @@
   logic         beat_valid;
   logic         beat_ready;
   logic [256:0] beat;
+  logic [256:0] arrived_beat;  // beat accepted in the previous cycle
 
   rsu_skid #(
     .WIDTH(257)
@@ -107,7 +108,8 @@
     .in_ready(col_ready),
     .out_valid(beat_valid),
     .out_data(beat),
-    .out_ready(beat_ready)
+    .out_ready(beat_ready),
+    .arrived_data(arrived_beat)
   );
 
   // WRITE SIDE
@@ -119,12 +121,10 @@
   logic [1:0] write_block;
   logic       write;
   logic       write_half_end;
-  logic       expected_last;
 
   assign beat_ready = ~write_blocked;
   assign write = beat_valid & beat_ready;
   assign write_half_end = write & (write_position == 7'd127);
-  assign expected_last = (write_block == 2'd3) & (write_position == 7'd127);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -149,10 +149,16 @@
   end
 
   // FRAMING ERROR
+  // Each beat's col_last is judged at the port, a cycle after its transfer, against the port count,
+  // so a beat that waits in the skid buffer is judged as early as any other.
+  logic port_misframed;
+
+  assign port_misframed = port_accept_seen & (arrived_beat[256] != (port_count == 9'(LAST_BEAT)));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       framing_error <= 1'b0;
-    end else if (write & (beat[256] != expected_last)) begin
+    end else if (port_misframed) begin
       framing_error <= 1'b1;
     end else if (clear_error) begin
       framing_error <= 1'b0;
diff -ru a/rtl/rsu_pkg.sv b/rtl/rsu_pkg.sv
--- a/rtl/rsu_pkg.sv
+++ b/rtl/rsu_pkg.sv
@@ -16,6 +16,6 @@
 
   // IDENTIFICATION
   localparam logic [15:0] ID_TAG = 16'h5253;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
 endpackage
diff -ru a/rtl/rsu_result_port.sv b/rtl/rsu_result_port.sv
--- a/rtl/rsu_result_port.sv
+++ b/rtl/rsu_result_port.sv
@@ -87,7 +87,8 @@
     .in_ready(in_ready),
     .out_valid(res_valid),
     .out_data({egress_last, res_data}),
-    .out_ready(res_ready)
+    .out_ready(res_ready),
+    .arrived_data()
   );
 
   // The skid data is not reset, so res_last is qualified to stay known while res_valid is low.
diff -ru a/rtl/rsu_skid.sv b/rtl/rsu_skid.sv
--- a/rtl/rsu_skid.sv
+++ b/rtl/rsu_skid.sv
@@ -11,7 +11,8 @@
   output logic             in_ready,
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
-  input  logic             out_ready
+  input  logic             out_ready,
+  output logic [WIDTH-1:0] arrived_data  // entry taken in the previous cycle
 );
 
   logic             accept;
@@ -56,6 +57,11 @@
     end
   end
 
+  // ARRIVED ENTRY
+  // A transfer finds the skid entry free, so the entry that it filled is the skid register when
+  // that is valid a cycle later, and the output register otherwise.
+  assign arrived_data = skid_valid ? skid_data : out_data;
+
   // INPUT READY
   // Ready is a flop, so it stays high while the skid entry is free and no hold was seen.
   always_ff @(posedge clk) begin
