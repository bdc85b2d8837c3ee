Release 1.1: error frames take CONTROL.MISS_QUEUE. Written by make eco-patch from an
edited copy (make eco-edit); apply with patch -p1 from the checkout's root.

diff -ruN -x __pycache__ a/rtl/port/rsi_lookup.sv b/rtl/port/rsi_lookup.sv
--- a/rtl/port/rsi_lookup.sv
+++ b/rtl/port/rsi_lookup.sv
@@ -301,7 +301,7 @@
                            best_hit ? best_type : KEY_EMPTY,
                            best_hit,
                            info_length,
-                           best_hit ? best_queue : miss_queue,
+                           best_hit & ~info_error ? best_queue : miss_queue,
                            best_hit ? best_stream_id : 9'd0,
                            info_timestamp};
 
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1650,9 +1650,48 @@
     case.wait_apb()
     traffic(case, port_streams, 20, miss_rate=0.5)
     case.drain()
+    error_sweep(case, port_streams)
     finish(case, port_streams)
 
 
+def error_sweep(case, port_streams):
+    """Frames with the mac error flag among good frames of the same stream, on the ip, null and
+    source streams of every port, first while their entries are in place and then after they are
+    emptied.  Each half takes two values of MISS_QUEUE that differ in every bit, and while the
+    entries are in place neither value is a stream's queue, so that an error frame which keeps its
+    stream's queue, or a good frame which takes the miss queue, shows in every bit."""
+    rng = case.rng
+    for present in (True, False):
+        if not present:
+            for port in range(8):
+                model = case.ports[port]
+                for target, table in ((TARGET_WAY0, model.way[0]), (TARGET_WAY1, model.way[1]),
+                                      (TARGET_STASH, model.stash)):
+                    for index, word in enumerate(table):
+                        if word:
+                            case.table_write(port, target, index, 0, changed_only=True)
+        queues = {}
+        for port in range(8):
+            model = case.ports[port]
+            taken = {(word >> 114) & 7 for word in model.way[0] + model.way[1] + model.stash if word}
+            queues[port] = rng.choice([value for value in range(8) if not {value, value ^ 7} & taken])
+        for round_number in range(2):
+            for port in range(8):
+                case.apb_write(port, CONTROL, queues[port] ^ (7 * round_number))
+            case.wait_apb()
+            # each frame starts 6 cycles after the one before, or in the cycle after its last beat
+            for port in range(8):
+                previous = 4
+                for maker in port_streams[port].makers[:3]:
+                    for error in (0, 1, 0, 1, 1, 0):
+                        size = rng.choice([64, 64, 64, 80, 100])
+                        beats = (size + 15) // 16
+                        case.frame(port, max(1, 7 - previous), maker(), size,
+                                   error_beat=rng.randrange(1, beats + 1) if error else 0)
+                        previous = beats
+            case.drain()
+
+
 RUNS = {
     "workload": (workload, 1),
     "reset_core": (reset_core, 2),
diff -ruN -x __pycache__ a/model/rsi_model.py b/model/rsi_model.py
--- a/model/rsi_model.py
+++ b/model/rsi_model.py
@@ -260,6 +260,8 @@
         else:
             key_type, stream, queue, _ = entry_fields(match)
             hit = 1
+        if error:
+            queue = self.control & 7
         self.events["frames_out"] += 1
         counted = hit and not error
         if counted:
diff -ruN -x __pycache__ a/tb/marten_rsi_tb.sv b/tb/marten_rsi_tb.sv
--- a/tb/marten_rsi_tb.sv
+++ b/tb/marten_rsi_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// a copy of the sources names its own case folder
+`ifndef RSI_CASES
+`define RSI_CASES "tests/cases/"
+`endif
+
 module marten_rsi_tb;
 
   // clocks
@@ -1111,7 +1116,7 @@
     phase_drawn = 1'b1;
     if (!$value$plusargs("watchdog=%d", watchdog_cycles))
       watchdog_cycles = 400000;
-    path = {"tests/cases/", test_name, ".txt"};
+    path = {`RSI_CASES, test_name, ".txt"};
     case_file = $fopen(path, "r");
     if (case_file == 0)
       fail({"cannot open ", path});
diff -ruN -x __pycache__ a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -172,8 +172,11 @@
    * - Frame of 64 bytes or more, no error
      - Lookup, descriptor, stream counters updated on a hit
    * - Frame of 64 bytes or more with ``mac_error``
-     - Lookup and descriptor with the error bit set. Stream counters are
-       not updated
+     - Lookup and descriptor with the error bit set and the queue from
+       ``CONTROL.MISS_QUEUE``, on a hit as on a miss, so that no damaged
+       frame reaches a stream's queue. Hit, stream ID, key type and the
+       other fields are those of the same frame without error. Stream
+       counters are not updated
    * - Frame shorter than 64 bytes (runt), with or without error
      - Dropped: no descriptor, no stream count. ``RUNT_DROPS`` counts it
    * - Lookup miss
@@ -461,7 +464,8 @@
      - ``CONTROL``
      - RW
      - 0
-     - [2:0] ``MISS_QUEUE``, the queue of descriptors that miss
+     - [2:0] ``MISS_QUEUE``, the queue of descriptors that miss or carry
+       the error bit
    * - 0x002
      - ``STATUS``
      - RO
diff -ruN -x __pycache__ a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -931,7 +931,9 @@
      - Lane backpressure, descriptor FIFO drops, aborts, and single-beat
        frames that start too early inside an open frame. At least 20
        frames must resolve at a full FIFO in a cycle in which it hands a
-       descriptor on
+       descriptor on. Frames with ``mac_error`` among good frames of the
+       same stream on every key type, hit and miss, under two
+       ``MISS_QUEUE`` values a port that differ in every bit
 
 The bench is run by ``signoff`` on the RTL and on the synthesised and
 final netlists from random start states. ``signoff`` also measures line
