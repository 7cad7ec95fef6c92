# ============================================================================
#  metal_bench.patch               Bench checks of the metal revision
# ============================================================================

--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -495,10 +495,12 @@
 
   task automatic read_id();
     logic [31:0] value;
+    logic [31:0] want;
 
     apb_read(ID_OFFSET, value);
-    if (value[31:8] !== 24'h5253_01) begin
-      fail($sformatf("ID reads 0x%08h, want 0x525301nn", value));
+    want = id_value(0);
+    if (value[31:8] !== want[31:8]) begin
+      fail($sformatf("ID reads 0x%08h, want 0x%06hnn", value, want[31:8]));
     end
     drives = value[7:0];
     if (drives < 8 || drives > 16) begin
@@ -1022,6 +1024,11 @@
       reader.strays_taken = 0;
     end
 
+    // With no start after it, only the core reset clears the last count
+    pulse_core_reset(16);
+    apb.wait_limit = 4;
+    core_reset_check("core reset after counted strays", record_base + 32'h100, play_base, 6);
+
     // Enables written around the release, and starts held at the reset
     stream_defaults();
     release_scan(REC_EN);
@@ -1876,6 +1883,8 @@
     logic [31:0] status;
     int unsigned cycles;
     int unsigned stray_tags [6] = '{2, 5, 9, 11, 3, 7};
+    longint unsigned strays_before;
+    longint unsigned requests_before;
 
     start_test();
     play_base = 32'h000B_0000;
@@ -1955,7 +1964,8 @@
     $display("stop with a unit half sent: %0d stray beats taken, %0d waiting", reader.strays_taken,
              reader.strays_pending());
     expect_register("CPL_STRAY", CPL_STRAY_OFFSET, 32'(reader.strays_taken));
-    rdq_quiet = 0;
+    rdq_quiet     = 0;
+    strays_before = reader.strays_taken;
 
     // Stop while pb is held with unit 0 part sent
     reader.automatic_mode = 0;
@@ -1974,9 +1984,29 @@
     reader.automatic_mode = 1;
     playback_finish("stop with pb held", 1, 0);
 
+    // The strays left waiting by the first stop are taken after this
+    // playback started, and only they are counted
+    expect_register("CPL_STRAY after the stop with pb held", CPL_STRAY_OFFSET,
+                    32'(reader.strays_taken - strays_before));
+    strays_before = reader.strays_taken;
+    if (reader.strays_pending() != 0) begin
+      fail($sformatf("%0d stray beats still waiting before the next start", reader.strays_pending()));
+    end
+
     // The next playback starts on a unit boundary. Its last beats are held
     // on pb, and PB_BUSY must stay 1 until they leave.
+    requests_before = reader.taken;
     playback_preloaded(play_base + 32'h40, 20);
+    cycles = 0;
+    while (reader.taken == requests_before) begin
+      @(negedge core_clk);
+      if (++cycles > 200) begin
+        fail("no read request after the start of the playback after the stops");
+        break;
+      end
+    end
+    settle();
+    expect_register("CPL_STRAY after a playback start", CPL_STRAY_OFFSET, 32'h0);
     wait_pb(20 * UNIT_BEATS - 4, "playback after the stops");
     playback.ready_mode = READY_NEVER;
     settle();
@@ -1987,8 +2017,110 @@
     end
     playback.ready_mode = READY_ALWAYS;
     playback_finish("playback after the stops", 20, 1);
-    expect_register("CPL_STRAY at the end", CPL_STRAY_OFFSET, 32'(reader.strays_taken));
+    expect_register("CPL_STRAY at the end", CPL_STRAY_OFFSET, 32'(reader.strays_taken - strays_before));
     wait_status_clear(PB_BUSY, "end", status);
+
+    restart_stray_case(play_base + 32'h80);
+  endtask
+
+  // --------------------------------------------------------------------------
+  //  Restart at the end of a drain
+  // --------------------------------------------------------------------------
+
+  // PB_EN is written back to 1 while a stopped playback drains, so the new
+  // playback starts at the edge after cpl_tready falls. A stray beat is
+  // taken on cpl1 at every edge up to that fall. The one taken at the last
+  // edge belongs to the old playback, and the new count starts from zero.
+  task automatic restart_stray_case(logic [31:0] base);
+    string           label;
+    longint unsigned last_edge;
+    int unsigned     cycles;
+    logic [31:0]     status;
+
+    label = "restart at the end of a drain";
+
+    // 16 tags held: tag 15 complete, tags 1 to 14 part sent, tag 0 empty
+    reader.automatic_mode = 0;
+    reader.pick           = PICK_FIRST;
+    reader.interleave     = 16;
+    playback_preloaded(base, 32);
+    wait_outstanding(16, label);
+    reader.send(0, 0, 0, 1, 0);
+    for (int t = 1; t < 15; t++) begin
+      reader.send(t, 0, 0, 1, 6);
+    end
+    reader.send(15, 1);
+    wait_sent(16, label);
+    wait_core(20);
+    if (board.pb_beats != 0) begin
+      fail($sformatf("%s: pb sent %0d beats with unit 0 empty", label, board.pb_beats));
+    end
+
+    // Stop, then the next playback is set up and enabled during the drain
+    set_ctrl(ctrl_value & ~PB_EN);
+    wait_core(20);
+    rdq_quiet = 1;
+    apb_write(PB_BASE_OFFSET, base + 32'h40);
+    apb_write(PB_COUNT_OFFSET, 4);
+    board.preload(random, base + 32'h40, 4);
+    set_ctrl(ctrl_value | PB_EN);
+    wait_core(10);
+    if (cpl1_tready !== 1'b1) begin
+      fail($sformatf("%s: cpl1_tready is %b with the drain still open", label, cpl1_tready));
+    end
+
+    // Tag 15 is complete, so every further tid 15 beat is stray. The train
+    // runs until ready falls, while the other tags finish on cpl0.
+    for (int t = 0; t < 15; t++) begin
+      reader.send(t, 0, 0, 1, UNIT_BEATS);
+    end
+    last_edge = 0;
+    cycles    = 0;
+    forever begin
+      while (reader.strays_pending() < 3) begin
+        reader.add_stray(15, 1);
+      end
+      @(negedge core_clk);
+      if (cpl1_tready !== 1'b1) begin
+        break;
+      end
+      last_edge = core_edges + 1;
+      if (++cycles > 2000) begin
+        fail($sformatf("%s: cpl1_tready stays 1 after the drain", label));
+        break;
+      end
+    end
+
+    // The new playback can request no unit before the next edge. Its own
+    // strays are counted.
+    rdq_quiet = 0;
+    board.begin_playback(base + 32'h40, 4);
+    reader.automatic_mode = 1;
+    for (int i = 0; i < 3; i++) begin
+      reader.add_stray(15, 1);
+    end
+    if (!reader.stray_taken_at(last_edge)) begin
+      fail($sformatf("%s: no stray beat taken at edge %0d, where cpl1_tready fell", label, last_edge));
+    end
+    playback_finish(label, 4, 1);
+    $display("%s: cpl1_tready fell at edge %0d, %0d stray beats taken after it", label, last_edge,
+             reader.strays_after(last_edge));
+    if (reader.strays_pending() != 0) begin
+      fail($sformatf("%s: %0d stray beats never taken by the new playback", label, reader.strays_pending()));
+    end
+    expect_register({label, ": CPL_STRAY"}, CPL_STRAY_OFFSET, 32'(reader.strays_after(last_edge)));
+    set_ctrl('0);
+    wait_status_clear(PB_BUSY, label, status);
+
+    // A start with PB_COUNT at 0 plays nothing and clears both counters
+    apb_write(PB_COUNT_OFFSET, 0);
+    board.begin_playback(base, 0);
+    set_ctrl(PB_EN);
+    wait_core(8);
+    settle();
+    expect_register("CPL_STRAY after a start of 0 units", CPL_STRAY_OFFSET, 32'h0);
+    expect_register("PB_UNITS after a start of 0 units", PB_UNITS_OFFSET, 32'h0);
+    set_ctrl('0);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2013,6 +2145,7 @@
 
     // Reset values, and address bits [1:0] ignored
     expect_register("ID", ID_OFFSET, id_value(drives));
+    expect_register("ID version of the metal revision", ID_OFFSET, 32'h0000_0200, 32'h0000_FF00);
     for (int i = 1; i < 10; i++) begin
       expect_register($sformatf("register 0x%03h at reset", mapped[i]), mapped[i], 32'h0);
     end
--- a/tb/rse_tb_reader.sv
+++ b/tb/rse_tb_reader.sv
@@ -56,6 +56,7 @@
   // Seen by the test
   longint unsigned taken          = 0;
   longint unsigned strays_taken   = 0;
+  longint unsigned stray_edges [$];
   longint unsigned beats_taken    = 0;
   longint unsigned stalls [2]     = '{0, 0};
 
@@ -150,6 +151,26 @@
     strays[to].push_back(tag);
   endfunction
 
+  // Stray beats taken after an edge, and whether one was taken at it
+  function automatic int unsigned strays_after(longint unsigned edge_number);
+    int unsigned count;
+
+    count = 0;
+    foreach (stray_edges[i]) begin
+      count += (stray_edges[i] > edge_number);
+    end
+    return count;
+  endfunction
+
+  function automatic bit stray_taken_at(longint unsigned edge_number);
+    foreach (stray_edges[i]) begin
+      if (stray_edges[i] == edge_number) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   function automatic int unsigned strays_pending();
     int unsigned count;
 
@@ -338,6 +359,7 @@
         if (moving[p]) begin
           if (shown_stray[p]) begin
             strays_taken++;
+            stray_edges.push_back(upcoming);
           end else begin
             tag = shown_tag[p];
             board.completion_accepted(number[tag], sent[tag], upcoming);
