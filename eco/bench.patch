# ============================================================================
# bench.patch                Conflict reset runs of the testbench
# ============================================================================

diff --git a/designs/dog_stripe.json b/designs/dog_stripe.json
index 0a536d4..c2641f0 100644
--- a/designs/dog_stripe.json
+++ b/designs/dog_stripe.json
@@ -75,22 +75,22 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 12,
+    "seconds": 22,
     "timescale": "1ns/1ps",
     "instance": "dut.u_stripe0",
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1",
-      "+test=leavers",
-      "+test=zero",
+      "+test=leavers,alternation",
+      "+test=zero,births,exits +also=scale",
       "+test=overflow",
-      "+test=alternation",
-      "+test=births",
-      "+test=exits +also=scale",
       "+test=ring",
       "+test=reset_clk",
       "+test=reset_ring",
-      "+test=reset_both +seed=3"
+      "+test=reset_both +seed=3",
+      "+test=conflict_threshold",
+      "+test=conflict_cell",
+      "+test=conflict_stripe"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/designs/dog_top.json b/designs/dog_top.json
index c980dab..de6503a 100644
--- a/designs/dog_top.json
+++ b/designs/dog_top.json
@@ -78,21 +78,21 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 14,
+    "seconds": 22,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1",
-      "+test=leavers",
-      "+test=zero",
+      "+test=leavers,alternation",
+      "+test=zero,births,exits +also=scale",
       "+test=overflow",
-      "+test=alternation",
-      "+test=births",
-      "+test=exits +also=scale",
       "+test=ring",
       "+test=reset_clk",
       "+test=reset_ring",
-      "+test=reset_both +seed=3"
+      "+test=reset_both +seed=3",
+      "+test=conflict_threshold",
+      "+test=conflict_cell",
+      "+test=conflict_stripe"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tests/bench/dog_tb.sv b/tests/bench/dog_tb.sv
index 6300d81..010fd64 100644
--- a/tests/bench/dog_tb.sv
+++ b/tests/bench/dog_tb.sv
@@ -1218,49 +1218,45 @@ module dog_tb;
   // Main sequence
   // ==========================================================================
 
-  initial begin
-    failed          = 1'b0;
-    rst_n           = 1'b0;
-    ring_rst_n      = 1'b0;
-    scan_en         = 1'b0;
-    test_mode       = 1'b0;
-    scan_in         = '0;
-    test_name       = "workload";
-    cases_dir       = "tests/cases";
-    seed            = 1;
-    tile_limit      = 0;
-    landings        = 24;
-    watchdog_cycles = 400000;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("cases=%s", cases_dir));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("tiles=%d", tile_limit));
-    void'($value$plusargs("landings=%d", landings));
-    void'($value$plusargs("watchdog=%d", watchdog_cycles));
-    period_ns = 0.9375;
-    void'($value$plusargs("period_ns=%f", period_ns));
-    random_state = 32'h9E37_79B9 ^ 32'(seed);
-    if (random_state == 0)
-      random_state = 1;
+  // A run may hold several tests, as in +test=zero,births, so that every
+  // test fits in the twelve runs that sign-off allows.
+  string test_list;
+  string run_tests [$];
+
+  function automatic void split_tests(input string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        run_tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
 
-    // Case and stalls of each test
-    in_stall  = 0;
-    out_stall = 0;
+  // Case and stalls of the test, then the run's own settings
+  task automatic select_test();
+    in_stall   = 0;
+    out_stall  = 0;
+    tile_limit = 0;
     case (test_name)
-      "workload":    case_name = "workload";
-      "stalls":      begin case_name = "workload";    in_stall = 25; out_stall = 50; end
-      "leavers":     begin case_name = "leavers";     out_stall = 50; end
-      "zero":        case_name = "zero";
-      "overflow":    begin case_name = "overflow";    in_stall = 20; out_stall = 20; end
-      "alternation": begin case_name = "alternation"; in_stall = 30; out_stall = 30; end
-      "births":      case_name = "births";
-      "exits":       case_name = "exits";
-      "ring":        case_name = "leavers";
-      "reset_clk":   case_name = "workload";
-      "reset_ring":  case_name = "births";
-      "reset_both":  case_name = "births";
-      default:       fail($sformatf("unknown test %s", test_name));
+      "workload":           case_name = "workload";
+      "stalls":             begin case_name = "workload";      in_stall = 25; out_stall = 50; end
+      "leavers":            begin case_name = "leavers";       out_stall = 50; end
+      "zero":               case_name = "zero";
+      "overflow":           begin case_name = "overflow";      in_stall = 20; out_stall = 20; end
+      "alternation":        begin case_name = "alternation";   in_stall = 30; out_stall = 30; end
+      "births":             case_name = "births";
+      "exits":              case_name = "exits";
+      "ring":               case_name = "leavers";
+      "reset_clk":          case_name = "workload";
+      "reset_ring":         case_name = "births";
+      "reset_both":         case_name = "births";
+      "conflict_threshold": case_name = "conflict_threshold";
+      "conflict_cell":      begin case_name = "conflict_cell"; in_stall = 20; out_stall = 30; end
+      "conflict_stripe":    case_name = "conflict_stripe";
+      default:              fail($sformatf("unknown test %s", test_name));
     endcase
+    void'($value$plusargs("tiles=%d", tile_limit));
     if (test_name == "stalls" && tile_limit == 0)
       tile_limit = 2;
     void'($value$plusargs("case=%s", case_name));
@@ -1268,12 +1264,32 @@ module dog_tb;
     void'($value$plusargs("out_stall=%d", out_stall));
     source_stall = in_stall > 0;
     sink_stall   = out_stall > 0;
-    $display("test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);
-    load_case(case_name);
+  endtask
 
-    power_on_reset();
-    wait_tile_ready("power-on reset");
+  // Each later test of a run starts from both resets with the bench's
+  // counts cleared, as it would in a run of its own.
+  task automatic restart_run();
+    trailer_pause   = 1'b0;
+    sink_hold       = 1'b0;
+    ring_clock_held = 1'b0;
+    both_reset_pulse();
+    ring_flush(4);
+    headers_accepted   = 0;
+    headers_queued     = 0;
+    tiles_done         = 0;
+    tiles_queued       = 0;
+    input_beats_taken  = 0;
+    output_beats_taken = 0;
+    last_trailer       = '0;
+    header_cycle.delete();
+    input_end_cycle.delete();
+    trailer_cycle.delete();
+    output_first_cycle.delete();
+    output_tile_beats.delete();
+    trailers.delete();
+  endtask
 
+  task automatic run_test();
     case (test_name)
       "workload":   test_workload();
       "overflow":   test_overflow();
@@ -1292,7 +1308,48 @@ module dog_tb;
       fail("tiles still in flight at the end");
     if (ring_out_queue.size() != 0)
       fail($sformatf("%0d ring bytes came out with no packet sent", ring_out_queue.size()));
-    $display("%0d tiles, %0d output beats checked in %0d cycles", tiles_done, output_beats_taken, clk_cycle);
+    $display("%0d tiles, %0d output beats checked by cycle %0d", tiles_done, output_beats_taken, clk_cycle);
+  endtask
+
+  initial begin
+    failed          = 1'b0;
+    rst_n           = 1'b0;
+    ring_rst_n      = 1'b0;
+    scan_en         = 1'b0;
+    test_mode       = 1'b0;
+    scan_in         = '0;
+    test_list       = "workload";
+    cases_dir       = "tests/cases";
+    seed            = 1;
+    landings        = 24;
+    watchdog_cycles = 400000;
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("landings=%d", landings));
+    void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    period_ns = 0.9375;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    random_state = 32'h9E37_79B9 ^ 32'(seed);
+    if (random_state == 0)
+      random_state = 1;
+    split_tests(test_list);
+
+    foreach (run_tests[i]) begin
+      test_name = run_tests[i];
+      select_test();
+      $display("test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);
+      load_case(case_name);
+      if (i == 0) begin
+        power_on_reset();
+        wait_tile_ready("power-on reset");
+      end else begin
+        restart_run();
+        wait_tile_ready("both resets between tests");
+      end
+      run_test();
+    end
+
     if (!failed)
       $display("BENCH PASS");
     $finish;
