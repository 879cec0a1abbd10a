--- a/tb/scg_ref_pkg.sv
+++ b/tb/scg_ref_pkg.sv
@@ -8,7 +8,7 @@
   localparam int WORD_ROWS = 8;
   localparam int GROUP_ROWS = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h5C47_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5C47_0002;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCRATCH = 12'h004;
@@ -112,6 +112,14 @@
     bit err_type;
     bit err_early;
     bit err_late;
+    bit done;
+
+    // Keep the clk cycle of each event, and the last cycle that set each sticky bit
+    longint unsigned cycle;
+    longint unsigned err_type_cycle;
+    longint unsigned err_early_cycle;
+    longint unsigned err_late_cycle;
+    longint unsigned done_cycle;
 
     int unsigned malformed_tiles;
     int unsigned tiles_closed;
@@ -120,6 +128,7 @@
 
     function new();
       foreach (column[i]) column[i] = '0;
+      cycle = 0;
       reset();
     endfunction
 
@@ -133,6 +142,11 @@
       err_type = 1'b0;
       err_early = 1'b0;
       err_late = 1'b0;
+      done = 1'b0;
+      err_type_cycle = 0;
+      err_early_cycle = 0;
+      err_late_cycle = 0;
+      done_cycle = 0;
       malformed_tiles = 0;
       tiles_closed = 0;
       rows_selected = 0;
@@ -157,6 +171,42 @@
       return {err_late, err_early, err_type, 4'b0000};
     endfunction
 
+    // Set done for a beat with tlast that moved on the egress
+    function void tile_ended();
+      done = 1'b1;
+      done_cycle = cycle;
+    endfunction
+
+    // Clear the sticky bits at the edge of clk cycle clear_cycle.
+    // A bit set in the same cycle as the clear is cleared, so only a set in a later cycle survives.
+    function void clear_sticky(longint unsigned clear_cycle);
+      if (err_type_cycle <= clear_cycle)
+        err_type = 1'b0;
+      if (err_early_cycle <= clear_cycle)
+        err_early = 1'b0;
+      if (err_late_cycle <= clear_cycle)
+        err_late = 1'b0;
+      if (done_cycle <= clear_cycle)
+        done = 1'b0;
+    endfunction
+
+    // Tell whether a sticky bit was set after a given cycle
+    function bit sticky_set_after(longint unsigned after_cycle);
+      return (err_type && err_type_cycle > after_cycle) || (err_early && err_early_cycle > after_cycle) ||
+             (err_late && err_late_cycle > after_cycle) || (done && done_cycle > after_cycle);
+    endfunction
+
+    function logic [31:0] status_value(bit busy, bit held);
+      return {25'b0, err_late, err_early, err_type, 1'b0, done, held, busy};
+    endfunction
+
+    // Give STATUS as a snapshot taken at the edge of cycle snapshot_cycle shows it, which leaves out a bit
+    // set at that edge or later. This holds for bits set once since their last clear.
+    function logic [31:0] status_snapshot(longint unsigned snapshot_cycle, bit busy, bit held);
+      return {25'b0, err_late && err_late_cycle < snapshot_cycle, err_early && err_early_cycle < snapshot_cycle,
+              err_type && err_type_cycle < snapshot_cycle, 1'b0, done && done_cycle < snapshot_cycle, held, busy};
+    endfunction
+
     // Tell whether the ingress is inside a tile
     function bit tile_open();
       return (state == FRAME_TILE && beat_index > 0) || state == FRAME_DROP;
@@ -238,6 +288,12 @@
         err_type |= bad_type;
         err_early |= bad_early;
         err_late |= bad_late;
+        if (bad_type)
+          err_type_cycle = cycle;
+        if (bad_early)
+          err_early_cycle = cycle;
+        if (bad_late)
+          err_late_cycle = cycle;
         malformed_tiles++;
         if (beat.last) begin
           close_tile();
--- a/tb/scg_tb.sv
+++ b/tb/scg_tb.sv
@@ -102,6 +102,8 @@
   longint unsigned tiles_started = 0;
   bit check_row_ready = 1'b0;
   longint unsigned row_ready_reported = 0;
+  longint unsigned ingress_at = 0;
+  longint unsigned accept_cycle = 0;
 
   // Expected egress metadata, one entry for each expected beat
   typedef struct {
@@ -117,7 +119,8 @@
     READY_RANDOM,
     READY_MIXED,
     READY_NEVER,
-    READY_PULSE
+    READY_PULSE,
+    READY_AT
   } ready_mode_t;
 
   ready_mode_t ready_mode = READY_ALWAYS;
@@ -128,6 +131,7 @@
   int valid_age = 0;
   int pulse_period = 12;
   int pulse_count = 0;
+  longint unsigned ready_at = 0;
 
   // Egress state
   bit egress_pending = 1'b0;
@@ -177,6 +181,11 @@
   longint unsigned apb_tiles_end = 0;
   longint unsigned apb_rows_start = 0;
   longint unsigned apb_rows_end = 0;
+  longint unsigned apb_cycle_start = 0;
+  longint unsigned apb_cycle_end = 0;
+
+  // Sticky bits of the model left unknown by a clear that met a set
+  bit sticky_unknown = 1'b0;
 
   // Generate the clocks
   initial begin
@@ -213,6 +222,12 @@
         ingress_gap = -1;
       end
     end
+
+    // Offer one beat for the edge of cycle ingress_at while the ingress is paused
+    if (!ingress_active && ingress_paused && ingress_at == cycle + 1 && source.beats.size() > 0) begin
+      ingress_current = source.beats.pop_front();
+      ingress_active = 1'b1;
+    end
     if (ingress_active) begin
       s_axis_tvalid = 1'b1;
       s_axis_tdata = ingress_current.beat.data;
@@ -228,6 +243,7 @@
     case (ready_mode)
       READY_ALWAYS: m_axis_tready = 1'b1;
       READY_NEVER: m_axis_tready = 1'b0;
+      READY_AT: m_axis_tready = cycle + 1 == ready_at;
       READY_RANDOM: m_axis_tready = $urandom_range(0, 99) < ready_percent;
       READY_PULSE: begin
         pulse_count++;
@@ -260,6 +276,7 @@
 
   always @(negedge rst_n) begin
     reset_since_edge = 1'b1;
+    sticky_unknown = 1'b0;
     if (model != null)
       model.reset();
     expected_meta.delete();
@@ -333,12 +350,15 @@
       tiles_total++;
       beat_in_tile = 0;
       tlast_cycles.push_back(cycle);
+      model.tile_ended();
     end
   endtask
 
   // Check the ports on the rising edge
   always @(posedge clk) begin
     cycle++;
+    if (model != null)
+      model.cycle = cycle;
 
     // Check the reset window
     if (armed && (rst_n !== 1'b1 || edges_since_rise < 3)) begin
@@ -401,6 +421,7 @@
         expected_meta.push_back(meta);
       end
       beats_accepted++;
+      accept_cycle = cycle;
       ingress_taken = 1'b1;
       progress_cycle = cycle;
     end else if (check_row_ready && rst_n === 1'b1 && s_axis_tready !== 1'b1 && model.state == FRAME_TILE &&
@@ -486,6 +507,7 @@
     @(negedge apb_pclk);
     apb_tiles_start = tiles_total;
     apb_rows_start = rows_total;
+    apb_cycle_start = cycle;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = request.write;
@@ -533,6 +555,7 @@
     end
     apb_tiles_end = tiles_total;
     apb_rows_end = rows_total;
+    apb_cycle_end = cycle;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     progress_cycle = cycle;
@@ -650,7 +673,9 @@
   endtask
 
   task automatic check_status(input bit busy, input bit held, input string what);
-    reg_expect(ADDR_STATUS, 32'(model.status_errors()) | {30'b0, held, busy}, {what, ": STATUS"});
+    if (sticky_unknown)
+      fail($sformatf("%s: STATUS compared while a clear through CMD met a set of a sticky bit", what));
+    reg_expect(ADDR_STATUS, model.status_value(busy, held), {what, ": STATUS"});
   endtask
 
   task automatic check_replays(input string what);
@@ -677,8 +702,14 @@
     end
     if (value[1])
       model.clear_latency();
-    if (value[2])
-      model.clear_errors();
+
+    // Leave the sticky bits unknown when one was set while the clear was on its way
+    if (value[2]) begin
+      if (model.sticky_set_after(apb_cycle_start))
+        sticky_unknown = 1'b1;
+      else
+        model.clear_sticky(apb_cycle_end);
+    end
   endtask
 
   // Wait for cycles, drained queues or a given beat
@@ -1285,6 +1316,15 @@
     rst_n = 1'b1;
   endtask
 
+  // Drain the traffic and reset the main domain between two tests of one run
+  task automatic restart_main();
+    wait_drained();
+    assert_main_reset();
+    repeat (4) @(posedge clk);
+    release_main_reset();
+    repeat (10) @(posedge apb_pclk);
+  endtask
+
   task automatic run_reset_main();
     logic [31:0] rdata;
     bit error;
@@ -1370,7 +1410,7 @@
     source.plan(SEL_RANDOM25);
     source.push_tile();
     check_no_accept(300, "hold before the short reset");
-    reg_expect(ADDR_STATUS, 32'h2, "STATUS held");
+    reg_expect(ADDR_STATUS, 32'h6, "STATUS held and done");
     fork
       expect_error(1'b1, ADDR_CTRL, 32'h1, "write to CTRL across a short rst_n pulse");
       begin
@@ -1567,7 +1607,7 @@
     source.push_tile();
     wait_ingress_at(2, 100);
     reg_write(ADDR_CTRL, 32'h1);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS busy, not yet held, in mid-tile");
+    reg_expect(ADDR_STATUS, 32'h5, "STATUS busy, not yet held, in mid-tile, done from tile 1");
     while (tiles_started < 3 && !(tiles_started == 2 && !model.tile_open()))
       @(posedge clk);
     wait_cycles(20);
@@ -1575,7 +1615,7 @@
       fail("hold set in mid-tile did not let exactly that tile finish");
     check_no_accept(300, "hold set in mid-tile");
     wait_egress_idle();
-    reg_expect(ADDR_STATUS, 32'h2, "STATUS held after the tile");
+    reg_expect(ADDR_STATUS, 32'h6, "STATUS held and done after the tile");
     check_counters("held after two tiles");
     check_replays("held after two tiles");
 
@@ -1589,7 +1629,7 @@
     foreach (readonly[i])
       reg_write(readonly[i], 32'hFFFF_FFFF);
     reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
-    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a write");
+    reg_expect(ADDR_STATUS, 32'h6, "STATUS after a write");
     check_counters("counters after writes");
     check_replays("LATENCY after a write");
 
@@ -1668,6 +1708,339 @@
     end
   endtask
 
+  // Release one egress beat at the edge of cycle target
+  task automatic release_beat_at(input longint unsigned target);
+    longint unsigned moved_before;
+    moved_before = beats_total;
+    ready_at = target;
+    ready_mode = READY_AT;
+    while (cycle < target)
+      @(posedge clk);
+    @(negedge clk);
+    ready_mode = READY_NEVER;
+    if (beats_total != moved_before + 1)
+      fail($sformatf("%0d egress beats moved at cycle %0d, expected one", beats_total - moved_before, target));
+  endtask
+
+  // Stack one-beat tiles behind a held egress, each ending there with a null beat
+  task automatic stack_tile_ends(input int count);
+    ready_mode = READY_NEVER;
+    for (int t = 0; t < count; t++)
+      source.push_tile(FAULT_EARLY, 0);
+    ingress_paused = 1'b0;
+    while (source.beats.size() > 0 || ingress_active)
+      @(posedge clk);
+    ingress_paused = 1'b1;
+    wait_cycles(60);
+    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1)
+      fail("no beat with tlast waits at the held egress");
+  endtask
+
+  // Move a tile end on the egress and a faulty beat on the ingress at the same edge, offset cycles after
+  // an access to STATUS or CMD begins. The faulty beat sets err_early in the cycle in which done is set.
+  task automatic access_with_events(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                                    input int offset, output logic [31:0] rdata,
+                                    output longint unsigned event_cycle, output longint unsigned end_cycle);
+    longint unsigned tiles_before;
+    longint unsigned accepted_before;
+    tiles_before = tiles_total;
+    accepted_before = beats_accepted;
+    source.push_tile(FAULT_EARLY, 0);
+    event_cycle = 0;
+    rdata = '0;
+    fork
+      begin
+        if (write)
+          command(wdata);
+        else
+          reg_read(address, rdata);
+      end
+      begin
+        wait (apb_psel === 1'b1);
+        event_cycle = cycle + longint'(offset);
+        ingress_at = event_cycle;
+        ready_at = event_cycle;
+        ready_mode = READY_AT;
+        while (cycle < event_cycle)
+          @(posedge clk);
+        @(negedge clk);
+        ready_mode = READY_NEVER;
+      end
+    join
+    end_cycle = apb_cycle_end;
+    if (tiles_total != tiles_before + 1 || tlast_cycles[$] != event_cycle)
+      fail($sformatf("tile end did not move at cycle %0d", event_cycle));
+    if (beats_accepted != accepted_before + 1 || accept_cycle != event_cycle)
+      fail($sformatf("faulty ingress beat did not move at cycle %0d, s_axis_tready %b", event_cycle,
+                     s_axis_tready));
+  endtask
+
+  // Judge the outcomes of a sweep, which must change exactly once
+  function automatic void judge_sweep(bit outcome [$], int first_offset, string what, string change);
+    int changes;
+    int last_before;
+    changes = 0;
+    last_before = -1;
+    for (int i = 1; i < outcome.size(); i++) begin
+      if (outcome[i] != outcome[i-1]) begin
+        changes++;
+        last_before = first_offset + i - 1;
+      end
+    end
+    if (changes != 1)
+      fail($sformatf("%s: outcome changed %0d times over %0d offsets, expected once", what, changes,
+                     outcome.size()));
+    else
+      $display("[%s] %s: %s at offset %0d", test_name, what, change, last_before);
+  endfunction
+
+  task automatic run_done();
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint unsigned event_cycle;
+    longint unsigned end_cycle;
+    longint unsigned edge_cycle;
+    bit outcome [$];
+    int offset;
+    real shifts [5] = '{-0.75, -0.25, 0.25, 0.75, 1.25};
+
+    $display("[%s] done after reset, before any tile", test_name);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS read again after reset");
+
+    // Hold the three beats of a tile of 19 rows and let them go one at a time
+    $display("[%s] done stays 0 until the beat with tlast moves", test_name);
+    ready_mode = READY_NEVER;
+    source.plan(SEL_NONE);
+    source.bitmap[10] = lanes_exactly(8);
+    source.bitmap[300] = lanes_exactly(8);
+    source.bitmap[500] = lanes_exactly(3);
+    source.push_tile();
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS busy in the first tile");
+    while (source.beats.size() > 0 || ingress_active || model.tile_open())
+      @(posedge clk);
+    wait_cycles(60);
+    if (model.expected.size() != 3 || m_axis_tvalid !== 1'b1)
+      fail($sformatf("%0d egress beats expected for the tile of 19 rows, tvalid %b", model.expected.size(),
+                     m_axis_tvalid));
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS with the whole tile held at the egress");
+    release_beat_at(cycle + 3);
+    release_beat_at(cycle + 3);
+    wait_cycles(10);
+    if (model.expected.size() != 1 || m_axis_tlast !== 1'b1)
+      fail("beat with tlast not the last one waiting");
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after the two full beats moved");
+    release_beat_at(cycle + 3);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after the beat with tlast moved");
+    check_counters("after the first tile");
+
+    $display("[%s] done held over reads, tiles and an APB reset", test_name);
+    ready_mode = READY_ALWAYS;
+    for (int i = 0; i < 3; i++)
+      reg_expect(ADDR_STATUS, 32'h4, "STATUS read again");
+
+    // Read done while two more tiles stream
+    for (int t = 0; t < 2; t++) begin
+      source.plan(SEL_RANDOM25);
+      source.push_tile();
+    end
+    wait_ingress_at(tiles_started, COLUMN_BEATS + 100);
+    apb_call(1'b0, ADDR_STATUS, '0, 4'hF, CHECK_RULES, 1'b1, 32'h4, 32'h4, "done during the next tiles");
+    wait_drained();
+    check_status(1'b0, 1'b0, "after three tiles");
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after three tiles");
+
+    // Pulse apb_presetn, which leaves the main domain alone
+    @(posedge apb_pclk);
+    #4.0;
+    apb_presetn = 1'b0;
+    repeat (4) @(posedge apb_pclk);
+    #9.0;
+    apb_presetn = 1'b1;
+    raw_access(1'b0, ADDR_STATUS, 32'h0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'h4)
+      fail($sformatf("read of STATUS in the first cycle after apb_presetn: 0x%08h, apb_pslverr %b", apb_rdata,
+                     apb_error));
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after an APB reset");
+
+    $display("[%s] writes that must leave done set", test_name);
+    command(32'h1);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after CMD bit 0");
+    command(32'h2);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after CMD bit 1");
+    command(32'h3);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after CMD bits 0 and 1");
+    command(32'hFFFF_FFF8);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after CMD reserved bits");
+    reg_write(ADDR_CTRL, 32'h4);
+    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a write of bit 2");
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after a write of 0x4 to CTRL");
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writes to STATUS");
+    apb_call(1'b1, 12'h02C, 32'h4, 4'hF, CHECK_RULES, 1'b0, '0, '0, "write of 0x4 to an unlisted address");
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after a write to an unlisted address");
+    check_counters("after the writes that leave done set");
+
+    $display("[%s] CMD bit 2 clears done", test_name);
+    command(32'h4);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after CMD bit 2");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS read again after CMD bit 2");
+    check_counters("after CMD bit 2");
+
+    // Set done again, then clear it with the counters
+    source.plan(SEL_WORKLOAD);
+    source.push_tile();
+    wait_ingress_at(tiles_started, COLUMN_BEATS + 100);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS busy in a tile after the clear");
+    wait_drained();
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after the tile that follows the clear");
+    command(32'h7);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after CMD bits 0 to 2");
+    check_counters("after CMD bits 0 to 2");
+
+    // Sweep the moves over the write of CMD bit 2, so that one of them falls in the cycle of the clear
+    $display("[%s] tile end and clear through CMD swept over the write", test_name);
+    stack_tile_ends(4);
+    offset = 2;
+    do begin
+      access_with_events(1'b1, ADDR_CMD, 32'h4, offset, value, event_cycle, end_cycle);
+      reg_read(ADDR_STATUS, value);
+
+      // Place the clear by err_early, which follows the same rule as done
+      if (sticky_unknown) begin
+        model.clear_sticky(value[5] ? event_cycle - 1 : event_cycle);
+        sticky_unknown = 1'b0;
+      end
+      expected = model.status_value(1'b1, 1'b0);
+      if (value !== expected)
+        fail($sformatf("set at offset %0d of a write of CMD bit 2: STATUS = 0x%08h, expected 0x%08h", offset,
+                       value, expected));
+      outcome.push_back(value[2]);
+      reg_expect(ADDR_STATUS, expected, "STATUS read again after the sweep write");
+      check_counters($sformatf("set at offset %0d of a write of CMD bit 2", offset));
+      offset++;
+    end while (event_cycle <= end_cycle && offset < 100);
+    judge_sweep(outcome, 2, "done against a clear through CMD", "last set cleared with it");
+
+    // Sweep the moves over a read of STATUS, so that one of them falls at the edge of the snapshot
+    $display("[%s] tile end swept over a read of STATUS", test_name);
+    outcome.delete();
+    offset = 2;
+    do begin
+      command(32'h4);
+      check_status(1'b1, 1'b0, "before the read");
+      access_with_events(1'b0, ADDR_STATUS, '0, offset, value, event_cycle, end_cycle);
+
+      // Place the snapshot by err_early, which is set at the same edge
+      expected = model.status_snapshot(value[5] ? event_cycle + 1 : event_cycle, 1'b1, 1'b0);
+      if (value !== expected)
+        fail($sformatf("set at offset %0d of a read of STATUS: STATUS = 0x%08h, expected 0x%08h", offset, value,
+                       expected));
+      outcome.push_back(value[2]);
+      reg_expect(ADDR_STATUS, 32'h25, "STATUS on the read after the set");
+      offset++;
+    end while (event_cycle <= end_cycle && offset < 100);
+    judge_sweep(outcome, 2, "done against the snapshot of a read", "last set shown");
+    check_counters("after the sweeps");
+
+    // Pulse rst_n over one edge around the edge at which a tile end moves, with done cleared beforehand.
+    // A pulse this short also catches a set that arrives a cycle late and outlasts the reset.
+    $display("[%s] rst_n against a set of done", test_name);
+    foreach (shifts[i]) begin
+      command(32'h4);
+      check_status(1'b1, 1'b0, "before rst_n");
+      edge_cycle = cycle + 4;
+      ready_at = edge_cycle;
+      ready_mode = READY_AT;
+      do begin
+        @(posedge clk);
+        #(clk_period * 0.1);
+      end while (cycle < edge_cycle - 1);
+      #(clk_period * (0.9 + shifts[i]));
+      rst_n = 1'b0;
+      #(clk_period * 1.0);
+      rst_n = 1'b1;
+      $display("[%s] rst_n low for one cycle from %0.2f cycles off the edge of cycle %0d, tile end moved %b",
+               test_name, shifts[i], edge_cycle, tlast_cycles[$] == edge_cycle);
+      if ((tlast_cycles[$] == edge_cycle) != (shifts[i] > 0.0))
+        fail($sformatf("tile end %s at the edge of cycle %0d with rst_n falling %0.2f cycles from it",
+                       tlast_cycles[$] == edge_cycle ? "moved" : "did not move", edge_cycle, shifts[i]));
+      ready_mode = READY_ALWAYS;
+      repeat (12) @(posedge apb_pclk);
+      reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n against a set of done");
+      check_counters("after rst_n against a set of done");
+      stack_tile_ends(2);
+    end
+
+    // Assert rst_n with done set long before
+    $display("[%s] rst_n with done set", test_name);
+    release_beat_at(cycle + 3);
+    check_status(1'b1, 1'b0, "before rst_n with done set");
+    reg_expect(ADDR_STATUS, 32'h25, "STATUS before rst_n with done set");
+    assert_main_reset();
+    wait_cycles(10);
+    ready_mode = READY_ALWAYS;
+    release_main_reset();
+    repeat (12) @(posedge apb_pclk);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n with done set");
+
+    // Set done with a tile after the reset
+    ingress_paused = 1'b0;
+    source.plan(SEL_WORKLOAD);
+    source.push_tile();
+    wait_drained();
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after a tile that follows rst_n");
+    check_counters("after done");
+  endtask
+
+  task automatic run_identity();
+    $display("[%s] ID of release 1.2", test_name);
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID after reset");
+
+    $display("[%s] writes to ID", test_name);
+    reg_write(ADDR_ID, 32'hFFFF_FFFF);
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID after a write of all ones");
+    reg_write(ADDR_ID, 32'h0);
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID after a write of 0");
+    reg_write(ADDR_ID, 32'h5C47_0001);
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID after a write of the release 1.1 value");
+
+    $display("[%s] ID during traffic, in main reset and after an APB reset", test_name);
+
+    // Read ID in mid-tile
+    source.plan(SEL_WORKLOAD);
+    source.push_tile();
+    wait_ingress_at(1, COLUMN_BEATS + 100);
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID during a tile");
+    wait_drained();
+
+    // Read ID in main reset
+    assert_main_reset();
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID in main reset");
+    release_main_reset();
+    repeat (12) @(posedge apb_pclk);
+
+    // Pulse apb_presetn
+    @(posedge apb_pclk);
+    #4.0;
+    apb_presetn = 1'b0;
+    repeat (4) @(posedge apb_pclk);
+    #9.0;
+    apb_presetn = 1'b1;
+
+    // Allow wait states in the first access after the APB reset
+    raw_access(1'b0, ADDR_ID, 32'h0);
+    if (apb_aborted || apb_error !== 1'b0 || apb_rdata !== 32'h5C47_0002)
+      fail($sformatf("read of ID in the first cycle after apb_presetn: 0x%08h, apb_pslverr %b", apb_rdata,
+                     apb_error));
+    reg_expect(ADDR_ID, 32'h5C47_0002, "ID after an APB reset");
+    for (int i = 0; i < 4; i++) begin
+      reg_write(ADDR_SCRATCH, $urandom);
+      reg_expect(ADDR_ID, 32'h5C47_0002, "ID back to back with SCRATCH");
+    end
+  endtask
+
   // Reset both domains, APB first
   task automatic start_reset();
     rst_n = 1'b0;
@@ -1722,8 +2095,18 @@
       "malformed": run_malformed();
       "reset_main": run_reset_main();
       "reset_apb": run_reset_apb();
-      "registers": run_registers();
+      "registers": begin
+        // Sign-off takes twelve runs, so the release 1.2 tests follow the register test, each after a
+        // main reset
+        run_registers();
+        restart_main();
+        run_done();
+        restart_main();
+        run_identity();
+      end
       "held_ends": run_held_ends();
+      "done": run_done();
+      "identity": run_identity();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tests/bench/scg_tiles_tb.sv
+++ b/tests/bench/scg_tiles_tb.sv
@@ -212,7 +212,8 @@
     expect_register(ADDR_TILES, tiles_out, "TILES");
     expect_register(ADDR_ROWS, 32'd0, "ROWS");
     expect_register(ADDR_ERRORS, 32'h0000_FFFF, "ERRORS");
-    expect_register(ADDR_STATUS, 32'h0000_0020, "STATUS");
+    // Expect err_early from the one-beat tiles and done from their tile ends
+    expect_register(ADDR_STATUS, 32'h0000_0024, "STATUS");
 
     if (error_count == 0 && checks == 5) begin
       $display("BENCH PASS");
