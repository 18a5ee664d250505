diff -ruN a/tb/subid_tb.sv b/tb/subid_tb.sv
--- a/tb/subid_tb.sv
+++ b/tb/subid_tb.sv
@@ -224,6 +224,8 @@
   logic [7:0]        log_mask [$];
   logic [10:0]       log_location [$];
   logic [7:0][127:0] log_old [$];
+  logic [7:0]        generation_now   = '0;
+  logic [7:0]        log_generation [$];
 
   function automatic void table_apply(input logic [7:0] mask, input logic [10:0] location,
                                       input logic [7:0][127:0] words);
@@ -236,9 +238,28 @@
     for (int bank = 0; bank < 8; bank++)
       if (mask[bank])
         live.write(words[bank], 3'(bank), 1'b0, location);
+    log_generation.push_back(generation_now);
     table_version++;
   endfunction
 
+  // A GENERATION write is a version of its own. Once the banks' values
+  // differ, every bank's interface entry is a candidate.
+  function automatic void generation_apply(input int bank, input logic value);
+    log_mask.push_back(8'h00);
+    log_location.push_back(11'd0);
+    log_old.push_back('0);
+    log_generation.push_back(generation_now);
+    generation_now[bank]  = value;
+    live.generation[bank] = value;
+    if (generation_now != 8'h00 && generation_now != 8'hFF)
+      interface_banks_differ = 1;
+    table_version++;
+  endfunction
+
+  function automatic logic [7:0] generation_at(input int version);
+    return version >= table_version ? generation_now : log_generation[version];
+  endfunction
+
   function automatic logic [127:0] word_at(input int bank, input logic [10:0] location, input int version);
     logic [127:0] word;
     word = live.read(bank, int'(location));
@@ -252,11 +273,13 @@
                                         input int version, output logic [127:0] entry);
     logic [127:0] word;
     logic [10:0]  location;
-    entry = '0;
+    logic [7:0]   generations;
+    entry       = '0;
+    generations = generation_at(version);
     for (int way = 0; way < 4; way++) begin
       location = model_location(way, model_index(way, template_tag, key));
       word     = word_at(bank, location, version);
-      if (word[127:36] == {1'b1, template_tag, key}) begin
+      if (word[127:36] == {1'b1, template_tag, key} && (!model_eco_revision || word[0] == generations[bank])) begin
         entry = word;
         return 1;
       end
@@ -270,6 +293,8 @@
     log_mask.delete();
     log_location.delete();
     log_old.delete();
+    log_generation.delete();
+    generation_now  = '0;
     table_version   = 0;
     settled_version = 0;
     interface_banks_differ = 0;
@@ -360,6 +385,10 @@
                             found[template_tag][versions[step]][15:1], MODEL_REASON_NONE, result.lookups};
                   break;
                 end
+                if (model_eco_revision && template_tag == 1 && enables[3]) begin
+                  result.reason = MODEL_REASON_STRICT;
+                  break;
+                end
                 step++;
               end
             end
@@ -389,6 +418,8 @@
   // Launch of a table write, taken from the staged registers
   int          launch_epoch;
   int          launch_index;
+  int          launch_bank;
+  logic        launch_generation;
 
   function automatic void table_launch();
     logic [127:0]      entry;
@@ -405,13 +436,23 @@
       interface_banks_differ = 1;
     launch_epoch = table_epoch;
     launch_index = table_version;
+    launch_bank  = -1;
     table_apply(mask, location, words);
   endfunction
 
+  function automatic void generation_launch(input int bank, input logic value);
+    launch_epoch      = table_epoch;
+    launch_bank       = bank;
+    launch_generation = generation_now[bank];
+    generation_apply(bank, value);
+  endfunction
+
   function automatic void table_launch_answered(input logic [1:0] status);
     if (launch_epoch != table_epoch)
       return;
-    if (status != STATUS_OK)
+    if (status != STATUS_OK && launch_bank >= 0)
+      generation_apply(launch_bank, launch_generation);
+    else if (status != STATUS_OK)
       table_apply(log_mask[launch_index], log_location[launch_index], log_old[launch_index]);
     settled_version = table_version;
   endfunction
@@ -449,6 +490,7 @@
   longint       unknown_total      = 0;
   longint       punt_total         = 0;
   longint       drop_total         = 0;
+  longint       reason_total [4]   = '{0, 0, 0, 0};
 
   function automatic string result_text(input logic [79:0] word);
     return $sformatf("tag %h action %0d template %0d port %0d subscriber %h profile %h reason %0d reserved %h",
@@ -581,6 +623,8 @@
     end
     if (matched)
       lookup_histogram[chosen.lookups]++;
+    if (matched)
+      reason_total[chosen.reason]++;
     if (check_lookup_count && tag_lookups.exists(tag)) begin
       if (!matched || !chosen.known || int'(chosen.lookups) != tag_lookups[tag])
         fail($sformatf("tag %h: expected a hit after %0d lookups", tag, tag_lookups[tag]));
@@ -948,6 +992,8 @@
     ring_request_time[serial]  = $realtime;
     if (flit[1:0] == FLIT_WRITE && flit[25:10] == ADDRESS_TABLE_WRITE)
       table_launch();
+    if (flit[1:0] == FLIT_WRITE && flit[25:13] == ADDRESS_GENERATION[15:3])
+      generation_launch(int'(flit[12:10]), flit[26]);
   endfunction
 
   // Effect of an answered request on the shadows
@@ -961,7 +1007,7 @@
     data    = request[57:26];
     if (request[1:0] != FLIT_WRITE)
       return;
-    if (address == ADDRESS_TABLE_WRITE) begin
+    if (address == ADDRESS_TABLE_WRITE || address[15:3] == ADDRESS_GENERATION[15:3]) begin
       table_launch_answered(status);
       return;
     end
@@ -2862,67 +2908,308 @@
   endtask
 
   // ==========================================================================
-  // generation: GENERATION writes during lookups, no effect in the base
+  // strict: strict interfaces with and without option 82 (ECO revision)
   // ==========================================================================
 
-  task automatic generation_expect_all(input logic [7:0] values);
-    for (int bank = 0; bank < 8; bank++)
-      reg_expect(ADDRESS_GENERATION + 16'(bank), {31'd0, values[bank]});
+  // One descriptor alone, its outcome checked beside the model
+  task automatic expect_outcome(input string name, input logic [575:0] descriptor, input logic [1:0] action,
+                                input logic [2:0] template_tag, input logic [1:0] reason,
+                                input logic [19:0] subscriber);
+    longint latency;
+    send_alone(descriptor, latency);
+    if (last_result[17:16] != action || last_result[20:18] != template_tag || last_result[63:62] != reason ||
+        last_result[46:27] != subscriber)
+      fail($sformatf("%s: %s, expected action %0d template %0d reason %0d subscriber %h", name,
+                     result_text(last_result), action, template_tag, reason, subscriber));
+  endtask
+
+  function automatic logic [575:0] option82_descriptor(input logic [5:0] port, input logic [11:0] outer,
+                                                       input bit option82);
+    int circuit_length;
+    int remote_length;
+    circuit_length = 1 + random_below(32);
+    remote_length  = random_below(25);
+    return descriptor_fields(port, random_flags(option82), outer, 12'(random_word()), random_mac(),
+                             6'(circuit_length), random_bytes(circuit_length), 6'(remote_length),
+                             random_bytes(remote_length)[191:0]);
+  endfunction
+
+  task automatic test_strict();
+    logic [14:0]  profiles [5];
+    logic [575:0] known [5];
+    logic [575:0] missing [5];
+    logic [575:0] vlans_only;
+    logic [575:0] descriptor;
+    logic [11:0]  outer;
+
+    // Port 0 strict with every template, 1 the same without strict, 2
+    // strict with the digest alone, 3 strict alone, 4 strict without the
+    // digest. Each identity has MAC and VLANs entries, so a fallback is seen.
+    profiles = '{15'h000F, 15'h0007, 15'h0009, 15'h0008, 15'h000E};
+    for (int port = 0; port < 5; port++) begin
+      outer = 12'h110 + 12'(port);
+      table_insert_checked(interface_entry(6'(port), outer, 20'h00110 + 20'(port), profiles[port]));
+      bucket_configure(port, 16'hFFFF, 24'hFF_FFFF, BUCKET_RICH);
+      known[port]   = option82_descriptor(6'(port), outer, 1);
+      missing[port] = option82_descriptor(6'(port), outer, 1);
+      table_insert_checked(subscriber_entry(1, known[port], 20'h10000 + 20'(port), 15'(random_word())));
+      for (int template_tag = 2; template_tag < 4; template_tag++) begin
+        table_insert_checked(subscriber_entry(template_tag, known[port], 20'(template_tag << 16) + 20'(port),
+                                              15'(random_word())));
+        table_insert_checked(subscriber_entry(template_tag, missing[port], 20'(template_tag << 16) + 20'h100 +
+                                              20'(port), 15'(random_word())));
+      end
+    end
+    vlans_only = option82_descriptor(6'd0, 12'h110, 1);
+    table_insert_checked(subscriber_entry(3, vlans_only, 20'h3_0200, 15'(random_word())));
+
+    // Directed outcomes
+    expect_outcome("strict, digest hit", known[0], MODEL_ACTION_FORWARD, 3'd1, MODEL_REASON_NONE, 20'h10000);
+    expect_outcome("strict, digest miss", missing[0], MODEL_ACTION_PUNT, MODEL_TEMPLATE_NONE, MODEL_REASON_STRICT,
+                   20'h0);
+    expect_outcome("strict, digest miss, VLANs entry alone", vlans_only, MODEL_ACTION_PUNT, MODEL_TEMPLATE_NONE,
+                   MODEL_REASON_STRICT, 20'h0);
+    descriptor = missing[0];
+    descriptor[25] = 1'b0;
+    expect_outcome("strict without option 82, no digest entry", descriptor, MODEL_ACTION_FORWARD, 3'd2,
+                   MODEL_REASON_NONE, 20'h20100);
+    descriptor = known[0];
+    descriptor[25] = 1'b0;
+    expect_outcome("strict without option 82, digest entry", descriptor, MODEL_ACTION_FORWARD, 3'd2,
+                   MODEL_REASON_NONE, 20'h20000);
+    expect_outcome("strict clear, digest hit", known[1], MODEL_ACTION_FORWARD, 3'd1, MODEL_REASON_NONE, 20'h10001);
+    expect_outcome("strict clear, digest miss", missing[1], MODEL_ACTION_FORWARD, 3'd2, MODEL_REASON_NONE,
+                   20'h20101);
+    expect_outcome("strict, digest alone, miss", missing[2], MODEL_ACTION_PUNT, MODEL_TEMPLATE_NONE,
+                   MODEL_REASON_STRICT, 20'h0);
+    descriptor = missing[2];
+    descriptor[25] = 1'b0;
+    expect_outcome("strict, digest alone, without option 82", descriptor, MODEL_ACTION_PUNT, MODEL_TEMPLATE_NONE,
+                   MODEL_REASON_SUBSCRIBER, 20'h0);
+    expect_outcome("strict alone", missing[3], MODEL_ACTION_PUNT, MODEL_TEMPLATE_NONE, MODEL_REASON_SUBSCRIBER,
+                   20'h0);
+    expect_outcome("strict, digest disabled", missing[4], MODEL_ACTION_FORWARD, 3'd2, MODEL_REASON_NONE, 20'h20104);
+
+    // Every case mixed under back-pressure
+    for (int port = 0; port < 5; port++) begin
+      pool.push_back(known[port]);
+      pool.push_back(missing[port]);
+    end
+    pool.push_back(vlans_only);
+    reason_total[MODEL_REASON_STRICT] = 0;
+    result_ready_percent = 70;
+    punt_ready_percent   = 60;
+    traffic_mode         = TRAFFIC_POOL;
+    core_cycles(4000);
+    result_ready_percent = 100;
+    punt_ready_percent   = 100;
+    drain(20000);
+    $display("strict: %0d strict misses in the mixed traffic", reason_total[MODEL_REASON_STRICT]);
+    if (reason_total[MODEL_REASON_STRICT] < 100)
+      fail($sformatf("only %0d strict misses in the mixed traffic", reason_total[MODEL_REASON_STRICT]));
+  endtask
+
+  // ==========================================================================
+  // generation: generation bit, GENERATION writes and a table swap
+  // ==========================================================================
+
+  task automatic generation_write(input int bank, input logic value);
+    reg_write(ADDRESS_GENERATION + 16'(bank), {31'(random_word()), value});
+  endtask
+
+  // An entry in a free place of its four, in one bank or in all eight, so
+  // that a copy of the other generation stays where it is
+  task automatic put_free(input logic [127:0] entry, input logic [2:0] bank, input logic broadcast,
+                          output int location);
+    logic [10:0] candidate;
+    bit          free;
+    location = -1;
+    for (int way = 0; way < 4 && location < 0; way++) begin
+      candidate = model_location(way, model_index(way, entry[126:124], entry[123:36]));
+      free      = 1;
+      for (int other = 0; other < 8; other++)
+        if ((broadcast || other == int'(bank)) && planner.held(other, int'(candidate)))
+          free = 0;
+      if (free)
+        location = int'(candidate);
+    end
+    if (location < 0)
+      fail($sformatf("testbench found no free place for entry %h", entry));
+    else
+      table_put(entry, bank, broadcast, 11'(location));
   endtask
 
+  // Interface entry in both generations
+  task automatic interface_both(input logic [5:0] port, input logic [11:0] outer, input logic [14:0] profile);
+    logic [127:0] entry;
+    int           location;
+    entry = interface_entry(port, outer, 20'h00700 + 20'(port), profile);
+    put_free(entry, 3'd0, 1'b1, location);
+    entry[0] = 1'b1;
+    put_free(entry, 3'd0, 1'b1, location);
+  endtask
+
+  function automatic logic [2:0] entry_bank(input logic [127:0] entry);
+    return model_bank(entry[126:124], entry[123:36]);
+  endfunction
+
   task automatic test_generation();
-    logic [7:0]  values;
-    logic [1:0]  status;
-    logic [31:0] data;
-    int          bank;
-    longint      unknown_before;
-    longint      forward_before;
+    logic [575:0] first [4];
+    logic [575:0] second [4];
+    logic [575:0] descriptor;
+    logic [575:0] kept [$];
+    logic [575:0] added [$];
+    logic [127:0] entry;
+    logic [127:0] old_entries [$];
+    int           old_places [$];
+    int           location;
+    logic [2:0]   hot_bank;
+    logic         value;
+    logic [1:0]   status;
+    logic [31:0]  data;
+    longint       chains_before [4];
 
-    load_four_lookup_table(8, 0);
-    four_ports         = 8;
-    check_lookup_count = 1;
-    values             = '0;
+    // Port 5 has its interface in generation 0 alone, port 6 in generation
+    // 1 alone. Ports 1 to 3 enable one template each, with identity first[t]
+    // in generation 0 and second[t] in generation 1.
+    entry = interface_entry(6'd5, 12'h125, 20'h00125, 15'h0000);
+    put_free(entry, 3'd0, 1'b1, location);
+    entry = interface_entry(6'd6, 12'h126, 20'h00126, 15'h0000);
+    entry[0] = 1'b1;
+    put_free(entry, 3'd0, 1'b1, location);
+    first[0]  = option82_descriptor(6'd5, 12'h125, 1);
+    second[0] = option82_descriptor(6'd6, 12'h126, 1);
+    for (int template_tag = 1; template_tag < 4; template_tag++) begin
+      interface_both(6'(template_tag), 12'h120 + 12'(template_tag), 15'(1 << (template_tag - 1)));
+      first[template_tag]  = option82_descriptor(6'(template_tag), 12'h120 + 12'(template_tag), 1);
+      second[template_tag] = option82_descriptor(6'(template_tag), 12'h120 + 12'(template_tag), 1);
+      entry = subscriber_entry(template_tag, first[template_tag], 20'hA0000 + 20'(template_tag), 15'h1111);
+      put_free(entry, entry_bank(entry), 1'b0, location);
+      entry = subscriber_entry(template_tag, second[template_tag], 20'hB0000 + 20'(template_tag), 15'h2222);
+      entry[0] = 1'b1;
+      put_free(entry, entry_bank(entry), 1'b0, location);
+    end
+
+    // Match and mismatch on every template, in both generations
+    for (int round = 0; round < 2; round++) begin
+      value = 1'(round);
+      for (int bank = 0; bank < 8; bank++) begin
+        generation_write(bank, value);
+        reg_read(ADDRESS_GENERATION + 16'(bank), data);
+        if (data != {31'd0, value})
+          fail($sformatf("GENERATION[%0d] reads %h after a write of %0d", bank, data, value));
+      end
+      expect_outcome($sformatf("generation %0d, interface of generation 0", value), first[0], MODEL_ACTION_DROP,
+                     MODEL_TEMPLATE_NONE, value ? MODEL_REASON_INTERFACE : MODEL_REASON_SUBSCRIBER, 20'h0);
+      expect_outcome($sformatf("generation %0d, interface of generation 1", value), second[0], MODEL_ACTION_DROP,
+                     MODEL_TEMPLATE_NONE, value ? MODEL_REASON_SUBSCRIBER : MODEL_REASON_INTERFACE, 20'h0);
+      for (int template_tag = 1; template_tag < 4; template_tag++) begin
+        expect_outcome($sformatf("generation %0d, template %0d entry of generation 0", value, template_tag),
+                       first[template_tag], value ? MODEL_ACTION_DROP : MODEL_ACTION_FORWARD,
+                       value ? MODEL_TEMPLATE_NONE : 3'(template_tag),
+                       value ? MODEL_REASON_SUBSCRIBER : MODEL_REASON_NONE, value ? 20'h0 : 20'hA0000 + 20'(template_tag));
+        expect_outcome($sformatf("generation %0d, template %0d entry of generation 1", value, template_tag),
+                       second[template_tag], value ? MODEL_ACTION_FORWARD : MODEL_ACTION_DROP,
+                       value ? 3'(template_tag) : MODEL_TEMPLATE_NONE,
+                       value ? MODEL_REASON_NONE : MODEL_REASON_SUBSCRIBER, value ? 20'hB0000 + 20'(template_tag) : 20'h0);
+      end
+    end
 
-    // Random values on random banks in mid-traffic, each read back at once
-    unknown_before = unknown_total;
-    forward_before = forward_total;
-    traffic_mode   = TRAFFIC_FOUR;
+    // Writes in mid-traffic on one bank. Port 7's MAC plus VLANs entries
+    // stand in generation 1 and its VLANs entries in generation 0, all in
+    // the hot bank, so a chain that saw the new value and then the old one
+    // would end unknown after a write of 0.
+    interface_both(6'd7, 12'h127, 15'h0006);
+    hot_bank = 3'd0;
+    while (pool.size() < 8) begin
+      descriptor = option82_descriptor(6'd7, 12'h127, 0);
+      if (pool.size() == 0)
+        hot_bank = model_bank(3'd3, model_key(3, descriptor, 64'd0));
+      if (model_bank(3'd3, model_key(3, descriptor, 64'd0)) != hot_bank ||
+          model_bank(3'd2, model_key(2, descriptor, 64'd0)) != hot_bank ||
+          planner_location(int'(hot_bank), 3'd3, model_key(3, descriptor, 64'd0)) >= 0)
+        continue;
+      entry = subscriber_entry(2, descriptor, 20'hC0000 + 20'(pool.size()), 15'h3333);
+      entry[0] = 1'b1;
+      put_free(entry, hot_bank, 1'b0, location);
+      entry = subscriber_entry(3, descriptor, 20'hD0000 + 20'(pool.size()), 15'h4444);
+      put_free(entry, hot_bank, 1'b0, location);
+      pool.push_back(descriptor);
+    end
+    $display("generation: hot bank %0d", hot_bank);
+    for (int t = 0; t < 4; t++)
+      chains_before[t] = lookup_histogram[t];
+    pool_mutate  = 0;
+    traffic_mode = TRAFFIC_POOL;
     core_cycles(300);
-    for (int i = 0; i < 32; i++) begin
-      bank         = random_below(8);
-      values[bank] = 1'(random_word());
-      reg_write(ADDRESS_GENERATION + 16'(bank), {31'(random_word()), values[bank]});
-      reg_expect(ADDRESS_GENERATION + 16'(bank), {31'd0, values[bank]});
-      core_cycles(random_below(40));
+    for (int i = 0; i < 24; i++) begin
+      generation_write(int'(hot_bank), 1'(i % 2));
+      if (i % 8 == 5)
+        generation_write(int'(3'(hot_bank + 3'd1)), 1'(i % 2));
+      core_cycles(random_below(60));
     end
-    generation_expect_all(values);
-
-    // Every bank at 1, then at 0, under the same traffic
-    for (int bank = 0; bank < 8; bank++)
-      reg_write(ADDRESS_GENERATION + 16'(bank), 32'h1);
-    generation_expect_all(8'hFF);
-    core_cycles(1000);
-    for (int bank = 0; bank < 8; bank++)
-      reg_write(ADDRESS_GENERATION + 16'(bank), 32'h0);
-    generation_expect_all(8'h00);
-    traffic_mode = TRAFFIC_NONE;
     drain(20000);
-    $display("generation: %0d forward and %0d unknown during the writes", forward_total - forward_before,
-             unknown_total - unknown_before);
-    if (unknown_total != unknown_before)
-      fail($sformatf("%0d unknown results during GENERATION writes", unknown_total - unknown_before));
-    if (forward_total - forward_before < 2000)
-      fail($sformatf("only %0d results during GENERATION writes", forward_total - forward_before));
+    $display("generation: %0d two-lookup and %0d three-lookup chains during the writes",
+             lookup_histogram[2] - chains_before[2], lookup_histogram[3] - chains_before[3]);
+    if (lookup_histogram[2] - chains_before[2] < 100 || lookup_histogram[3] - chains_before[3] < 100)
+      fail("the writes in mid-traffic did not see both generations");
+
+    // Table swap on the hot bank: 12 identities kept with a new subscriber,
+    // 4 removed and 4 added, under traffic
+    generation_write(int'(hot_bank), 1'b0);
+    pool.delete();
+    interface_both(6'd8, 12'h128, 15'h0004);
+    while (kept.size() + added.size() < 20) begin
+      descriptor = option82_descriptor(6'd8, 12'h128, 0);
+      if (model_bank(3'd3, model_key(3, descriptor, 64'd0)) != hot_bank)
+        continue;
+      if (planner_location(int'(hot_bank), 3'd3, model_key(3, descriptor, 64'd0)) >= 0)
+        continue;
+      if (kept.size() < 16) begin
+        entry = subscriber_entry(3, descriptor, 20'hE0000 + 20'(kept.size()), 15'h5555);
+        put_free(entry, hot_bank, 1'b0, location);
+        old_entries.push_back(entry);
+        old_places.push_back(location);
+        kept.push_back(descriptor);
+      end else begin
+        added.push_back(descriptor);
+      end
+      pool.push_back(descriptor);
+    end
+    for (int i = 0; i < 7; i++)
+      pool.push_back(kept[i]);
+    traffic_mode = TRAFFIC_POOL;
+    core_cycles(300);
+    for (int i = 0; i < 12; i++) begin
+      entry = subscriber_entry(3, kept[i], 20'hF0000 + 20'(i), 15'h6666);
+      entry[0] = 1'b1;
+      put_free(entry, hot_bank, 1'b0, location);
+    end
+    foreach (added[i]) begin
+      entry = subscriber_entry(3, added[i], 20'hF0100 + 20'(i), 15'h6666);
+      entry[0] = 1'b1;
+      put_free(entry, hot_bank, 1'b0, location);
+    end
+    generation_write(int'(hot_bank), 1'b1);
+    foreach (old_places[i])
+      table_put('0, hot_bank, 1'b0, 11'(old_places[i]));
+    core_cycles(300);
+    drain(20000);
+    for (int i = 0; i < 16; i++)
+      expect_outcome($sformatf("after the swap, identity %0d", i), kept[i],
+                     i < 12 ? MODEL_ACTION_FORWARD : MODEL_ACTION_DROP, i < 12 ? 3'd3 : MODEL_TEMPLATE_NONE,
+                     i < 12 ? MODEL_REASON_NONE : MODEL_REASON_SUBSCRIBER, i < 12 ? 20'hF0000 + 20'(i) : 20'h0);
+    foreach (added[i])
+      expect_outcome($sformatf("after the swap, added identity %0d", i), added[i], MODEL_ACTION_FORWARD, 3'd3,
+                     MODEL_REASON_NONE, 20'hF0100 + 20'(i));
 
-    // A core reset clears every value, and a write during the sweep is
-    // refused
-    for (int bank = 0; bank < 8; bank++)
-      reg_write(ADDRESS_GENERATION + 16'(bank), 32'h1);
+    // A core reset clears every bank's value, and a write during the sweep
+    // is refused
     core_reset(30);
-    ring_access(FLIT_WRITE, ADDRESS_GENERATION + 16'd5, 32'h1, ALLOW_ERROR, status, data);
-    ring_access(FLIT_READ, ADDRESS_GENERATION + 16'd5, '0, ALLOW_ERROR, status, data);
+    ring_access(FLIT_WRITE, ADDRESS_GENERATION + 16'd2, 32'h1, ALLOW_ERROR, status, data);
     wait_ring_ready();
-    generation_expect_all(8'h00);
+    for (int bank = 0; bank < 8; bank++)
+      reg_expect(ADDRESS_GENERATION + 16'(bank), 32'h0);
   endtask
 
   // ==========================================================================
@@ -2930,6 +3217,7 @@
   // ==========================================================================
 
   initial begin
+    model_eco_revision = 1;
     planner = new;
     live    = new;
     shadows_clear();
@@ -2963,7 +3251,8 @@
       "fill":     watchdog_cycles = 400000;
       "fill_bank": watchdog_cycles = 1000000;
       "table":    watchdog_cycles = 200000;
-      "generation": watchdog_cycles = 60000;
+      "strict":   watchdog_cycles = 60000;
+      "generation": watchdog_cycles = 120000;
       default:    watchdog_cycles = 1000;
     endcase
     $display("run %s: seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period_ns,
@@ -2988,6 +3277,7 @@
       "fill":     test_fill();
       "fill_bank": test_fill_bank();
       "table":    test_table();
+      "strict":   test_strict();
       "generation": test_generation();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
