diff --git a/rtl/capture_sequencer.sv b/rtl/capture_sequencer.sv
index 351d84f..35efcfe 100644
--- a/rtl/capture_sequencer.sv
+++ b/rtl/capture_sequencer.sv
@@ -542,47 +542,43 @@ module capture_sequencer (
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            report_pending       <= 5'd0;
-            report_busy          <= 1'b0;
-            report_toggle        <= 1'b0;
-            report_flags         <= 5'd0;
-            report_capture       <= 3'd0;
-            report_cycles        <= 16'd0;
-            report_peak_cell     <= 9'd0;
-            report_peak_offset   <= 3'd0;
-            report_peak_ramp     <= 1'b0;
-            report_peak_metric   <= 32'd0;
-            report_nco_frequency <= 48'd0;
-            report_nco_rate      <= 24'd0;
-            report_gnss_tag      <= 24'd0;
+            report_pending <= 5'd0;
+            report_busy    <= 1'b0;
+            report_toggle  <= 1'b0;
         end else if (hclk_reset_seen) begin
             report_pending <= 5'd0;
             report_busy    <= 1'b0;
             report_toggle  <= 1'b0;
+        end else if (report_send) begin
+            report_pending <= report_events;
+            report_busy    <= 1'b1;
+            report_toggle  <= ~report_toggle;
         end else begin
-            if (report_send) begin
-                report_pending       <= report_events;
-                report_busy          <= 1'b1;
-                report_toggle        <= ~report_toggle;
-                report_flags         <= report_pending;
-                report_capture       <= completion_capture;
-                report_cycles        <= completion_cycles;
-                report_peak_cell     <= peak_push_cell;
-                report_peak_offset   <= peak_push_offset;
-                report_peak_ramp     <= peak_push_ramp;
-                report_peak_metric   <= peak_push_metric;
-                report_nco_frequency <= nco_frequency;
-                report_nco_rate      <= nco_rate;
-                report_gnss_tag      <= epoch_tag;
-            end else begin
-                report_pending <= report_pending | report_events;
-                if (report_acked) begin
-                    report_busy <= 1'b0;
-                end
+            report_pending <= report_pending | report_events;
+            if (report_acked) begin
+                report_busy <= 1'b0;
             end
         end
     end
 
+    // The hclk side can take a report up to the edge at which it sees rst_n,
+    // so the flags and fields have no reset and change only when a report is
+    // sent. A reset then never tears a report that is being taken.
+    always_ff @(posedge clk) begin
+        if (report_send && !hclk_reset_seen) begin
+            report_flags         <= report_pending;
+            report_capture       <= completion_capture;
+            report_cycles        <= completion_cycles;
+            report_peak_cell     <= peak_push_cell;
+            report_peak_offset   <= peak_push_offset;
+            report_peak_ramp     <= peak_push_ramp;
+            report_peak_metric   <= peak_push_metric;
+            report_nco_frequency <= nco_frequency;
+            report_nco_rate      <= nco_rate;
+            report_gnss_tag      <= epoch_tag;
+        end
+    end
+
     // -----------------------------------------------------------------------
     // Clock gate enables
     // -----------------------------------------------------------------------
diff --git a/tb/README.rst b/tb/README.rst
index 448fd23..87073e3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -143,7 +143,8 @@ Run                Checks
 ``reset_sweep``    each reset (and both) started in every ``clk`` cycle of a
                    COMMIT handshake with a held staged write: no hang, held
                    write completed once and kept (``rst_n``), COMMIT cancelled,
-                   configuration invalid afterwards, no interrupt
+                   configuration invalid afterwards, no interrupt; then a
+                   power-up and run ``reset_report``
 ``continuous``     a reset of both domains in the middle of a search, then case
                    ``continuous``: two windows with their peak records, frame 8
                    without subframe 9 (its prediction never reaches the NCO),
@@ -155,6 +156,14 @@ Run                Checks
                    missing subframe 9, the window dropped at each of the five,
                    so that every complete capture after one is capture 0, and
                    RUNNING kept
+``reset_report``   a GNSS epoch with ``rst_n`` falling at steps of an eighth
+                   of an ``hclk`` cycle, from a ``clk`` cycle before the
+                   strobe edge to more than an ``hclk`` cycle after g4
+                   (section 5): GNSS_TAG reads exactly the old or the new
+                   tag, the old one for a fall before g2, the new one for a
+                   fall after it and either within 1 ns of g2; TIME_VALID 0
+                   after each reset; prints the number of falls and of lost
+                   and taken reports
 ``ramp_commit``    case ``ramp_commit`` four times, with COMMITs of new ramp
                    rates placed in the searches of captures 4 and 5, both in
                    the first pass, the middle pass, the last pass or the final
@@ -180,7 +189,7 @@ then be 0.
 The reset runs draw their moments and register values from ``+seed``. In
 ``reset_clk`` a release of ``rst_n`` that would fall within 0.1 ns of a
 rising edge of ``clk`` is moved 0.2 ns later, so that the first edge after it
-is defined. The run times are given in section 5.
+is defined. The run times are given in section 6.
 
 3 COMMIT during a search
 ========================
@@ -246,7 +255,30 @@ fails when one of them ends after the window that the model assumed. The
 register reads in the playback checks must also come before the stream
 cycle that ``nco_read.hex`` gives.
 
-5 Run times
+5 Reset of the clk domain during a report
+=========================================
+
+The run ``reset_report`` checks a report that is on its way to the ``hclk``
+domain when ``rst_n`` falls, with a GNSS epoch as the report. An epoch strobe
+taken at ``clk`` edge e sends its report at edge e + 3, and the ``hclk`` side
+takes it at g4, the fourth ``hclk`` edge after the sending edge. The report is
+lost when ``rst_n`` falls before g2 and taken whole when it falls after g2.
+Within 1 ns of g2 either outcome passes, but GNSS_TAG must never read a value
+other than the old tag or the new one.
+
+The bench measures both clock periods once and places each strobe so that
+the sending edge lies as near the middle of an ``hclk`` cycle as the next 64
+``clk`` edges allow, about 10 ns from either ``hclk`` edge. A sending edge
+less than 4 ns from an ``hclk`` edge fails the run. Fall k comes k / 8
+``hclk`` periods after a point one ``clk`` period before the strobe edge. The
+last fall lies at least one ``hclk`` period after the latest possible g4,
+which is 3 ``clk`` and 4 ``hclk`` periods after the strobe edge. At a ``clk``
+period of 8.14 ns this gives 54 falls, 2.6 ns apart. Each fall holds
+``rst_n`` low for 100 ns and waits until STATUS.CLK_RESET reads 0, and the
+bench then reads STATUS and GNSS_TAG. Every epoch carries a new tag, and the
+tag read becomes the old tag of the next fall.
+
+6 Run times
 ===========
 
 The run times in sign-off's bench check are given in the table below, in
@@ -277,4 +309,5 @@ total              54      61
 The total is over the sign-off command's guide of 40 s. In back-to-back runs
 on one thread the fastest of five took 3.1 s and 3.0 s for ``nco_load`` and
 12.2 s and 11.9 s for ``commit_sweep``, before and after, so the change is
-within the spread.
+within the spread. The checks of ``reset_report`` keep ``reset_sweep`` at
+0.2 s.
diff --git a/tb/ntn_sync_engine_tb.sv b/tb/ntn_sync_engine_tb.sv
index 066cf71..fd6b5e6 100644
--- a/tb/ntn_sync_engine_tb.sv
+++ b/tb/ntn_sync_engine_tb.sv
@@ -2860,6 +2860,164 @@ module ntn_sync_engine_tb;
     end
   endtask
 
+  // -------------------------------------------------------------------------
+  // reset_report: rst_n across the transfer of a GNSS epoch report
+  // -------------------------------------------------------------------------
+
+  // The sending edge is placed as near the middle of an hclk cycle as the next 64
+  // clk edges allow, so that g1 to g4 keep nearly the same offsets in every fall.
+  localparam int  PLACEMENT_EDGES = 64;
+  localparam real SEND_MARGIN_NS = 4.0;
+
+  // A fall this close to g2 races the rst_n synchronizer of the hclk side, so
+  // either outcome passes there.
+  localparam real G2_TOLERANCE_NS = 1.0;
+
+  realtime report_clk_period = 0.0;
+  realtime report_hclk_period = 0.0;
+  int      reports_lost = 0;
+  int      reports_taken = 0;
+  int      reports_near = 0;
+
+  task automatic run_reset_report();
+    realtime start;
+    realtime step;
+    realtime first_offset;
+    realtime last_offset;
+    logic [23:0] old_tag;
+    int falls;
+
+    // clock periods as rounded to the time precision
+    @(posedge clk);
+    start = $realtime;
+    @(posedge clk);
+    report_clk_period = $realtime - start;
+    @(posedge hclk);
+    start = $realtime;
+    @(posedge hclk);
+    report_hclk_period = $realtime - start;
+
+    // reference epoch without a reset
+    old_tag = 24'h5A_0F0F;
+    epoch_at(clk_cycle + 4, old_tag);
+    hclk_wait(10);
+    ahb.expect_read(STATUS, 1 << ST_TIME_VALID, 1 << ST_TIME_VALID);
+    ahb.expect_read(GNSS_TAG, {8'd0, old_tag});
+
+    // from a clk cycle before the strobe edge to past g4 plus an hclk cycle
+    step = report_hclk_period / 8.0;
+    first_offset = -report_clk_period;
+    last_offset = 3.0 * report_clk_period + 5.0 * report_hclk_period;
+    falls = int'($ceil((last_offset - first_offset) / step)) + 1;
+    for (int fall = 0; fall < falls; fall++)
+      report_fall(fall, first_offset + real'(fall) * step, old_tag);
+
+    note($sformatf("reset_report: %0d falls, %0.1f to %0.1f ns from the strobe, %0d lost, %0d taken, %0d near g2",
+                   falls, first_offset, first_offset + real'(falls - 1) * step, reports_lost, reports_taken,
+                   reports_near));
+  endtask
+
+  function automatic string fall_place(realtime fall_time, realtime strobe_time, realtime send_time,
+                                       realtime hclk_edges [4]);
+    if (fall_time < strobe_time)
+      return "before the strobe edge";
+    if (fall_time < send_time)
+      return "between the strobe and sending edges";
+    if (fall_time < hclk_edges[0])
+      return "between the sending edge and g1";
+    for (int index = 1; index < 4; index++)
+      if (fall_time < hclk_edges[index])
+        return $sformatf("between g%0d and g%0d", index, index + 1);
+    return "after g4";
+  endfunction
+
+  // One epoch with rst_n falling at the given offset from the edge that takes its strobe
+  task automatic report_fall(int fall, realtime offset, inout logic [23:0] old_tag);
+    logic [23:0] new_tag;
+    logic [31:0] status;
+    logic [31:0] data;
+    longint  strobe_cycle;
+    realtime hclk_reference;
+    realtime middle_distance;
+    realtime strobe_time;
+    realtime send_time;
+    realtime fall_time;
+    realtime from_g2;
+    realtime hclk_edges [4];
+    string   what;
+
+    new_tag = 24'hA5_0000 + 24'(fall);
+
+    // sending edge nearest the middle of an hclk cycle
+    @(posedge hclk);
+    hclk_reference = $realtime;
+    @(negedge clk);
+    middle_distance = report_hclk_period;
+    for (longint cycle = clk_cycle + 2; cycle < clk_cycle + 2 + PLACEMENT_EDGES; cycle++) begin
+      realtime send;
+      realtime phase;
+      send = clk_rise_time + real'(cycle + 3 - clk_cycle) * report_clk_period;
+      phase = send - hclk_reference;
+      phase = phase - report_hclk_period * $floor(phase / report_hclk_period) - report_hclk_period / 2.0;
+      if (phase < 0.0)
+        phase = -phase;
+      if (phase < middle_distance) begin
+        middle_distance = phase;
+        strobe_cycle = cycle;
+        send_time = send;
+      end
+    end
+    strobe_time = send_time - 3.0 * report_clk_period;
+    fall_time = strobe_time + offset;
+
+    fork
+      epoch_at(strobe_cycle, new_tag);
+      begin
+        #(fall_time - $realtime);
+        rst_n = 1'b0;
+        #(100.0);
+        rst_n = 1'b1;
+      end
+      begin
+        #(send_time - $realtime);
+        for (int index = 0; index < 4; index++) begin
+          @(posedge hclk);
+          hclk_edges[index] = $realtime;
+        end
+      end
+    join
+
+    from_g2 = fall_time - hclk_edges[1];
+    what = $sformatf("rst_n fall %0d, %0.2f ns from g2 (%s)", fall, from_g2,
+                     fall_place(fall_time, strobe_time, send_time, hclk_edges));
+    if (hclk_edges[0] - send_time < SEND_MARGIN_NS ||
+        hclk_edges[0] - send_time > report_hclk_period - SEND_MARGIN_NS)
+      fail($sformatf("%s: sending edge %0.2f ns before g1, too close to an hclk edge", what,
+                     hclk_edges[0] - send_time));
+
+    check_clk_reset_exit(what);
+    read_status(status);
+    if (status[ST_TIME_VALID] !== 1'b0)
+      fail($sformatf("%s: TIME_VALID set after the reset", what));
+
+    reg_read(GNSS_TAG, data);
+    if (data !== {8'd0, old_tag} && data !== {8'd0, new_tag})
+      fail($sformatf("%s: GNSS_TAG 0x%08h, neither the old tag 0x%06h nor the new tag 0x%06h", what, data,
+                     old_tag, new_tag));
+    else if (from_g2 < -G2_TOLERANCE_NS && data[23:0] == new_tag)
+      fail($sformatf("%s: GNSS_TAG took the new tag 0x%06h, the report must be lost", what, new_tag));
+    else if (from_g2 > G2_TOLERANCE_NS && data[23:0] == old_tag)
+      fail($sformatf("%s: GNSS_TAG kept the old tag 0x%06h, the report must be taken", what, old_tag));
+
+    if (data === {8'd0, new_tag})
+      reports_taken++;
+    else
+      reports_lost++;
+    if (from_g2 >= -G2_TOLERANCE_NS && from_g2 <= G2_TOLERANCE_NS)
+      reports_near++;
+    old_tag = data[23:0];
+  endtask
+
   // =========================================================================
   // Main
   // =========================================================================
@@ -2950,6 +3108,7 @@ module ntn_sync_engine_tb;
       "short_capture": return 8;
       "ramp_commit":   return 9;
       "real_rate":     return 10;
+      "reset_report":  return 11;
       default:         return 0;
     endcase
   endfunction
@@ -3026,6 +3185,8 @@ module ntn_sync_engine_tb;
     @(run_event);
     if (run_index == 7) begin
       run_reset_sweep();
+      power_up();
+      run_reset_report();
       -> finish_event;
     end
   end
@@ -3054,6 +3215,14 @@ module ntn_sync_engine_tb;
     end
   end
 
+  initial begin
+    @(run_event);
+    if (run_index == 11) begin
+      run_reset_report();
+      -> finish_event;
+    end
+  end
+
   function automatic real run_limit_ns();
     case (test_name)
       "commit_sweep":                                   return 60.0e6;
