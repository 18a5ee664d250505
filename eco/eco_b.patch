diff -ruN a/rtl/subid_bank.sv b/rtl/subid_bank.sv
--- a/rtl/subid_bank.sv
+++ b/rtl/subid_bank.sv
@@ -15,6 +15,10 @@
   input  logic [LOOKUP_REQ_W-1:0] bank_req_data,
   input  logic [ENTRY_W-1:0]      cfg_entry,
   input  logic [LOCATION_W-1:0]   cfg_location,
+  input  logic [2:0]              position,
+  input  logic                    cfg_valid,
+  input  logic [1:0]              cfg_command,
+  input  logic [15:0]             cfg_data,
 
   output logic                    bank_rsp_valid,
   output logic [2:0]              bank_rsp_slice,
@@ -97,6 +101,38 @@
   assign write  = request_valid &  request_write;
 
   // ==========================================================================
+  // Generation register
+  // ==========================================================================
+  // A per-bank register write names its bank in data bits 2:0 and carries
+  // the value in bit 3. The value takes effect at once, so each lookup's
+  // compare cycle sees either the old or the new value.
+  logic        command_valid;
+  logic [1:0]  command;
+  logic [15:0] command_data;
+  logic        generation;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      command_valid <= 1'b0;
+    end else begin
+      command_valid <= cfg_valid;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    command      <= cfg_command;
+    command_data <= cfg_data;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      generation <= 1'b0;
+    end else if (command_valid && command == 2'd3 && command_data[2:0] == position) begin
+      generation <= command_data[3];
+    end
+  end
+
+  // ==========================================================================
   // Way indices
   // ==========================================================================
   logic [WAYS-1:0][8:0] way_index;
@@ -274,6 +310,7 @@
     .lower_read_data ({sram_read_data[1], sram_read_data[0]}),
     .upper_read_data ({sram_read_data[5], sram_read_data[4]}),
     .compare_word    ({1'b1, read_word}),
+    .generation      (generation),
     .hit             (channel_hit[0]),
     .fields          (channel_fields[0])
   );
@@ -286,6 +323,7 @@
     .lower_read_data ({sram_read_data[3], sram_read_data[2]}),
     .upper_read_data ({sram_read_data[7], sram_read_data[6]}),
     .compare_word    ({1'b1, read_word}),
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
+    assign match[way] = (entry[way][ENTRY_W-1:E_KEY] == compare_word) & (entry[way][E_SPARE] ~^ generation);
   end
 
   assign hit    = match[0] | match[1];
diff -ruN a/rtl/subid_reg_file.sv b/rtl/subid_reg_file.sv
--- a/rtl/subid_reg_file.sv
+++ b/rtl/subid_reg_file.sv
@@ -30,7 +30,10 @@
   output logic [2:0]   table_write_bank,
   output logic [127:0] table_write_entry,
   output logic [10:0]  table_write_location,
-  input  logic         table_write_done
+  input  logic         table_write_done,
+  output logic         cfg_valid,
+  output logic [1:0]   cfg_command,
+  output logic [15:0]  cfg_data
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5B1D_0001;
@@ -53,6 +56,8 @@
   logic          start;
   logic          execute;
   logic          respond;
+  logic          generation_write;
+  logic [2:0]    generation_applied;
 
   subid_sync u_request_sync (
     .clk (core_clk),
@@ -62,7 +67,7 @@
 
   assign start   = state == IDLE && request_sync && armed && !ring_reset_in_core;
   assign execute = state == EXECUTE;
-  assign respond = state == RESPOND || (state == TABLE_WAIT && table_write_done);
+  assign respond = state == RESPOND || (state == TABLE_WAIT && (table_write_done || generation_applied[2]));
 
   // --------------------------------------------------------------------------
   // Captured request
@@ -179,6 +184,8 @@
           if (register_write && select == SELECT_TABLE_WRITE) begin
             state             <= TABLE_WAIT;
             table_write_valid <= 1'b1;
+          end else if (generation_write) begin
+            state <= TABLE_WAIT;
           end else begin
             state <= RESPOND;
           end
@@ -247,6 +254,7 @@
       SELECT_ENTRY_DATA: read_data = entry_data[access_address[1:0]];
       SELECT_LOCATION:   read_data = location_value;
       SELECT_LEVEL:      read_data = {8'd0, bucket_read_level};
+      SELECT_GENERATION: read_data = {31'd0, generation[access_address[2:0]]};
       default:           read_data = 32'd0;
     endcase
   end
@@ -369,6 +377,37 @@
   assign table_write_broadcast = location_broadcast;
 
   // --------------------------------------------------------------------------
+  // Bank generations
+  // --------------------------------------------------------------------------
+  // The write is answered once the value has passed the command register,
+  // the bank's input register and the bank's generation register.
+  logic [7:0] generation;
+
+  assign generation_write = register_write && select == SELECT_GENERATION;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      generation         <= 8'd0;
+      generation_applied <= 3'd0;
+      cfg_valid          <= 1'b0;
+    end else begin
+      if (generation_write) begin
+        generation[access_address[2:0]] <= access_data[0];
+      end
+      generation_applied <= {generation_applied[1:0], generation_write};
+      cfg_valid          <= generation_write;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (generation_write) begin
+      cfg_data <= {12'd0, access_data[0], access_address[2:0]};
+    end
+  end
+
+  assign cfg_command = 2'd3;
+
+  // --------------------------------------------------------------------------
   // Token bucket access
   // --------------------------------------------------------------------------
   // The level of the addressed port is read two cycles after the capture,
diff -ruN a/rtl/subid_slice.sv b/rtl/subid_slice.sv
--- a/rtl/subid_slice.sv
+++ b/rtl/subid_slice.sv
@@ -37,6 +37,9 @@
 
   input  logic [ENTRY_W-1:0]           cfg_entry,
   input  logic [LOCATION_W-1:0]        cfg_location,
+  input  logic                         cfg_valid,
+  input  logic [1:0]                   cfg_command,
+  input  logic [15:0]                  cfg_data,
   output logic                         cfg_sweep_done,
 
   input  logic                         scan_en,
@@ -211,6 +214,10 @@
     .bank_req_data  (bank_req_data),
     .cfg_entry      (cfg_entry),
     .cfg_location   (cfg_location),
+    .position       (position),
+    .cfg_valid      (cfg_valid),
+    .cfg_command    (cfg_command),
+    .cfg_data       (cfg_data),
     .bank_rsp_valid (bank_rsp_valid),
     .bank_rsp_slice (bank_rsp_slice),
     .bank_rsp_data  (bank_rsp_data),
diff -ruN a/rtl/subid_top.sv b/rtl/subid_top.sv
--- a/rtl/subid_top.sv
+++ b/rtl/subid_top.sv
@@ -100,6 +100,9 @@
   logic [ENTRY_W-1:0]    table_write_entry;
   logic [LOCATION_W-1:0] table_write_location;
   logic                  table_write_done;
+  logic                  cfg_valid;
+  logic [1:0]            cfg_command;
+  logic [15:0]           cfg_data;
 
   subid_ring_node #(
     .NODE_ID (NODE_ID)
@@ -144,7 +147,10 @@
     .table_write_bank      (table_write_bank),
     .table_write_entry     (table_write_entry),
     .table_write_location  (table_write_location),
-    .table_write_done      (table_write_done)
+    .table_write_done      (table_write_done),
+    .cfg_valid             (cfg_valid),
+    .cfg_command           (cfg_command),
+    .cfg_data              (cfg_data)
   );
 
   // --------------------------------------------------------------------------
@@ -319,6 +325,9 @@
     .engine_result_credit (engine_result_credit[0]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[0]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[2 +: 4]),
@@ -351,6 +360,9 @@
     .engine_result_credit (engine_result_credit[1]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[1]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[6 +: 4]),
@@ -383,6 +395,9 @@
     .engine_result_credit (engine_result_credit[2]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[2]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[10 +: 4]),
@@ -415,6 +430,9 @@
     .engine_result_credit (engine_result_credit[3]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[3]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[14 +: 4]),
@@ -447,6 +465,9 @@
     .engine_result_credit (engine_result_credit[4]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[4]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[18 +: 4]),
@@ -479,6 +500,9 @@
     .engine_result_credit (engine_result_credit[5]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[5]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[22 +: 4]),
@@ -511,6 +535,9 @@
     .engine_result_credit (engine_result_credit[6]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[6]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[26 +: 4]),
@@ -543,6 +570,9 @@
     .engine_result_credit (engine_result_credit[7]),
     .cfg_entry            (cfg_entry),
     .cfg_location         (cfg_location),
+    .cfg_valid            (cfg_valid),
+    .cfg_command          (cfg_command),
+    .cfg_data             (cfg_data),
     .cfg_sweep_done       (sweep_done[7]),
     .scan_en              (scan_en),
     .scan_in              (scan_in[30 +: 4]),
