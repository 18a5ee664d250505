diff -ruN a/rtl/subid_bank.sv b/rtl/subid_bank.sv
--- a/rtl/subid_bank.sv
+++ b/rtl/subid_bank.sv
@@ -8,6 +8,7 @@
   input  logic                     core_clk,
   input  logic                     rst_n,
   input  logic                     scan_en,
+  input  logic [2:0]               bank_id,
 
   input  logic                     bank_req_valid,
   input  logic                     bank_req_write,
@@ -103,6 +104,18 @@
     config_data    <= cfg_data;
   end
 
+  // A bank register command for this bank loads its generation bit, in the
+  // cycle in which a write word would shift the write register.
+  logic generation;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      generation <= 1'b0;
+    end else if (config_valid && config_command == C_BANK_REGISTER && config_data[2:0] == bank_id) begin
+      generation <= config_data[3];
+    end
+  end
+
   // Each write-word command shifts one beat in from the top. The register
   // holds the word until the write's request commits it, and the other
   // commands leave it alone.
@@ -313,6 +326,7 @@
     .lower_read_data ({sram_read_data[1], sram_read_data[0]}),
     .upper_read_data ({sram_read_data[5], sram_read_data[4]}),
     .compare_word    ({1'b1, read_word, KEY_UNSENT_W'(0)}),
+    .generation      (generation),
     .hit             (channel_hit[0]),
     .fields          (channel_fields[0])
   );
@@ -325,6 +339,7 @@
     .lower_read_data ({sram_read_data[3], sram_read_data[2]}),
     .upper_read_data ({sram_read_data[7], sram_read_data[6]}),
     .compare_word    ({1'b1, read_word, KEY_UNSENT_W'(0)}),
+    .generation      (generation),
     .hit             (channel_hit[1]),
     .fields          (channel_fields[1])
   );
diff -ruN a/rtl/subid_bank_channel.sv b/rtl/subid_bank_channel.sv
--- a/rtl/subid_bank_channel.sv
+++ b/rtl/subid_bank_channel.sv
@@ -12,6 +12,7 @@
   input  logic [1:0][ENTRY_W-1:0]  lower_read_data,
   input  logic [1:0][ENTRY_W-1:0]  upper_read_data,
   input  logic [COMPARE_W-1:0]     compare_word,
+  input  logic                     generation,
   output logic                     hit,
   output logic [E_KEY-1:0]         fields
 );
@@ -43,7 +44,7 @@
   logic [1:0] match;
 
   for (genvar way = 0; way < 2; way++) begin : g_compare
-    assign match[way] = entry[way][ENTRY_W-1:E_KEY] == compare_word;
+    assign match[way] = (entry[way][ENTRY_W-1:E_KEY] == compare_word) & (entry[way][E_SPARE] == generation);
   end
 
   assign hit    = match[0] | match[1];
diff -ruN a/rtl/subid_slice.sv b/rtl/subid_slice.sv
--- a/rtl/subid_slice.sv
+++ b/rtl/subid_slice.sv
@@ -214,6 +214,7 @@
     .core_clk             (core_clk),
     .rst_n                (rst_n),
     .scan_en              (scan_en),
+    .bank_id              (position),
     .bank_req_valid       (bank_req_valid),
     .bank_req_write       (bank_req_write),
     .bank_req_slice       (bank_req_slice),
