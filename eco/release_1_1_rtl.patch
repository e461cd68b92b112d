Release 1.1 RTL change on the release 1.0 RTL (commit db22633), written by git diff db22633 -- rtl.
make eco-patch applies it to a copy of the release's RTL and compares the result with rtl/.

diff --git a/rtl/callanish_core.sv b/rtl/callanish_core.sv
index d5a00f0..c1b75d3 100644
--- a/rtl/callanish_core.sv
+++ b/rtl/callanish_core.sv
@@ -30,6 +30,7 @@ module callanish_core #(
   logic        test_mode_request;
   logic        bist_request_level;
   logic        bist_active;
+  logic        bist_request;              // waiting for the chip to stop
   logic        bist_running;              // registered copy for the TAP's synchronizer
   logic        bist_result_valid;
   logic [12:0] bist_result_pass;
@@ -56,12 +57,13 @@ module callanish_core #(
   logic link_rst_n;
   logic adc_rst_n;
 
-  // The TAP synchronizes the BIST state, so it must see one flop and no decode.
+  // The TAP synchronizes the BIST state, so it must see one flop and no decode. A request that waits
+  // for the chip to stop already reads as running.
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       bist_running <= 1'b0;
     end else begin
-      bist_running <= bist_active;
+      bist_running <= bist_active | bist_request;
     end
   end
 
@@ -430,7 +432,6 @@ module callanish_core #(
   logic [8:0]  table_address;
   logic [31:0] table_data;
   logic        link_idle;
-  logic        bist_request;
   logic        bist_done;
 
   host_link u_host_link (
diff --git a/rtl/mbist.sv b/rtl/mbist.sv
index 9a1aa30..d596300 100644
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -263,14 +263,20 @@ module mbist (
   end
 
   // RESULT
-  // The pass bits change only when a run ends, so the TAP can sample them under the synchronized valid flag.
+  // Done clears as soon as a request is seen, even one that waits for the chip to stop, and a run that
+  // ends with a newer request waiting leaves it clear. The pass bits change only as done rises, so the
+  // TAP can sample them under the synchronized valid flag.
+  logic request_seen;
+
+  assign request_seen = request_synced & ~request_previous;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_valid <= 1'b0;
       result_pass <= '0;
-    end else if (start) begin
+    end else if (request_seen) begin
       result_valid <= 1'b0;
-    end else if ((state == DRAIN) && (wait_count == 3'd0)) begin
+    end else if ((state == DRAIN) && (wait_count == 3'd0) && !bist_request) begin
       result_valid <= 1'b1;
       result_pass <= ~fail;
     end
