diff -ruN a/rtl/subid_engine.sv b/rtl/subid_engine.sv
--- a/rtl/subid_engine.sv
+++ b/rtl/subid_engine.sv
@@ -218,12 +218,22 @@
   logic             slot_option82     [SLOTS];
   logic             slot_mac_vlans_on [SLOTS];
   logic             slot_vlans_on     [SLOTS];
+  logic             slot_strict       [SLOTS];
+  logic [SLOTS-1:0] strict_stop;
+  logic [SLOTS-1:0] mac_vlans_go;
+  logic [SLOTS-1:0] vlans_go;
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_decision
+    // A strict interface stops the chain on a digest miss. The stop masks
+    // the two fallback enables, which only the miss decision reads.
+    assign strict_stop[s]      = slot_strict[s] & (slot_step[s] == STEP_DIGEST);
+    assign mac_vlans_go[s]     = slot_mac_vlans_on[s] & ~strict_stop[s];
+    assign vlans_go[s]         = slot_vlans_on[s] & ~strict_stop[s];
+
     assign answered[s]         = response_valid & (response_slot == 2'(s));
     assign at_interface[s]     = (slot_step[s] == STEP_INTERFACE);
-    assign miss_template[s][2] = (slot_step[s] == STEP_DIGEST) & slot_mac_vlans_on[s];
-    assign miss_template[s][3] = ~miss_template[s][2] & ~at_interface[s] & (slot_step[s] != STEP_VLANS) & slot_vlans_on[s];
+    assign miss_template[s][2] = (slot_step[s] == STEP_DIGEST) & mac_vlans_go[s];
+    assign miss_template[s][3] = ~miss_template[s][2] & ~at_interface[s] & (slot_step[s] != STEP_VLANS) & vlans_go[s];
     assign digest_wanted[s]    = response_profile[P_DIGEST] & slot_option82[s];
 
     assign next_template[s][1] = at_interface[s] & response_hit & digest_wanted[s];
@@ -297,6 +307,7 @@
       .digest_bank          (slot_digest_bank[s]),
       .mac_vlans_enable     (slot_mac_vlans_on[s]),
       .vlans_enable         (slot_vlans_on[s]),
+      .strict               (slot_strict[s]),
       .subscriber           (slot_subscriber[s]),
       .profile              (slot_profile[s])
     );
@@ -425,6 +436,14 @@
   logic [1:0] result_slot;
   logic       result_taken;
   logic       result_known;
+  logic [1:0] result_reason [SLOTS];
+
+  // A strict stop finishes as an unknown subscriber at the digest step and
+  // keeps its step and strict bit until the result leaves, so the strict
+  // reason is read from them.
+  for (genvar s = 0; s < SLOTS; s++) begin : g_reason
+    assign result_reason[s] = {slot_reason[s][1], slot_reason[s][0] | (slot_reason[s][1] & strict_stop[s])};
+  end
 
   always_comb begin
     result_slot = result_pointer;
@@ -437,7 +456,7 @@
 
   assign result_valid = |slot_done;
   assign result_taken = result_valid & result_ready;
-  assign result_known = (slot_reason[result_slot] == R_NONE);
+  assign result_known = (result_reason[result_slot] == R_NONE);
 
   always_comb begin
     result_data = '0;
@@ -447,7 +466,7 @@
     result_data[ER_INNER_VLAN +: 12] = slot_inner_vlan[result_slot];
     result_data[ER_MAC +: 48]        = slot_mac[result_slot];
     result_data[ER_KNOWN]            = result_known;
-    result_data[ER_REASON +: 2]      = slot_reason[result_slot];
+    result_data[ER_REASON +: 2]      = result_reason[result_slot];
     if (result_known) begin
       result_data[ER_TEMPLATE +: 2]    = slot_step[result_slot];
       result_data[ER_SUBSCRIBER +: 20] = slot_subscriber[result_slot];
diff -ruN a/rtl/subid_engine_slot.sv b/rtl/subid_engine_slot.sv
--- a/rtl/subid_engine_slot.sv
+++ b/rtl/subid_engine_slot.sv
@@ -43,6 +43,7 @@
   output logic [2:0]  digest_bank,
   output logic        mac_vlans_enable,
   output logic        vlans_enable,
+  output logic        strict,
   output logic [19:0] subscriber,
   output logic [14:0] profile
 );
@@ -105,11 +106,6 @@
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
