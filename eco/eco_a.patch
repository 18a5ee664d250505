diff -ruN a/rtl/subid_engine.sv b/rtl/subid_engine.sv
--- a/rtl/subid_engine.sv
+++ b/rtl/subid_engine.sv
@@ -198,12 +198,17 @@
   logic             slot_option82     [SLOTS];
   logic             slot_mac_vlans_on [SLOTS];
   logic             slot_vlans_on     [SLOTS];
+  logic             slot_strict       [SLOTS];
+  logic [SLOTS-1:0] strict_stop;
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_decision
     assign answered[s]         = response_valid & (response_slot == 2'(s));
     assign at_interface[s]     = (slot_step[s] == STEP_INTERFACE);
-    assign miss_template[s][2] = (slot_step[s] == STEP_DIGEST) & slot_mac_vlans_on[s];
-    assign miss_template[s][3] = ~miss_template[s][2] & ~at_interface[s] & (slot_step[s] != STEP_VLANS) & slot_vlans_on[s];
+    // A strict interface ends the chain on a digest miss
+    assign strict_stop[s]      = (slot_step[s] == STEP_DIGEST) & slot_strict[s];
+    assign miss_template[s][2] = (slot_step[s] == STEP_DIGEST) & slot_mac_vlans_on[s] & ~strict_stop[s];
+    assign miss_template[s][3] = ~miss_template[s][2] & ~at_interface[s] & (slot_step[s] != STEP_VLANS) & slot_vlans_on[s]
+                               & ~strict_stop[s];
     assign digest_wanted[s]    = response_profile[P_DIGEST] & slot_option82[s];
 
     assign next_template[s][1] = at_interface[s] & response_hit & digest_wanted[s];
@@ -216,8 +221,10 @@
     always_comb begin
       if (at_interface[s]) begin
         finish_reason[s] = response_hit ? R_SUBSCRIBER : R_INTERFACE;
+      end else if (response_hit) begin
+        finish_reason[s] = R_NONE;
       end else begin
-        finish_reason[s] = response_hit ? R_NONE : R_SUBSCRIBER;
+        finish_reason[s] = strict_stop[s] ? R_STRICT : R_SUBSCRIBER;
       end
     end
 
@@ -276,6 +283,7 @@
       .digest_bank          (slot_digest_bank[s]),
       .mac_vlans_enable     (slot_mac_vlans_on[s]),
       .vlans_enable         (slot_vlans_on[s]),
+      .strict               (slot_strict[s]),
       .subscriber           (slot_subscriber[s]),
       .profile              (slot_profile[s])
     );
diff -ruN a/rtl/subid_engine_slot.sv b/rtl/subid_engine_slot.sv
--- a/rtl/subid_engine_slot.sv
+++ b/rtl/subid_engine_slot.sv
@@ -41,6 +41,7 @@
   output logic [2:0]  digest_bank,
   output logic        mac_vlans_enable,
   output logic        vlans_enable,
+  output logic        strict,
   output logic [19:0] subscriber,
   output logic [14:0] profile
 );
@@ -88,11 +89,6 @@
   // --------------------------------------------------------------------------
   // Access-interface profile
   // --------------------------------------------------------------------------
-  // The strict bit has no reader yet, and synthesis removes unread
-  // registers, so the keep attribute holds its flip-flop for the strict
-  // change of the next-template decision.
-  (* keep *) logic strict;
-
   always_ff @(posedge core_clk) begin
     if (profile_load) begin
       mac_vlans_enable <= new_mac_vlans_enable;
