# ============================================================================
# rtl.patch                  Conflict reset at the update record stage
# ============================================================================

diff --git a/rtl/stripe/dog_update.sv b/rtl/stripe/dog_update.sv
index e6e058c..748de72 100644
--- a/rtl/stripe/dog_update.sv
+++ b/rtl/stripe/dog_update.sv
@@ -569,8 +569,9 @@ module dog_update
   // ==========================================================================
 
   // conflict_mass holds K of the cells whose records go to the cm write
-  // port. Full conflict (K = 4,095, so 1 - K = 0) turns the cell unknown
-  // here, ahead of the weight factor, which then comes out 0.
+  // port. A cell with K of 3,584 or more (above 7/8) is written as an
+  // all-zero record. Its weight factor is formed from the forced occupied
+  // mass and so comes out 0 without a forcing of its own.
   logic [LANES-1:0]                 record_valid_q;
   logic [LANES-1:0][11:0]           conflict_mass;
   logic [LANES-1:0][11:0]           occupied_quotient_q;
@@ -598,15 +599,17 @@ module dog_update
   logic [LANES-1:0][11:0]           occupied_rest;
   logic [LANES-1:0][11:0]           occupied;
   logic [LANES-1:0][11:0]           free;
+  logic [LANES-1:0][7:0]            share;
   logic [LANES-1:0][31:0]           record;
   logic [22:0]                      occupied_total;
 
   always_comb begin
     occupied_total = '0;
     for (int l = 0; l < LANES; l++) begin
-      unknown[l]       = conflict_mass[l] == 12'd4095;
+      unknown[l]       = conflict_mass[l] >= 12'd3584;
       occupied[l]      = unknown[l] ? '0 : occupied_quotient_q[l];
       occupied_rest[l] = ~occupied_quotient_q[l];
+      share[l]         = unknown[l] ? '0 : share_q[l];
       if (unknown[l]) begin
         free[l] = '0;
       end else if (free_quotient_q[l] > occupied_rest[l]) begin
@@ -614,7 +617,7 @@ module dog_update
       end else begin
         free[l] = free_quotient_q[l];
       end
-      record[l] = {share_q[l], free[l], occupied[l]};
+      record[l] = {share[l], free[l], occupied[l]};
       if (record_valid_q[l]) begin
         occupied_total = occupied_total + 23'(occupied[l]);
       end
diff --git a/rtl/stripe/dog_update_lane.sv b/rtl/stripe/dog_update_lane.sv
index 371a621..f01a3e8 100644
--- a/rtl/stripe/dog_update_lane.sv
+++ b/rtl/stripe/dog_update_lane.sv
@@ -431,7 +431,8 @@ module dog_update_lane (
   assign conflict_rest = ~s9_conflict;
 
   // Both quotients saturate at 4,095. A zero divisor (full conflict) gives
-  // 4,095 here and is replaced by an unknown cell at the record stage.
+  // 4,095 here. The record stage replaces every cell with K of 3,584 or
+  // more, this one among them, by a zero record.
   dog_divider #(
     .DIVIDEND_WIDTH (24),
     .DIVISOR_WIDTH  (12),
