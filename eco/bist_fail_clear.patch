--- a/rtl/bist_pair.sv
+++ b/rtl/bist_pair.sv
@@ -119,10 +119,12 @@
     assign mismatch[2*m+1] = b_q[m] != expected;
   end
 
+  // The flags clear on clear itself, one edge before pair_clear, so
+  // that the snapshot of the start's ring load reads them cleared.
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
       fail <= '0;
-    end else if (pair_clear) begin
+    end else if (clear) begin
       fail <= '0;
     end else if (check_output) begin
       fail <= fail | mismatch;
--- a/tb/ctc_model_pkg.sv
+++ b/tb/ctc_model_pkg.sv
@@ -341,4 +341,88 @@
     return 2*m + int'(port_b);
   endfunction
 
+  // --------------------------------------------------------------
+  // Memory BIST status
+  // --------------------------------------------------------------
+
+  typedef struct packed {
+    logic                running;
+    logic                done;
+    logic [15:0]         cycles;
+    logic [2*MACROS-1:0] fail;
+  } bist_status_t;
+
+  function automatic bist_status_t bist_status(status_t st);
+    bist_status_t r;
+    r.running = st.bist_running;
+    r.done    = st.bist_done;
+    r.cycles  = st.bist_cycles;
+    r.fail    = st.bist_fail;
+    return r;
+  endfunction
+
+  // Snapshot of the load that starts a run. The start clears the fail
+  // flags at the end of cycle C+3, before the snapshot edge, so no flag
+  // of the previous run is left in it.
+  function automatic bist_status_t bist_start_snapshot();
+    bist_status_t r;
+    r.running = 1'b1;
+    r.done    = 1'b0;
+    r.cycles  = 16'd1;
+    r.fail    = '0;
+    return r;
+  endfunction
+
+  // A refused start changes no BIST field
+  function automatic bist_status_t bist_refused_snapshot(bist_status_t previous);
+    return previous;
+  endfunction
+
+  // Snapshot of a datapath reset's own load during a run. The sequencer
+  // is still leaving, and the flags clear on the snapshot edge itself,
+  // so they read as the aborted run left them.
+  function automatic bist_status_t bist_abort_snapshot(logic [2*MACROS-1:0] fail);
+    bist_status_t r;
+    r.running = 1'b1;
+    r.done    = 1'b0;
+    r.cycles  = '0;
+    r.fail    = fail;
+    return r;
+  endfunction
+
+  // Every later snapshot up to the next start
+  function automatic bist_status_t bist_after_abort();
+    return '0;
+  endfunction
+
+  // March C- in the specification's order on each background: element
+  // 0 writes, 1 to 4 read and write each address, 5 reads, and 3 and 4
+  // descend. Elements 6 to 11 repeat it on the checkerboard, and 12 is
+  // the mask pass of four operations an address. The first operation
+  // is issued in cycle C+6 of the start's load.
+  localparam int MARCH_FIRST_CYCLE = 6;
+  localparam int MARCH_WORDS       = 1 << ADDR_BITS;
+
+  function automatic int march_ops(int element);
+    if (element == 12) return 4;
+    return (element % 6 == 0 || element % 6 == 5) ? 1 : 2;
+  endfunction
+
+  function automatic bit march_descending(int element);
+    return element < 12 && (element % 6 == 3 || element % 6 == 4);
+  endfunction
+
+  // Cycle, counted from C of the start's load, in which the first
+  // operation of an address in an element is issued
+  function automatic int march_cycle(int element, int address);
+    int cycle;
+    int position;
+    cycle = MARCH_FIRST_CYCLE;
+    for (int e = 0; e < element; e++) begin
+      cycle += march_ops(e) * MARCH_WORDS;
+    end
+    position = march_descending(element) ? MARCH_WORDS - 1 - address : address;
+    return cycle + march_ops(element) * position;
+  endfunction
+
 endpackage
--- a/tb/ctc_tb.sv
+++ b/tb/ctc_tb.sv
@@ -2013,6 +2013,177 @@
   endtask
 
   // --------------------------------------------------------------
+  // Test: BIST restart after a failing run
+  // --------------------------------------------------------------
+
+  function automatic void bist_expect(status_t st, bist_status_t expected, string what);
+    bist_status_t seen;
+    seen = bist_status(st);
+    if (seen !== expected) begin
+      fail($sformatf("%s: running %b done %b cycles %0d bist_fail %012b, expected %b %b %0d %012b",
+                     what, seen.running, seen.done, seen.cycles, seen.fail, expected.running,
+                     expected.done, expected.cycles, expected.fail));
+    end
+  endfunction
+
+  // Address field of +sram_fault, or -1
+  function automatic int fault_address();
+    string spec;
+    int    field;
+    int    from;
+    if (!$value$plusargs("sram_fault=%s", spec)) return -1;
+    field = 0;
+    from  = 0;
+    for (int i = 0; i <= spec.len(); i++) begin
+      if (i == spec.len() || spec[i] == ",") begin
+        if (field == 2) return spec.substr(from, i - 1).atoi();
+        field++;
+        from = i + 1;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Start load timed in mid-cycle; returns its index
+  task automatic bist_start_at_mid_cycle(output int start);
+    ring_word_t word;
+    word = cfg_word(4'b0100);
+    ring_shift(word);
+    ring_load_pulse(word, mid_cycle($realtime + 2.0 * RING_PERIOD), 1'b0);
+    start = ring_loads;
+  endtask
+
+  // The full run of test bist with a fault, then a second start, a start
+  // refused during a frame and datapath resets during runs.
+  task automatic test_bist_restart();
+    bist_status_t after_run;
+    status_t      st;
+    int           start;
+    int           index;
+    int           address;
+    int           abort_start [2];
+    int           abort_reset [2];
+    int           abort_after [2];
+    int           abort_cycles[2];
+    test_bist();
+    if (bist_expected_fail == '0) begin
+      fail("bist_restart needs a macro fault (+sram_fault)");
+      return;
+    end
+    after_run.running = 1'b0;
+    after_run.done    = 1'b1;
+    after_run.cycles  = 16'(bist_final_cycles);
+    after_run.fail    = bist_expected_fail;
+
+    // Second start after a failing run: its own snapshot shows no flag
+    // of the first, and the next ones only the fails of the new run
+    ring_xfer(4'b0100, start);
+    for (int n = 0; n < runtime(10); n++) begin
+      ring_xfer(4'b0000, index);
+      if (n == 1) begin
+        bist_expect(status_of(start), bist_start_snapshot(), "BIST start load");
+      end
+      if (n >= 2) begin
+        int snapshot_cycle;
+        st             = status_of(index - 2);
+        snapshot_cycle = int'(ring_load_edge[index - 2] - ring_load_edge[start]) + 4;
+        if (st.bist_done) break;
+        if (!st.bist_running) fail("second run: BIST neither running nor done");
+        if ((st.bist_fail & ~bist_expected_fail) != '0) begin
+          fail($sformatf("second run: bist_fail %012b outside the faulty macro", st.bist_fail));
+        end
+        // Every stuck bit has been read as 0 and as 1 by element 3
+        if (snapshot_cycle > march_cycle(3, 0) + 8 && st.bist_fail !== bist_expected_fail) begin
+          fail($sformatf("second run, cycle C+%0d: bist_fail %012b, expected %012b",
+                         snapshot_cycle, st.bist_fail, bist_expected_fail));
+        end
+      end
+    end
+    bist_check(st, "second BIST run");
+    if (int'(st.bist_cycles) != bist_final_cycles) begin
+      fail($sformatf("second run took %0d cycles, first run %0d", st.bist_cycles,
+                     bist_final_cycles));
+    end
+    ts_offset_known = 1'b0;
+
+    // Start refused during a frame: the run's status stays as it was
+    stream_start();
+    #(4000.0);
+    begin
+      ring_word_t word;
+      realtime    t_frame;
+      int         refused;
+      word = cfg_word(4'b0100);
+      ring_shift(word);
+      t_frame = $realtime + 1500.0;
+      background++;
+      fork
+        begin
+          #(500.0);
+          accept_expect(FRAME, "frame before the refused BIST start");
+          background--;
+        end
+      join_none
+      ring_load_pulse(word, t_frame, 1'b0);
+      refused = ring_loads;
+      wait (background == 0);
+      frame_finish();
+      ring_xfer(4'b0000, index);
+      ring_xfer(4'b0000, index);
+      st = status_of(refused);
+      if (!st.bist_refused) fail("BIST start during a frame not refused");
+      bist_expect(st, bist_refused_snapshot(after_run), "refused BIST start load");
+    end
+    stream_stop();
+
+    // Datapath resets during runs, timed so that the read of the faulty
+    // address in element 10 is issued in cycle C+2 of the reset's load,
+    // the last read before the abort, or in C+1. Its compare is then in
+    // flight at the abort, and element 8 has set the flags before it.
+    // Each snapshot is read out by the loads that follow.
+    address = fault_address();
+    abort_allowed = 1'b1;
+    for (int trial = 0; trial < runtime(2); trial++) begin
+      ring_word_t word;
+      realtime    at;
+      bist_start_at_mid_cycle(abort_start[trial]);
+      start = abort_start[trial];
+      abort_cycles[trial] = march_cycle(10, address) - 2 + trial;
+      word = cfg_word(4'b0010);
+      ring_shift(word);
+      at = mid_cycle(ring_load_time[start] + (real'(abort_cycles[trial]) - 0.5) * clk_step);
+      if (at <= $realtime + RING_PERIOD) fail("datapath reset load too late for its cycle");
+      ring_load_pulse(word, at, 1'b0);
+      abort_reset[trial] = ring_loads;
+      forget_state();
+      ring_xfer(4'b0000, abort_after[trial]);
+    end
+    ring_xfer(4'b0000, index);
+    ring_xfer(4'b0000, index);
+    for (int trial = 0; trial < runtime(2); trial++) begin
+      string what;
+      longint distance;
+      what     = $sformatf("faulty read in cycle C+%0d", 2 - trial);
+      distance = ring_load_edge[abort_reset[trial]] - ring_load_edge[abort_start[trial]];
+      if (distance != longint'(abort_cycles[trial])) begin
+        fail($sformatf("datapath reset load %0d cycles after the start, wanted %0d", distance,
+                       abort_cycles[trial]));
+      end
+      bist_expect(status_of(abort_start[trial]), bist_start_snapshot(),
+                  {"BIST start load, ", what});
+      bist_expect(status_of(abort_reset[trial]), bist_abort_snapshot(bist_expected_fail),
+                  {"datapath reset load, ", what});
+      bist_expect(status_of(abort_after[trial]), bist_after_abort(),
+                  {"load after a datapath reset, ", what});
+    end
+    abort_allowed = 1'b0;
+
+    load_config(4'b1000);
+    counters_cleared();
+    quiet_status(st, "bist restart");
+  endtask
+
+  // --------------------------------------------------------------
   // Test: each reset alone in mid-traffic
   // --------------------------------------------------------------
 
@@ -2636,7 +2807,8 @@
 
 
   function automatic bit known_test();
-    return test_name inside {"workload", "config", "readout", "ring", "bist", "resets", "reset_sweep", "clock_stop", "abort"};
+    return test_name inside {"workload", "config", "readout", "ring", "bist", "bist_restart", "resets",
+                            "reset_sweep", "clock_stop", "abort"};
   endfunction
 
   initial begin : run_workload
@@ -2678,6 +2850,14 @@
       finish_run();
     end
   end
+
+  initial begin : run_bist_restart
+    wait (run_start);
+    if (test_name == "bist_restart") begin
+      test_bist_restart();
+      finish_run();
+    end
+  end
 
   initial begin : run_resets
     wait (run_start);
