Trial reference model change on the release 2.1 model: the STATUS bits, with record_seen
(bit 6) among the sticky ones. Written by diff -u; make eco-trial-copy applies it.

--- a/model/host.py
+++ b/model/host.py
@@ -23,6 +23,42 @@
 
 CHIP_ID = 0x43414C31
 
+# STATUS bits
+STATUS_BITS = {
+    "running": 0,
+    "stopped": 1,
+    "capture_on": 2,
+    "tables_valid": 3,
+    "bist_active": 4,
+    "capture_reset_busy": 5,
+    "record_seen": 6,
+    "overflow": 8,
+    "sweep_dropped": 9,
+    "write_refused": 10,
+    "teeth_clipped": 11,
+    "read_overrun": 12,
+    "record_overrun": 13,
+    "bad_header": 14,
+    "run_refused": 15,
+}
+STICKY_STATUS = 0xFF00 | 1 << STATUS_BITS["record_seen"]
+FLAG_CLEAR = 1 << 2                 # CONTROL bit
+
+
+# Sticky STATUS bits one core cycle on: an event in the cycle of a flag clear stays set
+def sticky_status(status, events, control_write=None):
+    if control_write is not None and control_write & FLAG_CLEAR:
+        status &= ~STICKY_STATUS
+    return status | (events & STICKY_STATUS)
+
+
+# Sticky events of a record taken by the link
+def record_events(clipped=False):
+    events = 1 << STATUS_BITS["record_seen"]
+    if clipped:
+        events |= 1 << STATUS_BITS["teeth_clipped"]
+    return events
+
 
 def word_bytes(value, count):
     return bytes((value >> (8 * i)) & 0xFF for i in range(count))
