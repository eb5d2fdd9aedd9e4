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
index c4f77a5..1bebac1 100644
--- a/designs/dog_top.json
+++ b/designs/dog_top.json
@@ -78,14 +78,14 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 14,
+    "seconds": 22,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=leavers,alternation",
       "+test=zero,births,exits +also=scale",
-      "+test=overflow",
+      "+test=overflow,conflict_threshold,conflict_cell,conflict_stripe",
       "+test=ring",
       "+test=reset_clk",
       "+test=reset_ring",
diff --git a/tests/bench/dog_tb.sv b/tests/bench/dog_tb.sv
index 52247c8..3586d17 100644
--- a/tests/bench/dog_tb.sv
+++ b/tests/bench/dog_tb.sv
@@ -1524,22 +1524,25 @@ module dog_tb;
     out_stall  = 0;
     tile_limit = 0;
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
-      "tile_time":   case_name = "tile_time";
-      "credits":     case_name = "credits";
-      "status":      case_name = "status";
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
+      "tile_time":          case_name = "tile_time";
+      "credits":            case_name = "credits";
+      "status":             case_name = "status";
+      "conflict_threshold": case_name = "conflict_threshold";
+      "conflict_cell":      begin case_name = "conflict_cell"; in_stall = 20; out_stall = 30; end
+      "conflict_stripe":    case_name = "conflict_stripe";
+      default:              fail($sformatf("unknown test %s", test_name));
     endcase
     void'($value$plusargs("tiles=%d", tile_limit));
     if (test_name == "stalls" && tile_limit == 0)
