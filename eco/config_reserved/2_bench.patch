--- a/tb/cp_reference_model.sv
+++ b/tb/cp_reference_model.sv
@@ -645,13 +645,15 @@
       value  = word[31:0];
       good   = 0;
       if (opcode == OPCODE_RING) begin
-        good = value[8:0] <= value[24:16];
+        good = value[8:0] <= value[24:16] && value[15:9] == '0 && value[31:25] == '0;
       end else if (opcode == OPCODE_CREDITS) begin
         good = 1;
         for (int e = 0; e < NUM_ENGINES; e++)
           if (value[4*e +: 4] == 0 || value[4*e +: 4] > 8)
             good = 0;
       end
+      if (word[121:32] != '0)
+        good = 0;
 
       r              = new();
       r.word         = response(good ? CODE_CONFIG_ACK : CODE_CONFIG_ERROR, 4'(opcode), 7'd0, 3'd0, value);
--- a/tb/fayalite_cp_tb.sv
+++ b/tb/fayalite_cp_tb.sv
@@ -590,8 +590,16 @@
                     s1id >= 0 ? s1id : (junk1 >> 8) & 2047, s1ver);
   endfunction
 
-  function automatic void push_config(int opcode, logic [31:0] value);
-    host_queue.push_back(config_packet(opcode, value, random_filler()));
+  function automatic void push_config(int opcode, logic [31:0] value, logic [89:0] filler = '0);
+    host_queue.push_back(config_packet(opcode, value, filler));
+  endfunction
+
+  // Packet with one more bit set, a reserved bit or a gap of the ring bounds
+  function automatic void push_config_bit(int opcode, logic [31:0] value, int index);
+    logic [127:0] word;
+    word        = config_packet(opcode, value, '0);
+    word[index] = 1'b1;
+    host_queue.push_back(word);
   endfunction
 
   function automatic void clear_host();
@@ -1707,9 +1715,12 @@
   endtask
 
   task automatic test_config();
-    int limit[NUM_ENGINES];
-    int slow[$];
-    int taken;
+    int          limit[NUM_ENGINES];
+    int          slow[$];
+    int          taken;
+    int          small_ring;
+    int          ring_bits[6] = '{9, 15, 25, 31, 32, 121};
+    logic [31:0] credits;
 
     // limits after reset
     for (int e = 0; e < NUM_ENGINES; e++)
@@ -1731,16 +1742,57 @@
     push_config(7, 32'h1234_5678);
     push_config(15, 32'hffff_ffff);
     push_config(OPCODE_RING, {7'h55, 9'd19, 7'h2a, 9'd20});
+    push_config(OPCODE_RING, {7'h00, 9'd19, 7'h00, 9'd20});
     wait_idle(1000, "rejected packets");
     probe_limits(limit, "limits after rejected packets");
 
-    // a small ring, a single entry, and the full ring again
+    // a small ring, first with gap bits set
     push_config(OPCODE_RING, {7'h7f, 9'd12, 7'h7f, 9'd10});
+    push_config(OPCODE_RING, {7'h00, 9'd12, 7'h00, 9'd10});
     wait_idle(500, "ring of three");
+    probe_ring(300, small_ring);
+    $display("PROBE ring of 3 entries took %0d words while blocked", small_ring);
+    if (small_ring >= 256)
+      bench_fail($sformatf("ring bounds 10 to 12: %0d words taken while every task waits", small_ring));
+
+    // ring bounds refused for one bit, new credits right behind
+    credits = 32'h8765_4321;
+    foreach (ring_bits[i]) begin
+      string where;
+      where   = $sformatf("ring bounds 0 to 511 with bit %0d set", ring_bits[i]);
+      credits = {credits[27:0], credits[31:28]};
+      push_config_bit(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0}, ring_bits[i]);
+      push_config(OPCODE_CREDITS, credits);
+      wait_idle(500, where);
+      probe_ring(300, taken);
+      $display("PROBE %s: %0d words taken while blocked", where, taken);
+      if (taken != small_ring)
+        bench_fail($sformatf("%s: %0d words taken while every task waits, %0d by the ring of 3 entries",
+                             where, taken, small_ring));
+      for (int e = 0; e < NUM_ENGINES; e++)
+        limit[e] = int'(credits[4*e +: 4]);
+      probe_limits(limit, where);
+    end
+
+    // credits refused for one bit, new ring bounds right behind
+    push_config_bit(OPCODE_CREDITS, 32'h1111_1111, 32);
+    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
+    wait_idle(500, "credits with bit 32 set");
+    probe_limits(limit, "credits with bit 32 set");
+    probe_ring(600, taken);
+    if (taken < 512)
+      bench_fail($sformatf("ring bounds 0 to 511 behind credits with bit 32 set: only %0d words taken while every task waits",
+                           taken));
+    push_config_bit(OPCODE_CREDITS, 32'h8888_8888, 121);
+    push_config(OPCODE_RING, {7'h00, 9'd12, 7'h00, 9'd10});
+    wait_idle(500, "credits with bit 121 set");
+    probe_limits(limit, "credits with bit 121 set");
     probe_ring(300, taken);
-    $display("PROBE ring of 3 entries took %0d words while blocked", taken);
-    if (taken >= 256)
-      bench_fail($sformatf("ring bounds 10 to 12: %0d words taken while every task waits", taken));
+    if (taken != small_ring)
+      bench_fail($sformatf("ring bounds 10 to 12 behind credits with bit 121 set: %0d words taken while every task waits, %0d before",
+                           taken, small_ring));
+
+    // a single entry, and the full ring again
     push_config(OPCODE_RING, {7'h00, 9'd7, 7'h00, 9'd7});
     push_chains(120, 6, 4, 0);
     wait_idle(4000, "ring of one");
@@ -1748,17 +1800,25 @@
     push_chains(60, 3, 0, 20);
     wait_idle(4000, "ring entry 511");
     push_config(OPCODE_RING, {7'h31, 9'd511, 7'h4c, 9'd0});
+    wait_idle(500, "full ring with gap bits");
+    probe_ring(300, taken);
+    $display("PROBE ring of 1 entry took %0d words while blocked", taken);
+    if (taken >= 256)
+      bench_fail($sformatf("ring bounds 0 to 511 with gap bits set: %0d words taken while every task waits", taken));
+    push_config(OPCODE_RING, {7'h00, 9'd511, 7'h00, 9'd0});
     wait_idle(500, "full ring");
     probe_ring(600, taken);
     $display("PROBE ring of 512 entries took %0d words while blocked", taken);
     if (taken < 512)
       bench_fail($sformatf("ring bounds 0 to 511: only %0d words taken while every task waits", taken));
 
-    // packets under traffic, and back to back
+    // packets under traffic, and back to back, refused ones among them
     set_engines(10, 40, 4, 0, 10, 0, 0);
     push_chains(150, 10, 5, 40);
+    push_config(OPCODE_CREDITS, 32'h1111_1111, random_filler());
     push_config(OPCODE_CREDITS, 32'h2222_2222);
     push_chains(150, 10, 5, 40);
+    push_config_bit(OPCODE_RING, {7'h00, 9'd3, 7'h00, 9'd0}, 25);
     push_config(OPCODE_RING, {7'h00, 9'd255, 7'h00, 9'd0});
     push_config(OPCODE_CREDITS, 32'h3456_7812);
     push_chains(150, 12, 3, 80);
@@ -1782,11 +1842,33 @@
     slow.push_back(7);
     late_credit_barrier(OPCODE_RING, {7'h00, 9'd300, 7'h00, 9'd40}, limit, slow, 600,
                         "late credits behind a ring bounds packet");
+
+    // refused packet as the first word after a core reset, credits behind it
+    core_reset(16);
+    clear_host();
+    push_config_bit(OPCODE_RING, {7'h00, 9'd12, 7'h00, 9'd10}, 121);
+    push_config(OPCODE_CREDITS, 32'h1234_5678);
+    while (cycle < core_deassert_edge + 140)
+      tick();
+    if (first_host_edge_after_reset != core_deassert_edge + 137)
+      bench_fail($sformatf("first host word after the core reset taken at edge %0d, expected 137",
+                           first_host_edge_after_reset - core_deassert_edge));
+    wait_idle(500, "packets after the core reset");
+    probe_ring(600, taken);
+    if (taken < 512)
+      bench_fail($sformatf("ring bounds 10 to 12 with bit 121 set after the core reset: only %0d words taken while every task waits",
+                           taken));
+    for (int e = 0; e < NUM_ENGINES; e++)
+      limit[e] = int'(32'h1234_5678 >> (4 * e)) & 15;
+    probe_limits(limit, "credits behind a refused packet after the core reset");
   endtask
 
+  localparam int WINDOW_ENTRIES = 24;
+
   task automatic test_errors();
     int stale_source, fresh_dest, blocker, null_task, reader, late, first_reader, writer;
-    int b, f, g, h, held_number, wrong_tag;
+    int b, f, g, h, held_number, wrong_tag, shared;
+    int readers[$];
 
     set_engines(2, 10, 0, 0, 0, 0, 0);
 
@@ -1865,6 +1947,26 @@
     void'(push_task(7, buffer_id(7, 41, 0), b));
     wait_idle(2000, "late reader case");
 
+    // null task in the last window entry
+    // Readers of a held writer fill every other entry, so the null task must
+    // take the last one. A grant from that entry must carry its cause intact.
+    shared = buffer_id(0, 45, 0);
+    engines[3].hold = 1;
+    writer = push_task(3, shared);
+    wait_dispatched(writer, 400, "full window case");
+    for (int i = 0; i < WINDOW_ENTRIES - 1; i++)
+      readers.push_back(push_task(i % NUM_ENGINES, buffer_id(1 + i % 7, 46 + i / 7, 0), shared));
+    null_task = push_raw(6, 0, 1, 0, buffer_id(2, 50, 0), host_version[buffer_id(2, 50, 0)] + 1,
+                         buffer_id(3, 50, 1), host_version[buffer_id(3, 50, 1)] + 1, 0, 0);
+    wait_answered(null_task, 400, "full window case");
+    foreach (readers[i])
+      if (model.tasks[readers[i]].dispatch_edge >= 0)
+        bench_fail($sformatf("full window case: reader %0d dispatched while its writer is held",
+                             readers[i]));
+    release_task(writer);
+    engines[3].hold = 0;
+    wait_idle(2000, "full window case");
+
     // completions for a tag never dispatched, on the wrong engine, and twice
     engines[6].inject_done.push_back({7'd77, 25'h0abcdef});
     wait_idle(400, "completion of an idle tag");
