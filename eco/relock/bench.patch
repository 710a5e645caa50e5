--- a/tb/tmt_column_tb.sv
+++ b/tb/tmt_column_tb.sv
@@ -1654,9 +1654,47 @@
   endtask
 
   // relock and loss of lock
+  int relock_stops;
+  bit ingress_cut;
+  int cut_beats_left;
+
+  // handshakes at the AXI4-Lite port, for the relock bound
+  realtime write_response_time;
+  realtime address_accept_time;
+
+  // The master drives a drive delay after each edge and samples the slave before it, so this edge reads both
+  // sides of the handshake as they stood.
+  always @(posedge axil_clk_out) begin
+    if (u_axil.seen_bvalid && s_axil_bready === 1'b1) begin
+      write_response_time = $realtime;
+    end
+    if ((u_axil.seen_arready && s_axil_arvalid === 1'b1) || (u_axil.seen_awready && s_axil_awvalid === 1'b1)) begin
+      address_accept_time = $realtime;
+    end
+  end
+
+  // Record the first core cycle from the rise of the PLL_CFG write response on in which s_axis_tready is high.
+  // The slave answers only once quiesce has reached the core domain, so the ingress must already be closed then.
+  bit ingress_watch;
+  bit ingress_closed;
+  realtime ingress_open_time;
+
+  always @(negedge core_clk_out) begin
+    if (ingress_watch && s_axil_bvalid === 1'b1) begin
+      ingress_closed = 1'b1;
+    end
+    if (ingress_watch && ingress_closed && ingress_open_time == 0.0 && s_axis_tready === 1'b1) begin
+      ingress_open_time = $realtime;
+    end
+  end
+
   task automatic relock_write(logic [31:0] setting);
     logic [1:0] response;
     axil_clock_relock($sformatf("relock to %0d", setting & 32'hFF));
+    relock_stops = clock_stops;
+    ingress_watch = 1'b1;
+    ingress_closed = 1'b0;
+    ingress_open_time = 0.0;
     axil_write(COLUMN_PLL_CFG, setting, 4'hF, response);
     if (response !== OKAY) begin
       fail($sformatf("PLL_CFG %0d answered %s", setting, response_name(response)));
@@ -1664,13 +1702,23 @@
     u_axil.no_accept = 1'b1;
   endtask
 
-  // After a relock no packet may be cut: check both streams at the clock stop.
+  // Note an ingress packet that the relock cut, whose rest the column drops after the release.
+  function automatic void note_ingress_cut(string what);
+    ingress_cut = u_source.mid_packet();
+    if (ingress_cut) begin
+      cut_beats_left = u_source.packet_beats - u_source.beat_index;
+      note($sformatf("%s: ingress packet to tile %0d cut after %0d of %0d beats", what, u_source.packet_tile,
+                     u_source.beat_index, u_source.packet_beats));
+    end
+  endfunction
+
+  // A relock may cut the ingress packet under way, but the collector finishes its egress packet first, so check
+  // the egress at the clock stop.
   task automatic relock_settle(logic [31:0] setting, string what);
     wait_clock_stop(2000, what);
     u_axil.no_accept = 1'b0;
-    if (u_source.mid_packet()) begin
-      fail($sformatf("%s: the core clock stopped inside an ingress packet", what));
-    end
+    ingress_watch = 1'b0;
+    note_ingress_cut(what);
     if (u_sink.in_packet) begin
       fail($sformatf("%s: the core clock stopped inside an egress packet", what));
     end
@@ -1680,6 +1728,23 @@
     wait_clock_run(400, what);
   endtask
 
+  // The source offers the rest of a cut packet after the release. The column must take all of it, up to and
+  // including tlast, and drop it.
+  task automatic wait_cut_dropped(string what);
+    if (!ingress_cut) begin
+      return;
+    end
+    for (int cycle = 0; u_source.mid_packet(); cycle++) begin
+      if (cycle > 2 * cut_beats_left + 40) begin
+        fail($sformatf("%s: rest of the cut ingress packet not taken within %0d cycles (%0d of %0d beats, tready %b)",
+                       what, cycle, u_source.beat_index, u_source.packet_beats, s_axis_tready));
+      end
+      @(posedge core_clk_out);
+    end
+    note($sformatf("%s: rest of the cut packet taken and dropped, %0d beats", what, cut_beats_left));
+    ingress_cut = 1'b0;
+  endtask
+
   task automatic run_relock();
     logic [31:0] data;
     logic [1:0] response;
@@ -1740,6 +1805,7 @@
     wait_ready(32'd9);
     check_core_period(9);
     u_sink.exempt = 1'b0;
+    wait_cut_dropped("relock to 9 with a blocked fill");
     tile_expect(0, TILE_CTRL, 32'h0, "CTRL after a relock");
 
     note("relock in mid-traffic, with a read waiting behind the write");
@@ -1779,6 +1845,7 @@
     check_core_period(10);
     expect_read(COLUMN_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after a relock");
     u_sink.exempt = 1'b0;
+    wait_cut_dropped("relock to 10");
     if (u_source.active) begin
       // the packet presented at the stop goes in once its tile is armed
       note($sformatf("tile %0d takes the packet presented at the stop once it is armed", u_source.packet_tile));
@@ -1877,6 +1944,246 @@
     wait_drained(20000);
   endtask
 
+  // The last beat of each egress packet. With an egress packet under way the relock bound counts from its last
+  // beat, if that is later than the write response (the interface specification, section Relock).
+  realtime egress_end_time;
+  bit relock_after_egress;
+
+  always @(posedge core_clk_out) begin
+    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
+      egress_end_time = $realtime;
+    end
+  end
+
+  // Relock bound, in reference cycles from the PLL_CFG write response to the first access taken after the
+  // release, with no egress packet under way. The slave reports quiesced one axil_clk_out cycle after the
+  // response, and the controller resets the PLL at the third reference edge after that. The PLL reset lasts four
+  // cycles, the PLL model locks 32 cycles later, and the controller releases both domains within three cycles of
+  // lock. The access is then taken at the tenth or eleventh core edge. At the slowest legal setting that is at
+  // most 34 + 390 + 22 ns.
+  localparam int RELOCK_BOUND_CYCLES = 45;
+
+  // Follow a relock from its write response to the release of both PLL-clocked domains. s_axis_tready rises as
+  // the core domain leaves reset, and an access posted during the relock is taken once the AXI4-Lite domain has
+  // left it. A source held at the stop offers the rest of its packet from then on.
+  task automatic relock_within_bound(string what, bit resume_at_stop);
+    realtime response;
+    realtime deadline;
+    realtime stop_time;
+    realtime core_release;
+    realtime axil_release;
+    bit stopped;
+    string state;
+    response = write_response_time;
+    deadline = response + RELOCK_BOUND_CYCLES * period_ns;
+    stop_time = 0.0;
+    core_release = 0.0;
+    axil_release = 0.0;
+    stopped = 1'b0;
+    while (core_release == 0.0 || axil_release == 0.0) begin
+      @(negedge core_clk_out or posedge ref_clk);
+
+      // clock stop
+      if (!stopped && clock_stops != relock_stops) begin
+        stopped = 1'b1;
+        stop_time = last_core_edge;
+        u_axil.no_accept = 1'b0;
+        note_ingress_cut(what);
+        if (u_sink.in_packet) begin
+          fail($sformatf("%s: the core clock stopped inside an egress packet", what));
+        end
+        u_sink.cut(1'b0);
+        u_sink.exempt = 1'b1;
+        forget_tiles();
+        if (resume_at_stop) begin
+          u_source.pause_after_beats = -1;
+        end
+      end
+
+      // release of each domain
+      if (stopped && clock_running) begin
+        ingress_watch = 1'b0;
+        if (s_axis_tready === 1'b1 && core_release == 0.0) begin
+          core_release = core_rise_time;
+        end
+        if (address_accept_time > stop_time && axil_release == 0.0) begin
+          axil_release = address_accept_time;
+        end
+      end
+
+      // While the egress packet under way lasts the bound has not started; it starts at its last beat.
+      if (relock_after_egress) begin
+        if (u_sink.in_packet) begin
+          deadline = $realtime + RELOCK_BOUND_CYCLES * period_ns;
+        end else if (egress_end_time > response) begin
+          deadline = egress_end_time + RELOCK_BOUND_CYCLES * period_ns;
+        end
+      end
+
+      if ($realtime > deadline) begin
+        if (!stopped) begin
+          state = "the core clock never stopped";
+        end else if (core_release == 0.0) begin
+          state = $sformatf("the core clock stopped %0.1f ns after it, and the core domain was not released",
+                            stop_time - response);
+        end else begin
+          state = $sformatf("the core clock stopped %0.1f ns after it, and the AXI4-Lite domain took no access",
+                            stop_time - response);
+        end
+        fail($sformatf("%s: the relock did not end within %0d reference cycles of the PLL_CFG write response: %s; %s",
+                       what, RELOCK_BOUND_CYCLES, state,
+                       $sformatf("s_axis_tready %b, ingress packet at beat %0d of %0d", s_axis_tready,
+                                 u_source.beat_index, u_source.packet_beats)));
+      end
+    end
+    if (ingress_open_time > 0.0) begin
+      fail($sformatf("%s: s_axis_tready high at %0.1f ns, after s_axil_bvalid rose for PLL_CFG and before the %s",
+                     what, ingress_open_time, "relock's reset"));
+    end
+    note($sformatf("%s: core clock stopped %0.1f ns, core domain released %0.1f ns, first access %0.1f ns %s",
+                   what, stop_time - response, core_release - response, axil_release - response,
+                   $sformatf("after the write response (bound %0.1f ns)", RELOCK_BOUND_CYCLES * period_ns)));
+  endtask
+
+  // Relock with a read posted behind the write, and check the read, the new period and the dropped rest of a cut
+  // packet.
+  task automatic relock_bounded(logic [31:0] setting, string what, bit resume_at_stop);
+    relock_write(setting);
+    axil_post(u_axil.COMMAND_READ, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
+    axil_clock_first_access("PLL_CFG read held over the relock");
+    relock_within_bound(what, resume_at_stop);
+    if (!ingress_cut) begin
+      fail($sformatf("%s: no ingress packet was cut", what));
+    end
+    wait_cut_dropped(what);
+    axil_collect();
+    check_read_result(setting, OKAY, "PLL_CFG read held over the relock");
+    wait_ready(setting);
+    check_core_period(int'(setting));
+    u_sink.exempt = 1'b0;
+  endtask
+
+  // A cut tile starts from reset, and no beat of the dropped rest may reach it or wait for it in the spine.
+  task automatic check_cut_tile(int tile);
+    tile_expect(tile, TILE_STATUS, tile_status(0, 0, 0, 0, 0), "STATUS after the dropped rest of a cut fill");
+    tile_expect(tile, TILE_IRQ, 32'h0, "IRQ after the dropped rest of a cut fill");
+    tile_expect(tile, TILE_CTRL, 32'h0, "CTRL after a relock");
+  endtask
+
+  // relock with a fill to a tile with nothing armed
+  task automatic run_relock_unarmed();
+    note("relock while a fill to a tile with nothing armed waits in the spine");
+    send_fill_only(6, DENSE_8X16X16);
+    while (!(u_source.accepted_beats >= 2)) begin
+      @(posedge core_clk_out);
+    end
+    core_ticks(40);
+    if (!u_source.mid_packet() || s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0) begin
+      fail($sformatf("the fill to tile 6 is not held in mid-packet (beat %0d, tvalid %b, tready %b)",
+                     u_source.beat_index, s_axis_tvalid, s_axis_tready));
+    end
+    note($sformatf("fill to tile 6 held after %0d of %0d beats", u_source.beat_index, u_source.packet_beats));
+    relock_bounded(32'd9, "relock to 9 with a fill held in the spine", 1'b0);
+
+    // another tile first, since beats left in the spine would stall it
+    note("ordinary traffic after the relock");
+    check_cut_tile(6);
+    configure(1, DENSE_4X8X8);
+    send(1, DENSE_4X8X8);
+    wait_products(1, 1, 20000);
+    configure(6, DENSE_8X16X16 + 1);
+    send(6, DENSE_8X16X16 + 1);
+    wait_products(6, 1, 20000);
+    flush(1);
+    flush(6);
+    wait_drained(20000);
+  endtask
+
+  // relock with a fill to an armed tile
+  task automatic run_relock_armed();
+    note("relock while a fill to an armed tile waits at the source in mid-packet");
+    configure(2, DENSE_24X16X32);
+    u_source.pause_after_beats = 10;
+    send_fill_only(2, DENSE_24X16X32);
+    while (!(u_source.beat_index == 10 && u_source.active)) begin
+      @(posedge core_clk_out);
+    end
+    wait_fill_started(2, 0, 4000);
+    relock_bounded(32'd8, "relock to 8 with a fill paused at the source", 1'b1);
+
+    note("ordinary traffic after the relock");
+    check_cut_tile(2);
+    configure(2, DENSE_24X16X32 + 1);
+    send(2, DENSE_24X16X32 + 1);
+    wait_products(2, 1, 20000);
+    flush(2);
+    wait_drained(20000);
+
+    // The tile takes every beat offered, so only the relock closes the ingress.
+    note("relock while the source streams a fill to an armed tile");
+    configure(5, LONG_K);
+    send_fill_only(5, LONG_K);
+    while (!(u_source.beat_index >= 16 && u_source.active)) begin
+      @(posedge core_clk_out);
+    end
+    relock_bounded(32'd10, "relock to 10 in a streaming fill", 1'b0);
+
+    note("ordinary traffic after the relock");
+    check_cut_tile(5);
+    configure(3, DENSE_6X16X16);
+    send(3, DENSE_6X16X16);
+    configure(5, DENSE_8X16X16);
+    send(5, DENSE_8X16X16);
+    wait_products(3, 1, 20000);
+    wait_products(5, 1, 20000);
+    flush(3);
+    flush(5);
+    wait_drained(20000);
+
+    relock_in_drain();
+  endtask
+
+  // relock while the egress receiver takes every beat of a drain packet under way
+  task automatic relock_in_drain();
+    realtime response;
+    note("relock while the egress receiver takes a drain packet under way");
+    configure(6, DENSE_32X8X64);
+    send(6, DENSE_32X8X64);
+    wait_products(6, 1, 20000);
+    u_sink.stall_permille = 0;
+    flush(6);
+    while (!(u_sink.in_packet && u_sink.beat_index >= 8)) begin
+      @(posedge core_clk_out);
+    end
+    relock_after_egress = 1'b1;
+    relock_write(32'd9);
+    response = write_response_time;
+    if (!u_sink.in_packet) begin
+      fail("relock to 9 with a drain under way: the drain packet ended before the PLL_CFG write response");
+    end
+    axil_post(u_axil.COMMAND_READ, COLUMN_PLL_CFG, 32'h0, 4'h0, 16'h0);
+    axil_clock_first_access("PLL_CFG read held over the relock");
+    relock_within_bound("relock to 9 with a drain packet under way", 1'b0);
+    relock_after_egress = 1'b0;
+    note($sformatf("relock to 9 with a drain packet under way: its last beat %0.1f ns after the write response, %s",
+                   egress_end_time - response, $sformatf("the first access %0.1f ns after its last beat",
+                                                         address_accept_time - egress_end_time)));
+    wait_cut_dropped("relock to 9 with a drain packet under way");
+    axil_collect();
+    check_read_result(32'd9, OKAY, "PLL_CFG read held over the relock");
+    wait_ready(32'd9);
+    check_core_period(9);
+    u_sink.exempt = 1'b0;
+
+    note("ordinary traffic after the relock");
+    tile_expect(6, TILE_CTRL, 32'h0, "CTRL after a relock");
+    configure(6, DENSE_8X16X16);
+    send(6, DENSE_8X16X16);
+    wait_products(6, 1, 20000);
+    flush(6);
+    wait_drained(20000);
+  endtask
+
   // watchdog
   initial begin
     real limit_us;
@@ -1935,6 +2242,16 @@
     restart_time = 0.0;
     axil_rise_time = 0.0;
     first_access_what = "";
+    relock_stops = 0;
+    ingress_cut = 1'b0;
+    cut_beats_left = 0;
+    write_response_time = 0.0;
+    address_accept_time = 0.0;
+    ingress_watch = 1'b0;
+    ingress_closed = 1'b0;
+    ingress_open_time = 0.0;
+    egress_end_time = 0.0;
+    relock_after_egress = 1'b0;
     forget_tiles();
     // A partition's configuration states its own clock in +period_ns, so it names the reference in +reference_ns.
     if (!$value$plusargs("reference_ns=%f", period_ns) && !$value$plusargs("period_ns=%f", period_ns)) begin
@@ -1961,6 +2278,8 @@
       "reset_axil": run_reset_axil();
       "reset_ref": run_reset_ref();
       "relock": run_relock();
+      "relock_unarmed": run_relock_unarmed();
+      "relock_armed": run_relock_armed();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_drained(20000);
--- a/design.json
+++ b/design.json
@@ -93,7 +93,9 @@
       "+test=reset_core",
       "+test=reset_axil",
       "+test=reset_ref",
-      "+test=relock"
+      "+test=relock",
+      "+test=relock_unarmed",
+      "+test=relock_armed"
     ]
   },
   "spec": "doc/interface.rst",
