Trial metal-only change on the release 2.2 RTL: revision 2, and STATUS bit 6 (record_seen) set by a
taken record and cleared with the other sticky flags. record_seen stays on the ungated core clock,
outside the configuration gate. Written by diff -u; make eco-trial-copy applies it.

--- a/rtl/host_registers.sv
+++ b/rtl/host_registers.sv
@@ -74,6 +74,7 @@
   logic [15:0] sweep_count;
   logic [7:0]  flags;                      // STATUS bits 15:8
   logic [7:0]  flag_events;
+  logic        record_seen;                // STATUS bit 6
   logic        window_loaded;
   logic        twiddle_loaded;
   logic        configurable;
@@ -119,6 +120,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_seen <= 1'b0;
+    end else begin
+      record_seen <= (record_seen & ~flag_clear) | record_take;
+    end
+  end
+
   // CONTROL
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -233,7 +242,7 @@
 
   // READ MUX
   assign running      = run & capture_on;
-  assign status_value = {16'd0, flags, 2'd0, capture_reset_busy, bist_active,
+  assign status_value = {16'd0, flags, 1'b0, record_seen, capture_reset_busy, bist_active,
                          tables_valid, capture_on, stopped, running};
 
   always_comb begin
--- a/rtl/revision_id.sv
+++ b/rtl/revision_id.sv
@@ -6,12 +6,12 @@
   // REVISION CELLS
   // Each bit has a tie-high and a tie-low cell placed side by side, and its net joins one of them.
   // A metal change moves the net to the other cell, so the base layers stay as they are.
-  // Revision 1: bit 0 high, bits 3:1 low.
-  (* keep *) sg13g2_tiehi u_bit_0_high (.L_HI (revision[0]));
-  (* keep *) sg13g2_tielo u_bit_0_low  (.L_LO ());
+  // Revision 2: bit 1 high, bits 3:2 and 0 low.
+  (* keep *) sg13g2_tiehi u_bit_0_high (.L_HI ());
+  (* keep *) sg13g2_tielo u_bit_0_low  (.L_LO (revision[0]));
 
-  (* keep *) sg13g2_tiehi u_bit_1_high (.L_HI ());
-  (* keep *) sg13g2_tielo u_bit_1_low  (.L_LO (revision[1]));
+  (* keep *) sg13g2_tiehi u_bit_1_high (.L_HI (revision[1]));
+  (* keep *) sg13g2_tielo u_bit_1_low  (.L_LO ());
 
   (* keep *) sg13g2_tiehi u_bit_2_high (.L_HI ());
   (* keep *) sg13g2_tielo u_bit_2_low  (.L_LO (revision[2]));
