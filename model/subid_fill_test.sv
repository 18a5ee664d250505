// ============================================================================
// subid_fill_test.sv : table fill and hash checks of the model
// ============================================================================

program subid_fill_test;
  import subid_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CAPACITY_TRIALS  = 1000;
  localparam int SPREAD_TRIALS    = 200;
  localparam int BROADCAST_TRIALS = 20;
  localparam int HALF_LOAD        = MODEL_ENTRIES / 2;

  logic [63:0] random_state;
  int          failures;

  // ==========================================================================
  // Random entries
  // ==========================================================================

  // Own generator (xorshift64*), so that every simulator draws the same keys
  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic void seed(input int trial, input int scenario);
    random_state = 64'h5DEE_CE66_D1CE_4E5B ^ {32'(scenario), 32'(trial)};
    for (int i = 0; i < 4; i++)
      void'(next_random());
  endfunction

  function automatic logic [87:0] random_key(input logic [2:0] tag);
    logic [63:0] first;
    logic [63:0] second;
    first  = next_random();
    second = next_random();
    case (tag)
      3'd0:    return {first[5:0], first[17:6], 70'd0};
      3'd1:    return {first[5:0], second, 18'd0};
      3'd2:    return {first[5:0], second[47:0], first[29:6], 10'd0};
      default: return {first[5:0], first[29:6], 58'd0};
    endcase
  endfunction

  function automatic logic [127:0] random_entry(input logic [2:0] tag);
    logic [63:0] value;
    value = next_random();
    return model_entry(tag, random_key(tag), value[19:0], value[34:20]);
  endfunction

  function automatic logic [2:0] random_subscriber_tag();
    logic [63:0] value;
    value = next_random();
    return 3'(1 + (value[63:32] % 3));
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      $display("CHECK %s pass", name);
    end else begin
      $display("CHECK %s FAIL", name);
      failures++;
    end
  endfunction

  // Expected values computed outside the simulator
  function automatic void check_vectors();
    string        text;
    logic [63:0]  crc;
    logic [575:0] desc;
    logic [87:0]  key;
    logic [2:0]   tag;
    logic [47:0]  expected [5];
    logic [87:0]  keys [5];
    logic [2:0]   tags [5];
    bit           same;
    string        circuit;
    string        remote;

    // CRC-64/WE check value
    text = "123456789";
    crc  = '1;
    for (int i = 0; i < text.len(); i++)
      crc = model_crc64_byte(crc, text[i]);
    check(~crc == 64'h62EC_59E3_F1A4_F00A, "crc64_check_value");

    // Digest of a descriptor
    circuit = "olt-7 xpon 0/3/12:801.1";
    remote  = "CPE-00:1A:2B:3C:4D:5E";
    desc    = '0;
    for (int i = 0; i < circuit.len(); i++)
      desc[114 + 8 * i +: 8] = circuit[i];
    for (int i = 0; i < remote.len(); i++)
      desc[370 + 8 * i +: 8] = remote[i];
    desc[107:102] = 6'(circuit.len());
    desc[113:108] = 6'(remote.len());
    check(model_digest(desc) == 64'hE125_E1D2_E0C1_8C99, "digest_vector");

    // Bank and index hashes as {bank, index 0, 1, 2, 3}
    tags     = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd3};
    keys     = '{88'h14_1900_0000_0000_0000_0000, 88'h44_048d_159e_26af_37bc_0000,
                 88'hfc_0044_88cd_1154_48ea_f000, 88'h07_ff80_0400_0000_0000_0000,
                 88'hff_ffff_fc00_0000_0000_0000};
    expected = '{{12'd1, 9'h0e9, 9'h0c3, 9'h081, 9'h00c}, {12'd3, 9'h0f5, 9'h0cf, 9'h1a9, 9'h134},
                 {12'd3, 9'h10b, 9'h09c, 9'h1c7, 9'h0fd}, {12'd0, 9'h0d1, 9'h038, 9'h00b, 9'h022},
                 {12'd0, 9'h15c, 9'h09c, 9'h1a3, 9'h07d}};
    same = 1;
    for (int vector = 0; vector < 5; vector++) begin
      tag = tags[vector];
      key = keys[vector];
      if ({9'd0, model_bank(tag, key), model_index(0, tag, key), model_index(1, tag, key),
           model_index(2, tag, key), model_index(3, tag, key)} != expected[vector])
        same = 0;
    end
    check(same, "hash_vectors");
  endfunction

  function automatic bit chain_is(input model_result_t result, input logic known, input logic [2:0] tag,
                                   input logic [1:0] reason, input logic [2:0] lookups);
    return result.known == known && result.template == tag && result.reason == reason
           && result.lookups == lookups;
  endfunction

  function automatic void check_chain(subid_table_model table_model);
    logic [575:0]  desc;
    logic [2:0]    banks [$];
    logic          broadcast [$];
    logic [10:0]   locations [$];
    logic [127:0]  entries [$];
    model_result_t result;
    bit            good;
    good = 1;
    table_model.clear();
    desc           = '0;
    desc[21:16]    = 6'd5;
    desc[25]       = 1'b1;
    desc[41:30]    = 12'd100;
    desc[53:42]    = 12'd7;
    desc[101:54]   = 48'h0200_5E00_0001;
    desc[114 +: 8] = 8'h41;

    // Unknown interface
    result = model_classify(desc, 3, table_model);
    good &= chain_is(result, 0, MODEL_TEMPLATE_NONE, MODEL_REASON_INTERFACE, 3'd1);

    // Unknown subscriber, with and without option 82
    good &= table_model.insert(model_entry(3'd0, model_key(0, desc, 64'd0), 20'd9, 15'h0007),
                               banks, broadcast, locations, entries);
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      result = model_classify(desc, bank, table_model);
      good &= chain_is(result, 0, MODEL_TEMPLATE_NONE, MODEL_REASON_SUBSCRIBER, 3'd4);
      good &= result.subscriber == 20'd0 && result.profile == 15'h0000;
    end
    desc[25] = 1'b0;
    good &= chain_is(model_classify(desc, 0, table_model), 0, MODEL_TEMPLATE_NONE, MODEL_REASON_SUBSCRIBER, 3'd3);
    desc[25] = 1'b1;

    // Hits in reverse order of the chain
    for (int tag = 3; tag >= 1; tag--) begin
      good &= table_model.insert(model_entry(3'(tag), model_key(tag, desc, model_digest(desc)), 20'(tag), 15'(tag)),
                                 banks, broadcast, locations, entries);
      result = model_classify(desc, 6, table_model);
      good &= chain_is(result, 1, 3'(tag), MODEL_REASON_NONE, 3'(tag + 1));
      good &= result.subscriber == 20'(tag) && result.profile == 15'(tag);
    end
    check(good, "classification_chain");
    table_model.clear();
  endfunction

  // ==========================================================================
  // Write replay
  // ==========================================================================

  // Replays the writes of one insertion on a second table. After every write,
  // each entry that the insertion moves must still be found, because a lookup
  // can fall between any two writes.
  function automatic bit replay(subid_table_model shadow, input logic [2:0] banks [$],
                                input logic broadcast [$], input logic [10:0] locations [$],
                                input logic [127:0] entries [$]);
    logic [127:0] found;
    bit           good;
    good = 1;
    for (int step = 0; step < banks.size(); step++) begin
      shadow.write(entries[step], banks[step], broadcast[step], locations[step]);
      for (int moved = 0; moved < entries.size() - 1; moved++) begin
        for (int bank = 0; bank < MODEL_BANKS; bank++) begin
          if (!broadcast[moved] && bank != int'(banks[moved]))
            continue;
          if (!shadow.lookup(bank, entries[moved][126:124], entries[moved][123:36], found))
            good = 0;
          else if (found != entries[moved])
            good = 0;
        end
      end
    end
    return good;
  endfunction

  function automatic bit same_tables(subid_table_model first, subid_table_model second);
    for (int bank = 0; bank < MODEL_BANKS; bank++)
      for (int sram = 0; sram < MODEL_SRAMS; sram++)
        for (int word = 0; word < MODEL_WORDS; word++)
          if (first.words[bank][sram][word] !== second.words[bank][sram][word])
            return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Fill procedures
  // ==========================================================================

  int inserted_total;
  int write_total;
  int longest_path;

  // Inserts random entries of one kind until an insertion fails or the
  // table holds limit entries, and returns the count placed. Access-interface
  // entries without moves take the plain broadcast write.
  function automatic int fill(subid_table_model table_model, input bit interfaces, input bit moves,
                              input int limit, input int stored, output bit failed,
                              input subid_table_model shadow, inout bit replay_good,
                              inout logic [127:0] placed [$]);
    logic [2:0]   banks [$];
    logic         broadcast [$];
    logic [10:0]  locations [$];
    logic [127:0] entries [$];
    logic [127:0] entry;
    logic [127:0] found;
    logic [10:0]  location;
    logic [2:0]   tag;
    int           count;
    bit           done;
    count  = 0;
    failed = 0;
    while (stored < limit) begin
      tag   = interfaces ? 3'd0 : random_subscriber_tag();
      entry = random_entry(tag);
      if (table_model.lookup(interfaces ? 0 : int'(model_bank(tag, entry[123:36])), tag, entry[123:36], found))
        continue;
      if (moves) begin
        done = table_model.insert(entry, banks, broadcast, locations, entries);
      end else begin
        done = table_model.insert_broadcast(entry, location);
        banks.delete();
        broadcast.delete();
        locations.delete();
        entries.delete();
        banks.push_back(3'd0);
        broadcast.push_back(1'b1);
        locations.push_back(location);
        entries.push_back(entry);
      end
      if (!done) begin
        failed = 1;
        return count;
      end
      if (shadow != null && !replay(shadow, banks, broadcast, locations, entries))
        replay_good = 0;
      placed.push_back(entry);
      count++;
      stored += interfaces ? MODEL_BANKS : 1;
      inserted_total++;
      write_total += banks.size();
      if (banks.size() > longest_path)
        longest_path = banks.size();
    end
    return count;
  endfunction

  function automatic bit all_found(subid_table_model table_model, input logic [127:0] placed [$]);
    logic [127:0] found;
    int           bank;
    for (int i = 0; i < placed.size(); i++) begin
      for (int target = 0; target < MODEL_BANKS; target++) begin
        bank = placed[i][126:124] == 3'd0 ? target : int'(model_bank(placed[i][126:124], placed[i][123:36]));
        if (!table_model.lookup(bank, placed[i][126:124], placed[i][123:36], found) || found != placed[i])
          return 0;
        if (placed[i][126:124] != 3'd0)
          break;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic real mean_of(input int values [$]);
    real sum;
    sum = 0.0;
    foreach (values[i])
      sum += real'(values[i]);
    return sum / real'(values.size());
  endfunction

  function automatic real deviation_of(input int values [$]);
    real mean;
    real sum;
    mean = mean_of(values);
    sum  = 0.0;
    foreach (values[i])
      sum += (real'(values[i]) - mean) ** 2;
    return $sqrt(sum / real'(values.size()));
  endfunction

  initial begin
    subid_table_model table_model;
    subid_table_model shadow;
    logic [127:0]     placed [$];
    int               counts [$];
    int               loads [$];
    int               bank_counts [$];
    int               count;
    bit               failed;
    bit               replay_good;
    int               unfailed;
    int               short_fills;
    real              spread_sum;
    int               usable;
    string            name;

    failures       = 0;
    inserted_total = 0;
    write_total    = 0;
    longest_path   = 0;
    table_model    = new();
    shadow         = new();
    check_vectors();
    check_chain(table_model);

    // Subscriber entries to the first failure
    replay_good = 1;
    unfailed    = 0;
    for (int trial = 0; trial < CAPACITY_TRIALS; trial++) begin
      seed(trial, 1);
      table_model.clear();
      placed.delete();
      if (trial == 0)
        shadow.clear();
      count = fill(table_model, 0, 1, MODEL_ENTRIES, 0, failed, trial == 0 ? shadow : null, replay_good, placed);
      if (trial == 0) begin
        check(replay_good, "move_order");
        check(same_tables(table_model, shadow), "replayed_writes");
        check(all_found(table_model, placed), "entries_found");
      end
      if (!failed)
        unfailed++;
      counts.push_back(count);
    end
    check(unfailed == 0, "first_failure_reached");
    counts.sort();
    usable = counts[CAPACITY_TRIALS / 100];
    $display("FIGURE usable_capacity %0d", usable);
    $display("FIGURE usable_capacity_trials %0d", CAPACITY_TRIALS);
    $display("FIGURE usable_capacity_normal %0d", int'(mean_of(counts) - 2.326 * deviation_of(counts)));
    $display("FIGURE first_failure_min %0d", counts[0]);
    $display("FIGURE first_failure_mean %0.1f", mean_of(counts));
    $display("FIGURE first_failure_sd %0.1f", deviation_of(counts));
    $display("FIGURE first_failure_max %0d", counts[CAPACITY_TRIALS - 1]);
    $display("FIGURE mean_load_at_first_failure %0.4f", mean_of(counts) / real'(MODEL_ENTRIES));
    $display("FIGURE mean_writes_per_insert %0.3f", real'(write_total) / real'(inserted_total));
    $display("FIGURE longest_write_sequence %0d", longest_path);

    // Bank spread at a full table of keys
    spread_sum = 0.0;
    for (int trial = 0; trial < SPREAD_TRIALS; trial++) begin
      seed(trial, 2);
      bank_counts.delete();
      for (int bank = 0; bank < MODEL_BANKS; bank++)
        bank_counts.push_back(0);
      for (int key = 0; key < MODEL_ENTRIES; key++) begin
        logic [2:0] tag;
        logic [2:0] bank;
        tag  = random_subscriber_tag();
        bank = model_bank(tag, random_key(tag));
        bank_counts[bank]++;
      end
      spread_sum += deviation_of(bank_counts);
    end
    $display("FIGURE bank_spread_sd %0.1f", spread_sum / real'(SPREAD_TRIALS));
    $display("FIGURE bank_spread_sd_binomial %0.1f", $sqrt(real'(MODEL_ENTRIES) * 7.0 / 64.0));

    // Broadcast entries into an empty table, with and without moves
    for (int moves = 1; moves >= 0; moves--) begin
      loads.delete();
      replay_good = 1;
      for (int trial = 0; trial < BROADCAST_TRIALS; trial++) begin
        seed(trial, 3);
        table_model.clear();
        shadow.clear();
        placed.delete();
        count = fill(table_model, 1, moves[0], MODEL_ENTRIES, 0, failed, shadow, replay_good, placed);
        if (trial == 0)
          check(all_found(table_model, placed), moves == 1 ? "broadcast_first_found" : "broadcast_first_unmoved_found");
        loads.push_back(MODEL_BANKS * count);
      end
      check(replay_good, moves == 1 ? "broadcast_first_move_order" : "broadcast_first_unmoved_order");
      loads.sort();
      name = moves == 1 ? "broadcast_first_fail_load" : "broadcast_first_fail_load_unmoved";
      $display("FIGURE %s %0.4f", name, mean_of(loads) / real'(MODEL_ENTRIES));
      $display("FIGURE %s_min %0.4f", name, real'(loads[0]) / real'(MODEL_ENTRIES));
    end

    // Broadcast entries at half load, with and without moves
    short_fills = 0;
    for (int moves = 1; moves >= 0; moves--) begin
      loads.delete();
      replay_good = 1;
      for (int trial = 0; trial < BROADCAST_TRIALS; trial++) begin
        seed(trial, 4);
        table_model.clear();
        shadow.clear();
        placed.delete();
        count = fill(table_model, 0, 1, HALF_LOAD, 0, failed, shadow, replay_good, placed);
        if (failed)
          short_fills++;
        count = fill(table_model, 1, moves[0], MODEL_ENTRIES, HALF_LOAD, failed, shadow, replay_good, placed);
        if (trial == 0)
          check(all_found(table_model, placed), moves == 1 ? "broadcast_half_found" : "broadcast_half_unmoved_found");
        loads.push_back(HALF_LOAD + MODEL_BANKS * count);
      end
      check(replay_good, moves == 1 ? "broadcast_half_move_order" : "broadcast_half_unmoved_order");
      loads.sort();
      name = moves == 1 ? "broadcast_half_fail_load" : "broadcast_half_fail_load_unmoved";
      $display("FIGURE %s %0.4f", name, mean_of(loads) / real'(MODEL_ENTRIES));
      $display("FIGURE %s_min %0.4f", name, real'(loads[0]) / real'(MODEL_ENTRIES));
    end

    check(short_fills == 0, "half_load_reached");

    if (failures == 0)
      $display("FILL TEST PASS");
    else
      $fatal(1, "FILL TEST FAIL: %0d checks failed", failures);
    $finish;
  end

endprogram
