// ============================================================================
// subid_tb.sv : self-checking testbench of subid_top
// ============================================================================

`timescale 1ns/1ps

module subid_tb;

  import subid_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [5:0]  NODE_ID                = 6'h01;

  localparam logic [1:0]  FLIT_IDLE              = 2'd0;
  localparam logic [1:0]  FLIT_READ              = 2'd1;
  localparam logic [1:0]  FLIT_WRITE             = 2'd2;
  localparam logic [1:0]  FLIT_RESPONSE          = 2'd3;

  localparam logic [1:0]  STATUS_OK              = 2'd0;
  localparam logic [1:0]  STATUS_ERROR           = 2'd1;
  localparam logic [1:0]  STATUS_BUSY            = 2'd2;

  localparam logic [3:0]  ALLOW_OK               = 4'b0001;
  localparam logic [3:0]  ALLOW_ERROR            = 4'b0010;
  localparam logic [3:0]  ALLOW_BUSY             = 4'b0100;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0001;
  localparam logic [15:0] ADDRESS_DESC_COUNT     = 16'h0002;
  localparam logic [15:0] ADDRESS_RESULT_COUNT   = 16'h0003;
  localparam logic [15:0] ADDRESS_PUNT_COUNT     = 16'h0004;
  localparam logic [15:0] ADDRESS_DROP_COUNT     = 16'h0005;
  localparam logic [15:0] ADDRESS_ENTRY_DATA     = 16'h0010;
  localparam logic [15:0] ADDRESS_ENTRY_LOCATION = 16'h0014;
  localparam logic [15:0] ADDRESS_TABLE_WRITE    = 16'h0015;
  localparam logic [15:0] ADDRESS_BUCKET_RATE    = 16'h0100;
  localparam logic [15:0] ADDRESS_BUCKET_BURST   = 16'h0101;
  localparam logic [15:0] ADDRESS_BUCKET_LEVEL   = 16'h0180;
  localparam logic [15:0] ADDRESS_GENERATION     = 16'h0200;

  localparam logic [31:0] ID_VALUE               = 32'h5B1D_0001;
  localparam logic [31:0] LOCATION_MASK          = 32'h0001_3FFF;

  localparam int          RESET_GRACE            = 5;
  localparam int          RESET_TO_READY         = 288;
  localparam int          SWEEP_CYCLES           = 256;
  localparam int          PUNT_QUEUE_DEPTH       = 16;
  localparam int          VERSION_WINDOW         = 16;
  localparam int          RING_RESET_LATENCY     = 5;

  localparam int          ENGINES_PER_SLICE      = subid_pkg::SLICE_ENGINES;
  localparam int          ENGINE_COUNT           = 8 * ENGINES_PER_SLICE;
  localparam int          SLOT_COUNT             = 4 * ENGINE_COUNT;

  // Four-lookup traffic at full rate must reach this many descriptors per
  // 1000 cycles. Two or more engines a slice take one a cycle. One engine a
  // slice holds 32 packets against a packet life of 46 to 49 cycles, so it
  // runs near 680.
  localparam int          ENGINES_RATE_MINIMUM   = ENGINES_PER_SLICE == 1 ? 660 : 950;

  localparam int          BUCKET_EMPTY           = 0;
  localparam int          BUCKET_RICH            = 1;
  localparam int          BUCKET_COUNTED         = 2;
  localparam int          BUCKET_ONE             = 3;
  localparam int          BUCKET_LOOSE           = 4;

  localparam int          TRAFFIC_NONE           = 0;
  localparam int          TRAFFIC_FOUR           = 1;
  localparam int          TRAFFIC_ONE_PORT       = 2;
  localparam int          TRAFFIC_POOL           = 3;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic          core_clk;
  logic          ring_clk;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          desc_valid;
  logic          desc_ready;
  logic [575:0]  desc_data;
  logic          result_valid;
  logic          result_ready;
  logic [79:0]   result_data;
  logic          punt_valid;
  logic          punt_ready;
  logic [95:0]   punt_data;
  logic          ring_in_valid;
  logic [63:0]   ring_in_data;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic          scan_en;
  logic [33:0]   scan_in;
  logic [33:0]   scan_out;

  subid_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .punt_valid     (punt_valid),
    .punt_ready     (punt_ready),
    .punt_data      (punt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name        = "workload";
  int          seed             = 1;
  real         core_period_ns   = 0.709;
  real         ring_period_ns   = 4.0;
  int          error_count      = 0;
  longint      watchdog_cycles  = 200000;
  longint      core_cycle       = 0;

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  function automatic void fail(input string message);
    error_count++;
    $error("[%0.3f ns, core cycle %0d] %s", $realtime, core_cycle, message);
  endfunction

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [47:0] random_mac();
    return {random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_high;
  realtime core_low;
  realtime ring_high;
  realtime ring_low;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // Loading runs take a faster ring, which still runs asynchronously to
    // the core, because each table write costs six ring accesses.
    if (test_name == "fill" || test_name == "fill_bank")
      ring_period_ns = 1.0;
    if (test_name == "random" || test_name == "bucket" || test_name == "table")
      ring_period_ns = 2.0;
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    core_high = $floor(core_period_ns * 500.0) / 1000.0;
    core_low  = core_period_ns - core_high;
    ring_high = $floor(ring_period_ns * 500.0) / 1000.0;
    ring_low  = ring_period_ns - ring_high;
  end

  initial begin
    core_clk = 1'b0;
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // The ring clock starts at an odd offset, so the two clocks drift against
  // each other through the run.
  initial begin
    ring_clk = 1'b0;
    #1.137;
    forever begin
      ring_clk = 1'b1;
      #(ring_high);
      ring_clk = 1'b0;
      #(ring_low);
    end
  end

  // ==========================================================================
  // Table versions
  // ==========================================================================

  // Every table write that is launched on the ring makes a new version. A
  // lookup may see any version from the one settled when its descriptor was
  // accepted to the newest, and the lookups of one chain see versions in
  // order. The log keeps the words each write replaced.
  subid_table_model  planner;
  subid_table_model  live;
  int                table_version    = 0;
  int                settled_version  = 0;
  int                table_epoch      = 0;
  bit                interface_banks_differ = 0;
  logic [7:0]        log_mask [$];
  logic [10:0]       log_location [$];
  logic [7:0][127:0] log_old [$];

  function automatic void table_apply(input logic [7:0] mask, input logic [10:0] location,
                                      input logic [7:0][127:0] words);
    logic [7:0][127:0] old;
    for (int bank = 0; bank < 8; bank++)
      old[bank] = live.read(bank, int'(location));
    log_mask.push_back(mask);
    log_location.push_back(location);
    log_old.push_back(old);
    for (int bank = 0; bank < 8; bank++)
      if (mask[bank])
        live.write(words[bank], 3'(bank), 1'b0, location);
    table_version++;
  endfunction

  function automatic logic [127:0] word_at(input int bank, input logic [10:0] location, input int version);
    logic [127:0] word;
    word = live.read(bank, int'(location));
    for (int k = table_version - 1; k >= version; k--)
      if (log_mask[k][bank] && log_location[k] == location)
        word = log_old[k][bank];
    return word;
  endfunction

  function automatic bit lookup_version(input int bank, input logic [2:0] template_tag, input logic [87:0] key,
                                        input int version, output logic [127:0] entry);
    logic [127:0] word;
    logic [10:0]  location;
    entry = '0;
    for (int way = 0; way < 4; way++) begin
      location = model_location(way, model_index(way, template_tag, key));
      word     = word_at(bank, location, version);
      if (word[127:36] == {1'b1, template_tag, key}) begin
        entry = word;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void table_forget();
    live.clear();
    planner.clear();
    log_mask.delete();
    log_location.delete();
    log_old.delete();
    table_version   = 0;
    settled_version = 0;
    interface_banks_differ = 0;
    table_epoch++;
  endfunction

  // Candidate results of one descriptor over the versions it may have seen
  function automatic void expected_results(input logic [575:0] descriptor, input int first,
                                           output model_result_t candidates [$]);
    bit            hit [4][VERSION_WINDOW];
    logic [127:0]  found [4][VERSION_WINDOW];
    logic [63:0]   digest;
    logic [87:0]   key;
    logic [2:0]    bank;
    logic [14:0]   enables;
    int            count;
    int            versions [4];
    int            step;
    model_result_t result;
    bit            known;
    int            interface_banks;
    candidates.delete();
    interface_banks = interface_banks_differ ? 8 : 1;
    if (first >= table_version) begin
      for (int own = 0; own < interface_banks; own++) begin
        result = model_classify(descriptor, own, live);
        known  = 0;
        foreach (candidates[i])
          if (candidates[i] == result)
            known = 1;
        if (!known)
          candidates.push_back(result);
      end
      return;
    end
    count = table_version - first + 1;
    if (count > VERSION_WINDOW) begin
      fail($sformatf("testbench limit: tag %h saw %0d table versions", descriptor[15:0], count));
      first = table_version - VERSION_WINDOW + 1;
      count = VERSION_WINDOW;
    end

    // Lookups of every template at every version. The engine's own bank is
    // not seen at the ports, so every bank's interface entry is a candidate
    // once they differ.
    digest = descriptor[25] ? model_digest(descriptor) : 64'd0;
    for (int own = 0; own < interface_banks; own++) begin
    for (int template_tag = (own == 0 ? 0 : 4); template_tag < 4; template_tag++) begin
      if (template_tag == 1 && !descriptor[25]) begin
        for (int v = 0; v < count; v++)
          hit[template_tag][v] = 0;
        continue;
      end
      key  = model_key(template_tag, descriptor, digest);
      bank = template_tag == 0 ? 3'(own) : model_bank(3'(template_tag), key);
      for (int v = 0; v < count; v++)
        hit[template_tag][v] = lookup_version(int'(bank), 3'(template_tag), key, first + v,
                                              found[template_tag][v]);
    end
    if (own > 0) begin
      key = model_key(0, descriptor, digest);
      for (int v = 0; v < count; v++)
        hit[0][v] = lookup_version(own, 3'd0, key, first + v, found[0][v]);
    end

    // Chains over ordered versions
    for (int a = 0; a < count; a++)
      for (int b = a; b < count; b++)
        for (int c = b; c < count; c++)
          for (int d = c; d < count; d++) begin
            versions[0] = a;
            versions[1] = b;
            versions[2] = c;
            versions[3] = d;
            result = {1'b0, MODEL_TEMPLATE_NONE, 20'd0, 15'd0, MODEL_REASON_INTERFACE, 3'd1};
            if (hit[0][a]) begin
              enables = found[0][a][15:1];
              result  = {1'b0, MODEL_TEMPLATE_NONE, 20'd0, 15'd0, MODEL_REASON_SUBSCRIBER, 3'd1};
              step    = 1;
              for (int template_tag = 1; template_tag < 4; template_tag++) begin
                if (!enables[template_tag - 1])
                  continue;
                if (template_tag == 1 && !descriptor[25])
                  continue;
                result.lookups = result.lookups + 3'd1;
                if (hit[template_tag][versions[step]]) begin
                  result = {1'b1, 3'(template_tag), found[template_tag][versions[step]][35:16],
                            found[template_tag][versions[step]][15:1], MODEL_REASON_NONE, result.lookups};
                  break;
                end
                step++;
              end
            end
            known = 0;
            foreach (candidates[i])
              if (candidates[i] == result)
                known = 1;
            if (!known)
              candidates.push_back(result);
          end
    end
  endfunction

  // ==========================================================================
  // Register shadows
  // ==========================================================================

  logic [31:0] staged_data [4];
  logic [31:0] staged_location    = '0;
  bit          staged_known       = 1;
  logic [23:0] bucket_burst [64];
  int          bucket_mode [64];
  int          bucket_level [64];
  longint      bucket_last_decision [64];
  int          punt_room_threshold = 8;

  // Launch of a table write, taken from the staged registers
  int          launch_epoch;
  int          launch_index;

  function automatic void table_launch();
    logic [127:0]      entry;
    logic [10:0]       location;
    logic [7:0]        mask;
    logic [7:0][127:0] words;
    entry    = {staged_data[3], staged_data[2], staged_data[1], staged_data[0]};
    location = {staged_location[8], staged_location[7:0], staged_location[10:9]};
    mask     = staged_location[16] ? 8'hFF : 8'(1 << staged_location[13:11]);
    for (int bank = 0; bank < 8; bank++)
      words[bank] = entry;
    if (!staged_location[16] && (entry[127:124] == 4'b1000 ||
                                 live.read(int'(staged_location[13:11]), int'(location)) >> 124 == 128'h8))
      interface_banks_differ = 1;
    launch_epoch = table_epoch;
    launch_index = table_version;
    table_apply(mask, location, words);
  endfunction

  function automatic void table_launch_answered(input logic [1:0] status);
    if (launch_epoch != table_epoch)
      return;
    if (status != STATUS_OK)
      table_apply(log_mask[launch_index], log_location[launch_index], log_old[launch_index]);
    settled_version = table_version;
  endfunction

  function automatic void shadows_clear();
    for (int i = 0; i < 4; i++)
      staged_data[i] = '0;
    staged_location = '0;
    staged_known    = 1;
    for (int port = 0; port < 64; port++) begin
      bucket_burst[port]         = '0;
      bucket_mode[port]          = BUCKET_EMPTY;
      bucket_level[port]         = 0;
      bucket_last_decision[port] = 0;
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [575:0] flight_desc [int];
  int           flight_first [int];
  longint       flight_cycle [int];
  bit           discarded [int];
  logic [95:0]  punt_expected [$];
  int           accepted_count     = 0;
  int           result_count       = 0;
  int           punt_count         = 0;
  int           drop_count         = 0;
  longint       accepted_total     = 0;
  longint       last_latency       = 0;
  logic [79:0]  last_result        = '0;
  longint       forward_total      = 0;
  longint       unknown_total      = 0;
  longint       punt_total         = 0;
  longint       drop_total         = 0;

  function automatic string result_text(input logic [79:0] word);
    return $sformatf("tag %h action %0d template %0d port %0d subscriber %h profile %h reason %0d reserved %h",
                     word[15:0], word[17:16], word[20:18], word[26:21], word[46:27], word[61:47],
                     word[63:62], word[79:64]);
  endfunction

  // Chain length that the stimulus promised, checked in the workload
  int           tag_lookups [int];
  bit           check_lookup_count = 0;
  longint       lookup_histogram [8];

  function automatic void accept_descriptor(input logic [575:0] descriptor);
    int tag;
    tag = int'(descriptor[15:0]);
    if (flight_desc.exists(tag))
      fail($sformatf("testbench reused tag %h while in flight", tag));
    flight_desc[tag]  = descriptor;
    flight_first[tag] = settled_version;
    flight_cycle[tag] = core_cycle;
    if (discarded.exists(tag))
      discarded.delete(tag);
    accepted_count++;
    accepted_total++;
  endfunction

  // Punt or drop of an unknown packet, by the bucket state of its port
  function automatic bit action_allowed(input int port, input logic [1:0] action);
    int  outstanding;
    bit  room;
    bit  full;
    bit  punt_allowed;
    bit  drop_allowed;
    outstanding = punt_expected.size();
    room        = outstanding < punt_room_threshold;
    full        = outstanding >= PUNT_QUEUE_DEPTH;
    case (bucket_mode[port])
      BUCKET_EMPTY: begin
        punt_allowed = 0;
        drop_allowed = 1;
      end
      BUCKET_RICH: begin
        punt_allowed = !full;
        drop_allowed = !room;
      end
      BUCKET_COUNTED: begin
        punt_allowed = !full && bucket_level[port] >= MODEL_PUNT_COST;
        drop_allowed = !room || bucket_level[port] < MODEL_PUNT_COST;
      end
      BUCKET_ONE: begin
        punt_allowed = !full;
        drop_allowed = !room || core_cycle - bucket_last_decision[port] < 64;
      end
      default: begin
        punt_allowed = !full;
        drop_allowed = 1;
      end
    endcase
    if (action == MODEL_ACTION_PUNT)
      return punt_allowed;
    if (action == MODEL_ACTION_DROP)
      return drop_allowed;
    return 0;
  endfunction

  function automatic void check_result(input logic [79:0] word);
    int            tag;
    logic [575:0]  descriptor;
    model_result_t candidates [$];
    logic [79:0]   expected;
    logic [1:0]    action;
    int            port;
    bit            matched;
    bit            unknown;
    model_result_t chosen;
    tag = int'(word[15:0]);
    if ($isunknown(word)) begin
      fail($sformatf("result_data has unknown bits: %h", word));
      return;
    end
    if (!flight_desc.exists(tag)) begin
      if (discarded.exists(tag))
        fail($sformatf("result for tag %h, accepted before a core reset: %s", tag, result_text(word)));
      else
        fail($sformatf("result for tag %h, which is not in flight: %s", tag, result_text(word)));
      return;
    end
    descriptor = flight_desc[tag];
    expected_results(descriptor, flight_first[tag], candidates);
    action  = word[17:16];
    port    = int'(descriptor[21:16]);
    matched = 0;
    unknown = 0;
    foreach (candidates[i]) begin
      if (matched)
        break;
      if (candidates[i].known)
        expected = model_result_word(descriptor, candidates[i], MODEL_ACTION_FORWARD);
      else
        expected = model_result_word(descriptor, candidates[i],
                                     action == MODEL_ACTION_PUNT ? MODEL_ACTION_PUNT : MODEL_ACTION_DROP);
      if (word == expected) begin
        matched = 1;
        unknown = !candidates[i].known;
        chosen  = candidates[i];
      end
    end
    if (!matched) begin
      expected = model_result_word(descriptor, candidates[0],
                                   candidates[0].known ? MODEL_ACTION_FORWARD : action);
      fail($sformatf("result mismatch for tag %h (accepted at cycle %0d, %0d candidates)\n  expected %s\n  seen     %s",
                     tag, flight_cycle[tag], candidates.size(), result_text(expected), result_text(word)));
    end else if (unknown) begin
      if (!action_allowed(port, action))
        fail($sformatf("tag %h on port %0d: action %0d not allowed (bucket mode %0d, level %0d, %0d punts queued)",
                       tag, port, action, bucket_mode[port], bucket_level[port], punt_expected.size()));
      if (action == MODEL_ACTION_PUNT) begin
        if (bucket_mode[port] == BUCKET_COUNTED)
          bucket_level[port] -= MODEL_PUNT_COST;
        punt_expected.push_back(model_punt_record(descriptor, chosen.reason));
        punt_total++;
      end else begin
        drop_count++;
        drop_total++;
      end
      bucket_last_decision[port] = core_cycle;
      unknown_total++;
    end else begin
      forward_total++;
    end
    if (matched)
      lookup_histogram[chosen.lookups]++;
    if (check_lookup_count && tag_lookups.exists(tag)) begin
      if (!matched || !chosen.known || int'(chosen.lookups) != tag_lookups[tag])
        fail($sformatf("tag %h: expected a hit after %0d lookups", tag, tag_lookups[tag]));
    end
    if (tag_lookups.exists(tag))
      tag_lookups.delete(tag);
    last_latency = core_cycle - flight_cycle[tag];
    last_result  = word;
    result_count++;
    flight_desc.delete(tag);
    flight_first.delete(tag);
    flight_cycle.delete(tag);
  endfunction

  function automatic void check_punt(input logic [95:0] record);
    if ($isunknown(record)) begin
      fail($sformatf("punt_data has unknown bits: %h", record));
      return;
    end
    if (punt_expected.size() == 0) begin
      fail($sformatf("punt record for tag %h with no punt result before it", record[15:0]));
      return;
    end
    if (record != punt_expected[0])
      fail($sformatf("punt record mismatch: expected %h, seen %h", punt_expected[0], record));
    void'(punt_expected.pop_front());
    punt_count++;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int           traffic_mode          = TRAFFIC_NONE;
  int           traffic_gap_percent   = 0;
  int           result_ready_percent  = 100;
  int           punt_ready_percent    = 100;
  int           four_ports            = 16;
  logic [575:0] directed [$];
  logic [575:0] pool [$];
  int           pool_next             = 0;
  bit           pool_in_order         = 0;
  bit           pool_mutate           = 1;
  logic [15:0]  next_tag              = 16'h0000;

  function automatic logic [575:0] descriptor_fields(input logic [5:0] port, input logic [7:0] flags,
                                                     input logic [11:0] outer, input logic [11:0] inner,
                                                     input logic [47:0] mac, input logic [5:0] circuit_length,
                                                     input logic [255:0] circuit, input logic [5:0] remote_length,
                                                     input logic [191:0] remote);
    logic [575:0] descriptor;
    descriptor           = '0;
    descriptor[21:16]    = port;
    descriptor[29:22]    = flags;
    descriptor[41:30]    = outer;
    descriptor[53:42]    = inner;
    descriptor[101:54]   = mac;
    descriptor[107:102]  = circuit_length;
    descriptor[113:108]  = remote_length;
    descriptor[369:114]  = circuit;
    descriptor[561:370]  = remote;
    descriptor[575:562]  = 14'(random_word());
    return descriptor;
  endfunction

  function automatic logic [255:0] random_bytes(input int length);
    logic [255:0] bytes;
    bytes = '0;
    for (int i = 0; i < length; i++)
      bytes[8 * i +: 8] = 8'(random_word());
    return bytes;
  endfunction

  // Text identifier, byte 0 first
  function automatic logic [255:0] text_bytes(input string text);
    logic [255:0] bytes;
    bytes = '0;
    for (int i = 0; i < text.len() && i < 32; i++)
      bytes[8 * i +: 8] = text[i];
    return bytes;
  endfunction

  function automatic logic [7:0] random_flags(input bit option82);
    logic [7:0] flags;
    flags    = 8'(random_word());
    flags[3] = option82;
    return flags;
  endfunction

  // Four-lookup traffic: interface hit, digest miss, MAC miss, VLANs hit
  function automatic logic [575:0] four_lookup_descriptor();
    logic [5:0] port;
    int         circuit_length;
    int         remote_length;
    port           = 6'(random_below(four_ports));
    circuit_length = 1 + random_below(32);
    remote_length  = random_below(25);
    return descriptor_fields(port, random_flags(1), 12'h100 + 12'(port),
                             12'h200 + 12'(4 * port) + 12'(random_below(4)), random_mac(),
                             6'(circuit_length), random_bytes(circuit_length), 6'(remote_length),
                             random_bytes(remote_length)[191:0]);
  endfunction

  // Option-82-free traffic of one port
  function automatic logic [575:0] one_port_descriptor();
    int outer;
    outer = random_below(4);
    return descriptor_fields(6'd40, random_flags(0), 12'h300 + 12'(outer),
                             12'h400 + 12'(4 * outer) + 12'(random_below(4)), random_mac(),
                             6'd0, '0, 6'd0, '0);
  endfunction

  function automatic logic [575:0] pool_descriptor();
    logic [575:0] descriptor;
    int           choice;
    int           byte_index;
    if (pool_in_order) begin
      descriptor = pool[pool_next];
      pool_next  = (pool_next + 1) % pool.size();
    end else begin
      descriptor = pool[random_below(pool.size())];
    end
    if (!pool_mutate)
      return descriptor;
    choice = random_below(100);
    if (choice < 10) begin
      descriptor[25] = !descriptor[25];
    end else if (choice < 18) begin
      descriptor[101:54] = random_mac();
    end else if (choice < 26) begin
      descriptor[53:42] = 12'(random_word());
    end else if (choice < 30) begin
      descriptor[41:30] = 12'(random_word());
    end else if (choice < 34) begin
      descriptor[21:16] = 6'(6 + random_below(2));
    end else if (choice < 38) begin
      byte_index = random_below(32);
      descriptor[114 + 8 * byte_index +: 8] = descriptor[114 + 8 * byte_index +: 8] ^ 8'h01;
    end
    descriptor[24:22]   = 3'(random_word());
    descriptor[29:26]   = 4'(random_word());
    descriptor[575:562] = 14'(random_word());
    return descriptor;
  endfunction

  function automatic logic [15:0] allocate_tag();
    while (flight_desc.exists(int'(next_tag)))
      next_tag++;
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function automatic bit next_stimulus(output logic [575:0] descriptor);
    int promised;
    descriptor = '0;
    promised   = 0;
    if (directed.size() > 0) begin
      descriptor = directed.pop_front();
    end else begin
      if (traffic_mode == TRAFFIC_FOUR)
        promised = 4;
      if (traffic_mode == TRAFFIC_ONE_PORT)
        promised = 3;
      if (traffic_mode == TRAFFIC_NONE)
        return 0;
      // A run that reloads its pool empties it first. Nothing is sent until
      // it refills, since a draw from the empty pool is all unknown.
      if (traffic_mode == TRAFFIC_POOL && pool.size() == 0)
        return 0;
      if (traffic_gap_percent > 0 && random_chance(traffic_gap_percent))
        return 0;
      case (traffic_mode)
        TRAFFIC_FOUR:     descriptor = four_lookup_descriptor();
        TRAFFIC_ONE_PORT: descriptor = one_port_descriptor();
        default:          descriptor = pool_descriptor();
      endcase
    end
    descriptor[15:0] = allocate_tag();
    if (promised > 0)
      tag_lookups[int'(descriptor[15:0])] = promised;
    else if (tag_lookups.exists(int'(descriptor[15:0])))
      tag_lookups.delete(int'(descriptor[15:0]));
    return 1;
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  int      reset_edges          = -1;
  bit      reset_pin_low        = 0;
  bit      awaiting_ready       = 0;
  longint  reset_fall_cycle     = 0;
  longint  reset_release_cycle  = 0;
  realtime ready_time           = 0;
  int      reset_episodes       = 0;
  bit      result_stalled       = 0;
  logic [79:0] result_held      = '0;
  bit      punt_stalled         = 0;
  logic [95:0] punt_held        = '0;
  int      desc_ready_low_run   = 0;
  bit      core_started         = 0;

  function automatic void core_reset_takes_effect();
    foreach (flight_desc[tag])
      discarded[tag] = 1;
    flight_desc.delete();
    flight_first.delete();
    flight_cycle.delete();
    punt_expected.delete();
    accepted_count = 0;
    result_count   = 0;
    punt_count     = 0;
    drop_count     = 0;
    table_forget();
    shadows_clear();
    result_stalled = 0;
    punt_stalled   = 0;
  endfunction

  always @(posedge core_clk) begin
    logic [575:0] next_descriptor;
    bit           have_next;
    bit           accepted;
    core_cycle++;

    // Core reset episodes
    if (core_rst_n !== 1'b1) begin
      if (!reset_pin_low) begin
        reset_pin_low    = 1;
        reset_edges      = 0;
        reset_fall_cycle = core_cycle;
        awaiting_ready   = 1;
        reset_episodes++;
      end
    end else if (reset_pin_low) begin
      reset_pin_low       = 0;
      reset_release_cycle = core_cycle;
    end
    if (reset_edges >= 0) begin
      if (reset_edges == RESET_GRACE)
        core_reset_takes_effect();
      reset_edges++;
    end

    // Transfers
    accepted = desc_valid && desc_ready === 1'b1;
    if (reset_edges > RESET_GRACE && awaiting_ready) begin
      if ($isunknown(desc_ready))
        fail("desc_ready is unknown after a core reset");
      if (desc_ready === 1'b1 && reset_pin_low)
        fail("desc_ready is high during the core reset");
      if (result_valid !== 1'b0)
        fail("result_valid is not low after a core reset");
      if (punt_valid !== 1'b0)
        fail("punt_valid is not low after a core reset");
      if (desc_ready === 1'b1 && !reset_pin_low) begin
        if (core_cycle - reset_fall_cycle < RESET_TO_READY)
          fail($sformatf("desc_ready rose %0d cycles after the core reset began (at least %0d)",
                         core_cycle - reset_fall_cycle, RESET_TO_READY));
        if (core_cycle - reset_release_cycle < SWEEP_CYCLES)
          fail($sformatf("desc_ready rose %0d cycles after the core reset ended (at least %0d)",
                         core_cycle - reset_release_cycle, SWEEP_CYCLES));
        awaiting_ready = 0;
        core_started   = 1;
        reset_edges    = -1;
        ready_time     = $realtime;
      end else begin
        accepted = 0;
      end
    end
    if (reset_edges < 0 || reset_edges <= RESET_GRACE) begin
      if (!awaiting_ready && $isunknown({desc_ready, result_valid, punt_valid}))
        fail("a valid or ready output is unknown");
    end
    if (accepted)
      accept_descriptor(desc_data);
    if (core_started && (!awaiting_ready || reset_edges <= RESET_GRACE)) begin
      if (result_stalled && (result_valid !== 1'b1 || result_data !== result_held))
        fail("result_valid or result_data changed before the transfer");
      if (punt_stalled && (punt_valid !== 1'b1 || punt_data !== punt_held))
        fail("punt_valid or punt_data changed before the transfer");
      if (result_valid === 1'b1 && result_ready)
        check_result(result_data);
      if (punt_valid === 1'b1 && punt_ready)
        check_punt(punt_data);
      result_stalled = result_valid === 1'b1 && !result_ready;
      result_held    = result_data;
      punt_stalled   = punt_valid === 1'b1 && !punt_ready;
      punt_held      = punt_data;
    end
    if (desc_ready === 1'b1)
      desc_ready_low_run = 0;
    else
      desc_ready_low_run++;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Next transfer
    if (!desc_valid || accepted) begin
      have_next = next_stimulus(next_descriptor);
      desc_valid <= have_next;
      if (have_next)
        desc_data <= next_descriptor;
    end
    result_ready <= random_chance(result_ready_percent);
    punt_ready   <= random_chance(punt_ready_percent);
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  longint      ring_cycle            = 0;
  bit          ring_inject_pending   = 0;
  logic [63:0] ring_inject_flit      = '0;
  int          ring_foreign_percent  = 0;
  bit          ring_previous_valid   = 0;
  logic [63:0] ring_previous_flit    = '0;
  bit          ring_previous_relaxed = 1;
  int          ring_low_edges        = 0;
  int          ring_guard            = 6;
  bit          ring_started          = 0;
  bit          ring_outstanding [64];
  bit          ring_lost [64];
  logic [63:0] ring_request [64];
  realtime     ring_request_time [64];
  bit          ring_answered [64];
  logic [63:0] ring_answer [64];
  bit          ring_answer_immediate [64];
  logic [5:0]  ring_serial_next      = '0;
  longint      ring_access_count     = 0;
  longint      ring_access_cycles    = 0;

  function automatic logic [63:0] make_flit(input logic [1:0] kind, input logic [5:0] node,
                                            input logic [1:0] status, input logic [15:0] address,
                                            input logic [31:0] data, input logic [5:0] serial);
    return {serial, data, address, status, node, kind};
  endfunction

  function automatic bit flit_for_node(input logic [63:0] flit);
    return (flit[1:0] == FLIT_READ || flit[1:0] == FLIT_WRITE) && flit[7:2] == NODE_ID;
  endfunction

  // Flits of other nodes, and idle flits of this node, which must pass
  function automatic logic [63:0] foreign_flit();
    logic [63:0] flit;
    flit = {random_word(), random_word()};
    if (flit[7:2] == NODE_ID)
      flit[1:0] = FLIT_IDLE;
    return flit;
  endfunction

  function automatic void ring_note_request(input logic [63:0] flit);
    int serial;
    if (!flit_for_node(flit))
      return;
    serial = int'(flit[63:58]);
    ring_outstanding[serial]   = 1;
    ring_answered[serial]      = 0;
    ring_request[serial]       = flit;
    ring_request_time[serial]  = $realtime;
    if (flit[1:0] == FLIT_WRITE && flit[25:10] == ADDRESS_TABLE_WRITE)
      table_launch();
  endfunction

  // Effect of an answered request on the shadows
  function automatic void ring_effect(input int serial, input logic [1:0] status);
    logic [63:0] request;
    logic [15:0] address;
    logic [31:0] data;
    int          port;
    request = ring_request[serial];
    address = request[25:10];
    data    = request[57:26];
    if (request[1:0] != FLIT_WRITE)
      return;
    if (address == ADDRESS_TABLE_WRITE) begin
      table_launch_answered(status);
      return;
    end
    if (status != STATUS_OK)
      return;
    if (address >= ADDRESS_ENTRY_DATA && address < ADDRESS_ENTRY_LOCATION)
      staged_data[address - ADDRESS_ENTRY_DATA] = data;
    if (address == ADDRESS_ENTRY_LOCATION)
      staged_location = data & LOCATION_MASK;
    if (address >= ADDRESS_BUCKET_RATE && address < ADDRESS_BUCKET_LEVEL) begin
      port = int'(address - ADDRESS_BUCKET_RATE) / 2;
      if (address[0])
        bucket_burst[port] = data[23:0];
    end
  endfunction

  function automatic void ring_check_output();
    logic [63:0] flit;
    int          serial;
    bit          immediate;
    if (!ring_rst_n)
      ring_low_edges++;
    else
      ring_low_edges = 0;
    if (ring_low_edges >= RING_RESET_LATENCY) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is not low at the %0d-th ring edge of the ring reset (%h)", ring_low_edges,
                       ring_out_data));
      return;
    end
    if (!ring_started)
      return;
    if ($isunknown(ring_out_valid)) begin
      if (!ring_previous_relaxed)
        fail("ring_out_valid is unknown");
      return;
    end

    // Flits that pass the node
    flit = ring_out_data;
    if (ring_previous_valid && !flit_for_node(ring_previous_flit)) begin
      if (ring_out_valid && flit === ring_previous_flit)
        return;
      if (!ring_out_valid && ring_previous_relaxed)
        return;
      fail($sformatf("ring flit %h was not passed on (out valid %b, data %h)",
                     ring_previous_flit, ring_out_valid, flit));
      return;
    end
    if (!ring_out_valid)
      return;

    // Answers
    serial = int'(flit[63:58]);
    if (flit[1:0] != FLIT_RESPONSE || flit[7:2] != NODE_ID) begin
      fail($sformatf("unexpected flit on ring_out: %h", flit));
      return;
    end
    if (!ring_outstanding[serial]) begin
      fail($sformatf("ring answer with sequence %0d, which is not outstanding: %h", serial, flit));
      return;
    end
    immediate = ring_previous_valid && flit_for_node(ring_previous_flit) &&
                ring_previous_flit[63:58] == flit[63:58];
    if (immediate && flit[9:8] == STATUS_OK)
      fail($sformatf("request %h answered with status ok in its own slot", ring_previous_flit));
    if (!immediate && flit[9:8] == STATUS_BUSY)
      fail($sformatf("busy answer %h outside the request's own slot", flit));

    // An older request still unanswered is pending, so busy wins over error
    if (immediate && flit[9:8] == STATUS_ERROR)
      for (int other = 0; other < 64; other++)
        if (other != serial && ring_outstanding[other] &&
            ring_request_time[other] < ring_request_time[serial])
          fail($sformatf("request %h answered error while request %0d was pending (busy comes first)",
                         ring_previous_flit, other));
    ring_outstanding[serial]      = 0;
    ring_answered[serial]         = 1;
    ring_answer[serial]           = flit;
    ring_answer_immediate[serial] = immediate;
    ring_effect(serial, flit[9:8]);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_check_output();
    if (!ring_rst_n)
      ring_guard = 6;
    else if (ring_guard > 0)
      ring_guard--;
    else
      ring_started = 1;
    ring_previous_valid   = ring_in_valid;
    ring_previous_flit    = ring_in_data;
    ring_previous_relaxed = !ring_rst_n || ring_guard > 0;

    // Next slot
    if (ring_inject_pending) begin
      ring_in_valid      <= 1'b1;
      ring_in_data       <= ring_inject_flit;
      ring_inject_pending = 0;
      ring_note_request(ring_inject_flit);
    end else if (ring_foreign_percent > 0 && random_chance(ring_foreign_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= foreign_flit();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= {random_word(), random_word()};
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  function automatic logic [5:0] ring_take_serial();
    for (int i = 0; i < 64; i++) begin
      ring_serial_next++;
      if (!ring_outstanding[ring_serial_next] && !ring_lost[ring_serial_next])
        return ring_serial_next;
    end
    fail("testbench ran out of ring sequence numbers");
    return ring_serial_next;
  endfunction

  task automatic ring_inject(input logic [63:0] flit);
    while (ring_inject_pending)
      @(negedge ring_clk);
    ring_inject_flit    = flit;
    ring_inject_pending = 1;
    while (ring_inject_pending)
      @(negedge ring_clk);
  endtask

  task automatic ring_wait_answer(input logic [5:0] serial, output bit answered);
    int waited;
    waited = 0;
    while (!ring_answered[serial] && waited < 2000) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = ring_answered[serial];
  endtask

  // Checks an answer against its request and the statuses allowed
  task automatic ring_check_answer(input logic [5:0] serial, input logic [3:0] allowed,
                                   output logic [1:0] status, output logic [31:0] data);
    logic [63:0] request;
    logic [63:0] answer;
    request = ring_request[serial];
    answer  = ring_answer[serial];
    status  = answer[9:8];
    data    = answer[57:26];
    if (answer[25:10] != request[25:10])
      fail($sformatf("ring answer address %h for request address %h", answer[25:10], request[25:10]));
    if (!allowed[status])
      fail($sformatf("ring %s of %h answered with status %0d (allowed mask %b)",
                     request[1:0] == FLIT_WRITE ? "write" : "read", request[25:10], status, allowed));
    if (request[1:0] == FLIT_WRITE && data != request[57:26])
      fail($sformatf("ring write of %h answered with data %h, written %h", request[25:10], data, request[57:26]));
    if (request[1:0] == FLIT_READ && status != STATUS_OK && data != '0)
      fail($sformatf("ring read of %h answered with status %0d and data %h", request[25:10], status, data));
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] allowed, output logic [1:0] status, output logic [31:0] read_data);
    logic [5:0] serial;
    bit         answered;
    longint     start;
    serial = ring_take_serial();
    start  = core_cycle;
    ring_inject(make_flit(kind, NODE_ID, 2'b00, address, kind == FLIT_WRITE ? data : random_word(), serial));
    ring_wait_answer(serial, answered);
    if (!answered) begin
      fail($sformatf("no ring answer to the access of %h", address));
      status    = 2'd3;
      read_data = '0;
      return;
    end
    ring_check_answer(serial, allowed, status, read_data);
    ring_access_count++;
    ring_access_cycles += core_cycle - start;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] answer;
    ring_access(FLIT_WRITE, address, data, ALLOW_OK, status, answer);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(FLIT_READ, address, '0, ALLOW_OK, status, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // Counters, which must lie between their values when the read was sent
  // and when it was answered
  task automatic counter_expect(input logic [15:0] address, input string name, ref int count);
    logic [31:0] data;
    int          start_value;
    start_value = count;
    reg_read(address, data);
    if (int'(data) < start_value || int'(data) > count)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, start_value, count));
  endtask

  task automatic counters_expect();
    counter_expect(ADDRESS_DESC_COUNT, "DESC_COUNT", accepted_count);
    counter_expect(ADDRESS_RESULT_COUNT, "RESULT_COUNT", result_count);
    counter_expect(ADDRESS_PUNT_COUNT, "PUNT_COUNT", punt_count);
    counter_expect(ADDRESS_DROP_COUNT, "DROP_COUNT", drop_count);
  endtask

  // ==========================================================================
  // Table and bucket loading
  // ==========================================================================

  int table_writes = 0;

  task automatic table_write(input logic [127:0] entry, input logic [2:0] bank, input logic broadcast,
                             input logic [10:0] location);
    logic [31:0] location_value;
    for (int i = 0; i < 4; i++)
      if (!staged_known || staged_data[i] != entry[32 * i +: 32])
        reg_write(ADDRESS_ENTRY_DATA + 16'(i), entry[32 * i +: 32]);
    location_value = model_entry_location(bank, broadcast, location);
    if (!staged_known || staged_location != location_value)
      reg_write(ADDRESS_ENTRY_LOCATION, location_value);
    staged_known = 1;
    reg_write(ADDRESS_TABLE_WRITE, random_word());
    table_writes++;
  endtask

  task automatic table_insert(input logic [127:0] entry, output bit inserted);
    logic [2:0]   banks [$];
    logic         broadcast [$];
    logic [10:0]  locations [$];
    logic [127:0] entries [$];
    inserted = planner.insert(entry, banks, broadcast, locations, entries);
    if (!inserted)
      return;
    foreach (banks[i])
      table_write(entries[i], banks[i], broadcast[i], locations[i]);
  endtask

  task automatic table_insert_checked(input logic [127:0] entry);
    bit inserted;
    table_insert(entry, inserted);
    if (!inserted)
      fail($sformatf("testbench could not place entry %h", entry));
  endtask

  // Direct write that keeps the planner in step
  task automatic table_put(input logic [127:0] entry, input logic [2:0] bank, input logic broadcast,
                           input logic [10:0] location);
    planner.write(entry, bank, broadcast, location);
    table_write(entry, bank, broadcast, location);
  endtask

  function automatic logic [127:0] interface_entry(input logic [5:0] port, input logic [11:0] outer,
                                                   input logic [19:0] index, input logic [14:0] profile);
    logic [575:0] descriptor;
    descriptor = descriptor_fields(port, 8'd0, outer, 12'd0, 48'd0, 6'd0, '0, 6'd0, '0);
    return model_entry(3'd0, model_key(0, descriptor, 64'd0), index, profile);
  endfunction

  function automatic logic [127:0] subscriber_entry(input int template_tag, input logic [575:0] descriptor,
                                                    input logic [19:0] subscriber, input logic [14:0] profile);
    logic [63:0] digest;
    digest = template_tag == 1 ? model_digest(descriptor) : 64'd0;
    return model_entry(3'(template_tag), model_key(template_tag, descriptor, digest), subscriber, profile);
  endfunction

  function automatic logic [127:0] vlans_entry(input logic [5:0] port, input logic [11:0] outer,
                                               input logic [11:0] inner, input logic [19:0] subscriber,
                                               input logic [14:0] profile);
    logic [575:0] descriptor;
    descriptor = descriptor_fields(port, 8'd0, outer, inner, 48'd0, 6'd0, '0, 6'd0, '0);
    return subscriber_entry(3, descriptor, subscriber, profile);
  endfunction

  // The bucket may punt or drop until a refill has seen both registers
  task automatic bucket_configure(input int port, input logic [15:0] rate, input logic [23:0] burst,
                                  input int mode);
    bucket_mode[port] = BUCKET_LOOSE;
    reg_write(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'(rate));
    reg_write(ADDRESS_BUCKET_BURST + 16'(2 * port), 32'(burst));
    core_cycles(130);
    bucket_mode[port]          = mode;
    bucket_last_decision[port] = core_cycle;
  endtask

  task automatic bucket_level_read(input int port, output int level);
    logic [31:0] data;
    reg_read(ADDRESS_BUCKET_LEVEL + 16'(port), data);
    if (data[31:24] != 0)
      fail($sformatf("BUCKET_LEVEL[%0d] reads %h: bits above 23 set", port, data));
    if (data[23:0] > bucket_burst[port])
      fail($sformatf("BUCKET_LEVEL[%0d] reads %0d, above its burst %0d", port, data, bucket_burst[port]));
    level = int'(data[23:0]);
  endtask

  // Interface entries of ports 0 to count-1 and VLANs entries for four
  // inner VLANs of each, for four-lookup traffic
  task automatic load_four_lookup_table(input int count, input bit one_port);
    for (int port = 0; port < count; port++)
      table_insert_checked(interface_entry(6'(port), 12'h100 + 12'(port), 20'h00100 + 20'(port), 15'h0007));
    if (one_port)
      for (int outer = 0; outer < 4; outer++)
        table_insert_checked(interface_entry(6'd40, 12'h300 + 12'(outer), 20'h00200 + 20'(outer), 15'h0007));
    for (int port = 0; port < count; port++)
      for (int inner = 0; inner < 4; inner++)
        table_insert_checked(vlans_entry(6'(port), 12'h100 + 12'(port), 12'h200 + 12'(4 * port + inner),
                                         20'h10000 + 20'(16 * port + inner), 15'(random_word())));
    if (one_port)
      for (int outer = 0; outer < 4; outer++)
        for (int inner = 0; inner < 4; inner++)
          table_insert_checked(vlans_entry(6'd40, 12'h300 + 12'(outer), 12'h400 + 12'(4 * outer + inner),
                                           20'h20000 + 20'(16 * outer + inner), 15'(random_word())));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (awaiting_ready && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    if (awaiting_ready)
      fail("desc_ready did not rise after the core reset");
  endtask

  // Waits for the table to be ready as seen from the ring
  task automatic wait_ring_ready();
    logic [1:0]  status;
    logic [31:0] data;
    int          tries;
    wait_core_ready();
    tries = 0;
    do begin
      ring_access(FLIT_READ, ADDRESS_STATUS, '0, ALLOW_OK | ALLOW_ERROR, status, data);
      tries++;
    end while (status != STATUS_OK && tries < 50);
    if (status != STATUS_OK)
      fail("the ring node did not see the table ready");
    else if (data != 32'd1)
      fail($sformatf("STATUS reads %h after the table is ready", data));
  endtask

  task automatic drain(input int limit);
    int waited;
    traffic_mode = TRAFFIC_NONE;
    waited = 0;
    @(negedge core_clk);
    while ((desc_valid || directed.size() > 0 || flight_desc.num() > 0 || punt_expected.size() > 0) &&
           waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (flight_desc.num() > 0) begin
      foreach (flight_desc[tag]) begin
        fail($sformatf("no result for tag %h, accepted at cycle %0d", tag, flight_cycle[tag]));
        break;
      end
      fail($sformatf("%0d descriptors without a result after draining", flight_desc.num()));
    end
    if (punt_expected.size() > 0)
      fail($sformatf("%0d punt records not sent after draining", punt_expected.size()));
    if (desc_valid || directed.size() > 0)
      fail("descriptors not accepted after draining");
  endtask

  task automatic measure(input int cycles, output longint count);
    longint start;
    @(negedge core_clk);
    start = accepted_total;
    core_cycles(cycles);
    count = accepted_total - start;
  endtask

  // Core reset pin low for a number of core cycles, starting mid-cycle
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_rst_n = 1'b1;
    for (int serial = 0; serial < 64; serial++)
      if (ring_outstanding[serial]) begin
        ring_outstanding[serial] = 0;
        ring_lost[serial]        = 1;
      end
  endtask

  task automatic forget_lost_serials();
    for (int serial = 0; serial < 64; serial++)
      ring_lost[serial] = 0;
  endtask

  // A request in every ring slot until one is answered ok. Before the node
  // takes requests they are dropped or answered with error in their own
  // slot, and while one is pending the others are answered busy. Each
  // request writes its own value, so the register shows which took effect.
  task automatic ring_flood(input logic [15:0] address, input logic [31:0] base, input bit core_was_reset,
                            output int taken, output int last_taken, output realtime taken_time);
    logic [5:0]  serials [$];
    logic [5:0]  serial;
    logic [1:0]  status;
    logic [31:0] data;
    bit          stop;
    int          waited;
    int          first_answered;
    string       history;
    bit          done;
    taken      = -1;
    last_taken = -1;
    taken_time = 0;
    done       = 0;
    while (!done && serials.size() < 400) begin

      // Requests until one is pending, seen by a busy answer
      stop = 0;
      while (!stop && serials.size() < 400) begin
        serial = ring_take_serial();
        serials.push_back(serial);
        ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, address, base + 32'(serials.size() - 1), serial));
        foreach (serials[i])
          if (ring_answered[serials[i]] && ring_answer[serials[i]][9:8] != STATUS_ERROR)
            stop = 1;
      end

      // Free slots for the answers
      waited = 0;
      do begin
        ring_cycles(1);
        waited++;
        stop = 1;
        foreach (serials[i])
          if (ring_outstanding[serials[i]])
            stop = 0;
      end while (!stop && waited < 100);
      foreach (serials[i])
        if (ring_answered[serials[i]] && !ring_answer_immediate[serials[i]] &&
            ring_answer[serials[i]][9:8] == STATUS_OK)
          done = 1;
    end

    // Which requests were taken
    first_answered = -1;
    foreach (serials[i]) begin
      if (!ring_answered[serials[i]]) begin
        ring_outstanding[serials[i]] = 0;
        ring_lost[serials[i]]        = 1;
        if (first_answered >= 0)
          fail($sformatf("ring request %0d of a flood got no answer", i));
        continue;
      end
      if (first_answered < 0)
        first_answered = i;
      if (ring_answer_immediate[serials[i]])
        continue;
      ring_check_answer(serials[i], core_was_reset ? ALLOW_OK | ALLOW_ERROR : ALLOW_OK, status, data);
      if (status != STATUS_OK)
        continue;
      if (taken < 0) begin
        taken      = i;
        taken_time = ring_request_time[serials[i]];
      end
      last_taken = i;
    end
    history = "";
    foreach (serials[i])
      history = {history, !ring_answered[serials[i]] ? "-" :
                          ring_answer_immediate[serials[i]] ? $sformatf("i%0d", ring_answer[serials[i]][9:8]) :
                          $sformatf("L%0d", ring_answer[serials[i]][9:8]), " "};
    $display("ring flood of %h: %s", address, history);
    if (taken < 0)
      fail("no ring request was taken after the reset");
  endtask

  // ==========================================================================
  // Shared test steps
  // ==========================================================================

  function automatic logic [575:0] unknown_descriptor(input int port);
    return descriptor_fields(6'(port), random_flags(random_chance(50)), 12'(random_word()), 12'(random_word()),
                             random_mac(), 6'd4, random_bytes(4), 6'd0, '0);
  endfunction

  // Places a descriptor alone and waits for its result
  task automatic send_alone(input logic [575:0] descriptor, output longint latency);
    int waited;
    directed.push_back(descriptor);
    waited = 0;
    @(negedge core_clk);
    while ((directed.size() > 0 || desc_valid || flight_desc.num() > 0) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (flight_desc.num() > 0)
      fail("no result for a descriptor sent alone");
    latency = last_latency;
    core_cycles(30);
  endtask

  // Descriptors held in the block with the result port stopped
  task automatic capacity(input int mode, output int count);
    int waited;
    drain(20000);
    result_ready_percent = 0;
    traffic_mode         = mode;
    waited = 0;
    @(negedge core_clk);
    while (desc_ready_low_run < 300 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    count                = flight_desc.num();
    traffic_mode         = TRAFFIC_NONE;
    result_ready_percent = 100;
    drain(20000);
  endtask

  function automatic int figure_per_kcycle(input longint count, input int cycles);
    return int'((count * 1000 + cycles / 2) / cycles);
  endfunction

  // Place of a key in the planner, or -1
  function automatic int planner_location(input int bank, input logic [2:0] template_tag, input logic [87:0] key);
    logic [10:0]  location;
    logic [127:0] word;
    for (int way = 0; way < 4; way++) begin
      location = model_location(way, model_index(way, template_tag, key));
      word     = planner.read(bank, int'(location));
      if (word[127:36] == {1'b1, template_tag, key})
        return int'(location);
    end
    return -1;
  endfunction

  // ==========================================================================
  // workload: sustained four-lookup traffic, then option-82-free traffic
  // ==========================================================================

  task automatic test_workload();
    longint count;
    load_four_lookup_table(16, 1);
    four_ports         = 16;
    check_lookup_count = 1;

    // Window A
    traffic_mode = TRAFFIC_FOUR;
    core_cycles(1000);
    $display("FIGURE window_a_start_ns %0d", longint'($realtime));
    measure(10000, count);
    $display("FIGURE window_a_end_ns %0d", longint'($realtime));
    $display("FIGURE descriptors_per_kcycle %0d", figure_per_kcycle(count, 10000));

    // Window B
    traffic_mode = TRAFFIC_ONE_PORT;
    core_cycles(1000);
    $display("FIGURE window_b_start_ns %0d", longint'($realtime));
    measure(10000, count);
    $display("FIGURE window_b_end_ns %0d", longint'($realtime));
    $display("FIGURE descriptors_per_kcycle_without_option82 %0d", figure_per_kcycle(count, 10000));
    drain(20000);
    if (lookup_histogram[4] < 10000 || lookup_histogram[3] < 10000)
      fail($sformatf("workload ran %0d four-lookup and %0d three-lookup chains", lookup_histogram[4],
                     lookup_histogram[3]));
  endtask

  // ==========================================================================
  // engines: four-lookup traffic at full rate, at any ENGINES_PER_SLICE
  // ==========================================================================

  task automatic test_engines();
    longint count;
    int     rate;
    load_four_lookup_table(16, 0);
    four_ports         = 16;
    check_lookup_count = 1;

    // Steady window
    traffic_mode = TRAFFIC_FOUR;
    core_cycles(1000);
    measure(10000, count);
    rate = figure_per_kcycle(count, 10000);
    $display("FIGURE descriptors_per_kcycle_engines_%0d %0d", ENGINES_PER_SLICE, rate);
    drain(20000);

    // One forward after four lookups for each descriptor
    $display("engines: %0d a slice, %0d descriptors, %0d forward, %0d unknown, %0d four-lookup chains",
             ENGINES_PER_SLICE, accepted_total, forward_total, unknown_total, lookup_histogram[4]);
    if (forward_total != accepted_total || unknown_total != 0 || lookup_histogram[4] != accepted_total)
      fail($sformatf("%0d descriptors gave %0d forwards, %0d unknown and %0d four-lookup chains", accepted_total,
                     forward_total, unknown_total, lookup_histogram[4]));
    if (rate < ENGINES_RATE_MINIMUM)
      fail($sformatf("%0d descriptors per 1000 cycles with ENGINES_PER_SLICE %0d, at least %0d expected", rate,
                     ENGINES_PER_SLICE, ENGINES_RATE_MINIMUM));
  endtask

  // ==========================================================================
  // random: mixed hits and misses under back-pressure
  // ==========================================================================

  task automatic load_random_table(input int identities);
    logic [575:0] descriptor;
    logic [5:0]   port;
    logic [11:0]  outer;
    logic [14:0]  profile;
    int           circuit_length;
    int           remote_length;
    string        names [3];

    // Interfaces of ports 0 to 5, two outer VLANs each
    for (int p = 0; p < 6; p++)
      for (int o = 0; o < 2; o++) begin
        profile = 15'(random_word());
        if (p == 0 && o == 0)
          profile[3:0] = 4'hF;
        if (p == 1 && o == 0)
          profile[3:0] = 4'h7;
        if (p == 1 && o == 1)
          profile[3:0] = 4'h8;
        table_insert_checked(interface_entry(6'(p), 12'h010 + 12'(16 * o + p), 20'(random_word()), profile));
      end

    // Subscribers behind them
    for (int i = 0; i < identities; i++) begin
      port           = 6'(random_below(6));
      outer          = 12'h010 + 12'(16 * random_below(2)) + 12'(port);
      circuit_length = 4 + random_below(29);
      remote_length  = random_below(25);
      descriptor     = descriptor_fields(port, random_flags(random_chance(70)), outer, 12'(random_word()),
                                         random_mac(), 6'(circuit_length), random_bytes(circuit_length),
                                         6'(remote_length), random_bytes(remote_length)[191:0]);
      if (random_chance(50))
        table_insert_checked(subscriber_entry(1, descriptor, 20'(random_word()), 15'(random_word())));
      if (random_chance(50))
        table_insert_checked(subscriber_entry(2, descriptor, 20'(random_word()), 15'(random_word())));
      if (random_chance(40))
        table_insert_checked(subscriber_entry(3, descriptor, 20'(random_word()), 15'(random_word())));
      pool.push_back(descriptor);
    end

    // Circuit IDs that differ in two digits: the first two have entries
    names[0] = "0/3/17:1045";
    names[1] = "0/3/27:1055";
    names[2] = "0/4/17:1046";
    for (int i = 0; i < 3; i++) begin
      descriptor = descriptor_fields(6'd0, random_flags(1), 12'h010, 12'h0AA, random_mac(), 6'(names[i].len()),
                                     text_bytes(names[i]), 6'd8, text_bytes("BNG-0007")[191:0]);
      if (i < 2)
        table_insert_checked(subscriber_entry(1, descriptor, 20'h7_0000 + 20'(i), 15'(random_word())));
      pool.push_back(descriptor);
      pool.push_back(descriptor);
    end
  endtask

  // Digest hits at full rate with every digest key in one bank, so that
  // digest lookups queue and a slot reads its digest long after the fold.
  // Identifier lengths sit at and beside the fold's 8-byte word boundaries.
  task automatic digest_under_load();
    int           circuit_lengths [9];
    int           remote_lengths [6];
    int           circuit_length;
    int           remote_length;
    logic [575:0] descriptor;
    longint       forwards_before;
    circuit_lengths = '{1, 7, 8, 9, 16, 17, 24, 31, 32};
    remote_lengths  = '{0, 1, 8, 15, 16, 24};
    table_insert_checked(interface_entry(6'd8, 12'h0D8, 20'h000D8, 15'h0001));
    drain(20000);
    pool.delete();
    while (pool.size() < 24) begin
      circuit_length = circuit_lengths[random_below(9)];
      remote_length  = remote_lengths[random_below(6)];
      descriptor     = descriptor_fields(6'd8, random_flags(1), 12'h0D8, 12'(random_word()), random_mac(),
                                         6'(circuit_length), random_bytes(circuit_length), 6'(remote_length),
                                         random_bytes(remote_length)[191:0]);
      if (model_bank(3'd1, model_key(1, descriptor, model_digest(descriptor))) != 3'd3)
        continue;
      table_insert_checked(subscriber_entry(1, descriptor, 20'(random_word()), 15'(random_word())));
      pool.push_back(descriptor);
    end
    pool_mutate          = 0;
    traffic_gap_percent  = 0;
    result_ready_percent = 100;
    punt_ready_percent   = 100;
    forwards_before      = forward_total;
    traffic_mode         = TRAFFIC_POOL;
    core_cycles(3000);
    drain(20000);
    $display("random: %0d digest hits under load", forward_total - forwards_before);
    if (forward_total - forwards_before < 1000)
      fail($sformatf("%0d digest hits in 3000 cycles of traffic on one digest bank", forward_total - forwards_before));
  endtask

  task automatic test_random();
    load_random_table(96);
    for (int port = 0; port < 3; port++)
      bucket_configure(port, 16'hFFFF, 24'hFF_FFFF, BUCKET_RICH);
    bucket_configure(6, 16'hFFFF, 24'hFF_FFFF, BUCKET_RICH);
    core_cycles(200);

    // Back-pressure on both ports
    ring_foreign_percent = 20;
    punt_room_threshold  = 0;
    result_ready_percent = 70;
    punt_ready_percent   = 50;
    traffic_gap_percent  = 10;
    traffic_mode         = TRAFFIC_POOL;
    core_cycles(6000);

    // Punts drain at once, so a rich bucket must punt
    punt_room_threshold  = 8;
    result_ready_percent = 60;
    punt_ready_percent   = 100;
    traffic_gap_percent  = 0;
    core_cycles(4000);

    // Punt port mostly stopped
    punt_room_threshold  = 0;
    result_ready_percent = 100;
    punt_ready_percent   = 20;
    core_cycles(3000);
    punt_ready_percent   = 100;
    drain(20000);
    digest_under_load();
  endtask

  // ==========================================================================
  // race: table writes racing lookups of the same bucket
  // ==========================================================================

  task automatic test_race();
    logic [575:0] keys [$];
    logic [575:0] descriptor;
    logic [127:0] entry;
    logic [127:0] hot_entry;
    logic [87:0]  key;
    logic [2:0]   hot_bank;
    int           location;
    int           target;
    logic [10:0]  free_location;
    longint       count_before;
    longint       during;
    longint       count_after;
    longint       start_count;
    longint       start_cycle;
    logic [14:0]  profile;
    int           capacity_before;
    int           capacity_after;

    for (int port = 0; port < 4; port++)
      table_insert_checked(interface_entry(6'(port), 12'h100 + 12'(port), 20'h00100 + 20'(port), 15'h0004));

    // Eight VLANs keys in one bank, the first of them hot
    while (keys.size() < 8) begin
      descriptor = descriptor_fields(6'(random_below(4)), random_flags(random_chance(50)), 12'h0, 12'(random_word()),
                                     random_mac(), 6'd0, '0, 6'd0, '0);
      descriptor[41:30] = 12'h100 + 12'(descriptor[21:16]);
      key = model_key(3, descriptor, 64'd0);
      if (keys.size() == 0)
        hot_bank = model_bank(3'd3, key);
      if (model_bank(3'd3, key) != hot_bank)
        continue;
      keys.push_back(descriptor);
      table_insert_checked(subscriber_entry(3, descriptor, 20'h30000 + 20'(keys.size()), 15'(random_word())));
    end
    foreach (keys[i])
      pool.push_back(keys[i]);
    for (int i = 0; i < 7; i++)
      pool.push_back(keys[0]);
    pool_mutate = 0;
    $display("race: hot bank %0d", hot_bank);

    // Steady traffic on the bank
    capacity(TRAFFIC_POOL, capacity_before);
    traffic_mode = TRAFFIC_POOL;
    core_cycles(1000);
    measure(3000, count_before);

    // Writes during the traffic
    start_count = accepted_total;
    start_cycle = core_cycle;
    for (int i = 0; i < 40; i++) begin
      key = model_key(3, keys[0], 64'd0);
      case (i % 5)
        0: begin
          location = planner_location(int'(hot_bank), 3'd3, key);
          hot_entry = model_entry(3'd3, key, 20'h40000 + 20'(i), 15'(i * 97));
          table_put(hot_entry, hot_bank, 1'b0, 11'(location));
        end
        1: begin
          location      = planner_location(int'(hot_bank), 3'd3, key);
          hot_entry     = planner.read(int'(hot_bank), location);
          free_location = '1;
          for (int way = 0; way < 4; way++) begin
            entry = planner.read(int'(hot_bank), int'(model_location(way, model_index(way, 3'd3, key))));
            if (!entry[127] && free_location == '1)
              free_location = model_location(way, model_index(way, 3'd3, key));
          end
          if (free_location != '1) begin
            table_put(hot_entry, hot_bank, 1'b0, free_location);
            table_put('0, hot_bank, 1'b0, 11'(location));
          end
        end
        2: begin
          target   = 1 + random_below(7);
          key      = model_key(3, keys[target], 64'd0);
          location = planner_location(int'(hot_bank), 3'd3, key);
          entry    = planner.read(int'(hot_bank), location);
          table_put('0, hot_bank, 1'b0, 11'(location));
          table_put(entry, hot_bank, 1'b0, 11'(location));
        end
        3: begin
          profile = (i % 10 == 3) ? 15'h0006 : 15'h0004;
          entry   = interface_entry(6'd0, 12'h100, 20'h00500 + 20'(i), profile);
          location = planner_location(0, 3'd0, entry[123:36]);
          table_put(entry, 3'd0, 1'b1, 11'(location));
        end
        default: begin
          entry = model_entry(3'd2, {random_word(), random_word(), random_word()}[87:0], 20'(i), 15'(i));
          table_put(entry, hot_bank, 1'b0, 11'(random_below(2048)));
        end
      endcase
    end
    during = accepted_total - start_count;
    $display("race: %0d table writes in %0d cycles", table_writes, core_cycle - start_cycle);
    measure(3000, count_after);
    $display("race: descriptors per 1000 cycles %0d before, %0d during, %0d after the writes",
             figure_per_kcycle(count_before, 3000), figure_per_kcycle(during, int'(core_cycle - start_cycle)),
             figure_per_kcycle(count_after, 3000));
    if (count_after * 100 < count_before * 95)
      fail($sformatf("throughput did not recover after the writes: %0d before, %0d after", count_before, count_after));
    capacity(TRAFFIC_POOL, capacity_after);
    $display("race: capacity %0d before and %0d after the writes", capacity_before, capacity_after);
    if (capacity_after != capacity_before)
      fail($sformatf("capacity %0d after the writes, %0d before", capacity_after, capacity_before));
    drain(20000);
  endtask

  // ==========================================================================
  // reset: each reset alone in mid-traffic
  // ==========================================================================

  task automatic load_reset_table();
    logic [575:0] descriptor;
    pool.delete();
    for (int port = 0; port < 4; port++) begin
      table_insert_checked(interface_entry(6'(port), 12'h100 + 12'(port), 20'h00100 + 20'(port), 15'h0006));
      for (int i = 0; i < 3; i++) begin
        descriptor = descriptor_fields(6'(port), random_flags(0), 12'h100 + 12'(port), 12'h300 + 12'(4 * port + i),
                                       48'h0200_0000_0000 + 48'(16 * port + i), 6'd0, '0, 6'd0, '0);
        if (i < 2)
          table_insert_checked(subscriber_entry(3, descriptor, 20'h50000 + 20'(16 * port + i), 15'(random_word())));
        if (i > 0)
          table_insert_checked(subscriber_entry(2, descriptor, 20'h60000 + 20'(16 * port + i), 15'(random_word())));
        pool.push_back(descriptor);
      end
    end
    bucket_configure(0, 16'hFFFF, 24'hFF_FFFF, BUCKET_RICH);
    bucket_configure(6, 16'hFFFF, 24'hFF_FFFF, BUCKET_RICH);
  endtask

  // The first ring request after the table is ready takes effect
  task automatic first_ring_write_after_core_reset(input logic [15:0] address);
    int          taken;
    int          last_taken;
    realtime     taken_time;
    logic [31:0] base;
    base = random_word() & 32'hFFFF_0000;
    ring_flood(address, base, 1'b1, taken, last_taken, taken_time);
    if (taken >= 0) begin
      if (taken_time + ring_period_ns < ready_time - 2 * core_period_ns)
        fail($sformatf("a ring write was taken at %0t ns, before the table was ready at %0t ns",
                       taken_time, ready_time));
      if (taken_time > ready_time + 6 * ring_period_ns)
        fail($sformatf("the first ring write was taken at %0t ns, long after the table was ready at %0t ns",
                       taken_time, ready_time));
      reg_expect(address, base + 32'(last_taken));
    end
    forget_lost_serials();
  endtask

  task automatic test_reset();
    logic [5:0]  serial;
    logic [1:0]  status;
    logic [31:0] data;
    int          taken;
    int          last_taken;
    realtime     taken_time;
    logic [31:0] base;
    logic [127:0] entry;
    logic [575:0] descriptor;
    logic [2:0]   bank;
    logic [10:0]  location;
    longint       latency;

    load_reset_table();
    core_cycles(200);
    ring_foreign_percent = 20;
    punt_room_threshold  = 0;
    result_ready_percent = 80;
    punt_ready_percent   = 30;
    traffic_mode         = TRAFFIC_POOL;
    core_cycles(2000);

    // Core reset alone, with results and punts waiting
    result_ready_percent = 20;
    punt_ready_percent   = 0;
    core_cycles(200);
    fork
      core_reset(40);
      begin
        ring_cycles(3);
        ring_access(FLIT_READ, ADDRESS_ID, '0, ALLOW_ERROR, status, data);
      end
    join
    result_ready_percent = 80;
    punt_ready_percent   = 30;
    first_ring_write_after_core_reset(ADDRESS_ENTRY_DATA);
    load_reset_table();
    core_cycles(2000);

    // Core reset with the result port open
    core_reset(3);
    first_ring_write_after_core_reset(ADDRESS_ENTRY_DATA + 16'd3);
    load_reset_table();
    core_cycles(1000);

    // Ring reset alone in the middle of a register write, at several points
    // of the access
    for (int round = 0; round < 8; round++) begin
      serial = ring_take_serial();
      ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_ENTRY_DATA + 16'd1, 32'hDEAD_0000 + 32'(round),
                            serial));
      ring_cycles(round);
      ring_reset(6 + round % 4);
      staged_known = 0;
      base = 32'h00AB_0000 + 32'(round << 8);
      ring_flood(ADDRESS_ENTRY_DATA + 16'd1, base, 1'b0, taken, last_taken, taken_time);
      if (taken > 4)
        fail($sformatf("the ring node took its first request %0d slots after the ring reset", taken));
      reg_expect(ADDRESS_ENTRY_DATA + 16'd1, base + 32'(last_taken));
      forget_lost_serials();
      core_cycles(100);
    end
    core_cycles(500);

    // Ring reset in the middle of a table write, which then completes
    descriptor = pool[0];
    descriptor[53:42] = 12'h7EE;
    entry = subscriber_entry(3, descriptor, 20'h5_5555, 15'h1234);
    for (int i = 0; i < 4; i++)
      reg_write(ADDRESS_ENTRY_DATA + 16'(i), entry[32 * i +: 32]);
    reg_write(ADDRESS_ENTRY_LOCATION, model_entry_location(model_bank(3'd3, entry[123:36]), 1'b0,
                                                           model_location(0, model_index(0, 3'd3, entry[123:36]))));
    serial = ring_take_serial();
    ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_TABLE_WRITE, 32'h0, serial));
    ring_cycles(1);
    ring_reset(10);
    ring_flood(ADDRESS_ENTRY_DATA + 16'd2, 32'h00CD_0000, 1'b0, taken, last_taken, taken_time);
    staged_known = 0;
    planner.write(entry, model_bank(3'd3, entry[123:36]), 1'b0, model_location(0, model_index(0, 3'd3, entry[123:36])));
    table_write(entry, model_bank(3'd3, entry[123:36]), 1'b0, model_location(0, model_index(0, 3'd3, entry[123:36])));
    pool.push_back(descriptor);
    forget_lost_serials();
    core_cycles(2000);

    // Ring reset during a table write's stream to the banks, in mid-traffic.
    // The write must land without being sent again, so its entry is looked
    // up alone afterwards.
    for (int round = 0; round < 3; round++) begin
      descriptor = pool[round];
      descriptor[53:42] = 12'h7E0 + 12'(round);
      entry    = subscriber_entry(3, descriptor, 20'h5_5560 + 20'(round), 15'h4321);
      bank     = model_bank(3'd3, entry[123:36]);
      location = model_location(round, model_index(round, 3'd3, entry[123:36]));
      planner.write(entry, bank, 1'b0, location);
      for (int i = 0; i < 4; i++)
        reg_write(ADDRESS_ENTRY_DATA + 16'(i), entry[32 * i +: 32]);
      reg_write(ADDRESS_ENTRY_LOCATION, model_entry_location(bank, 1'b0, location));
      serial = ring_take_serial();
      ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_TABLE_WRITE, 32'h0, serial));
      ring_cycles(1);
      #(ring_period_ns * 0.25 * round);
      ring_reset(4);
      ring_flood(ADDRESS_ENTRY_DATA + 16'd2, 32'h00CE_0000 + 32'(round << 8), 1'b0, taken, last_taken, taken_time);
      staged_known = 0;
      forget_lost_serials();
      traffic_mode = TRAFFIC_NONE;
      drain(20000);
      send_alone(descriptor, latency);
      if (last_result[17:16] != MODEL_ACTION_FORWARD || last_result[46:27] != 20'h5_5560 + 20'(round))
        fail($sformatf("table write cut by a ring reset (round %0d): %s", round, result_text(last_result)));
      traffic_mode = TRAFFIC_POOL;
    end
    drain(20000);
  endtask

  // ==========================================================================
  // pulse: one-cycle core reset, then full throughput with every slot
  // ==========================================================================

  task automatic test_pulse();
    int     capacity_before;
    int     capacity_after;
    longint count_before;
    longint count_after;
    four_ports = 8;
    load_four_lookup_table(8, 0);
    capacity(TRAFFIC_FOUR, capacity_before);
    traffic_mode = TRAFFIC_FOUR;
    core_cycles(500);
    measure(3000, count_before);

    // One core_clk period low, from mid-cycle to mid-cycle
    @(negedge core_clk);
    #(core_period_ns * 0.1);
    core_rst_n = 1'b0;
    #(core_period_ns);
    core_rst_n = 1'b1;
    wait_ring_ready();
    load_four_lookup_table(8, 0);
    capacity(TRAFFIC_FOUR, capacity_after);
    traffic_mode = TRAFFIC_FOUR;
    core_cycles(500);
    measure(3000, count_after);
    $display("pulse: capacity %0d before and %0d after, descriptors per 1000 cycles %0d before and %0d after",
             capacity_before, capacity_after, figure_per_kcycle(count_before, 3000), figure_per_kcycle(count_after, 3000));
    if (capacity_before < 64)
      fail($sformatf("only %0d descriptors in flight with the result port stopped", capacity_before));
    if (capacity_after != capacity_before)
      fail($sformatf("capacity %0d after the pulse, %0d before", capacity_after, capacity_before));
    if (count_after * 100 < count_before * 97)
      fail($sformatf("throughput %0d after the pulse, %0d before", count_after, count_before));
    drain(20000);
  endtask

  // ==========================================================================
  // ring: registers, busy, and core resets against ring accesses
  // ==========================================================================

  task automatic test_ring();
    logic [1:0]   status;
    logic [31:0]  data;
    logic [31:0]  value;
    logic [5:0]   first;
    logic [5:0]   second;
    bit           answered;
    logic [15:0]  unmapped [$];
    logic [575:0] descriptor;
    longint       latency;

    ring_foreign_percent = 40;
    traffic_gap_percent  = 50;
    pool.push_back(unknown_descriptor(12));
    traffic_mode = TRAFFIC_POOL;

    // Identity and read-only registers
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_STATUS, 32'd1);
    reg_write(ADDRESS_ID, 32'h0);
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_write(ADDRESS_STATUS, 32'h0);
    reg_expect(ADDRESS_STATUS, 32'd1);
    reg_write(ADDRESS_DESC_COUNT, 32'hFFFF_0000);
    reg_write(ADDRESS_DROP_COUNT, 32'hFFFF_0000);
    counters_expect();
    reg_write(ADDRESS_BUCKET_LEVEL + 16'd9, 32'h00FF_FFFF);
    reg_expect(ADDRESS_BUCKET_LEVEL + 16'd9, 32'h0);
    ring_access(FLIT_READ, ADDRESS_TABLE_WRITE, '0, ALLOW_OK, status, data);
    if (data != 0)
      fail($sformatf("TABLE_WRITE reads %h", data));

    // Read-write registers and their widths
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDRESS_ENTRY_DATA + 16'(i), 32'hFFFF_FFFF);
      reg_expect(ADDRESS_ENTRY_DATA + 16'(i), 32'hFFFF_FFFF);
      value = random_word();
      reg_write(ADDRESS_ENTRY_DATA + 16'(i), value);
      reg_expect(ADDRESS_ENTRY_DATA + 16'(i), value);
    end
    reg_write(ADDRESS_ENTRY_LOCATION, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ENTRY_LOCATION, LOCATION_MASK);
    value = random_word();
    reg_write(ADDRESS_ENTRY_LOCATION, value);
    reg_expect(ADDRESS_ENTRY_LOCATION, value & LOCATION_MASK);
    for (int k = 0; k < 3; k++) begin
      int port;
      port = k == 0 ? 0 : (k == 1 ? 37 : 63);
      // Rate and burst are write-only and read as zero
      reg_write(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'hFFFF_FFFF);
      reg_expect(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'h0);
      reg_write(ADDRESS_BUCKET_BURST + 16'(2 * port), 32'hFFFF_FFFF);
      reg_expect(ADDRESS_BUCKET_BURST + 16'(2 * port), 32'h0);
      reg_write(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'h0);
      reg_write(ADDRESS_BUCKET_BURST + 16'(2 * port), 32'h0);
    end
    for (int bank = 0; bank < 8; bank++) begin
      reg_write(ADDRESS_GENERATION + 16'(bank), 32'hFFFF_FFFF);
      reg_expect(ADDRESS_GENERATION + 16'(bank), 32'h1);
    end
    for (int bank = 0; bank < 8; bank++) begin
      reg_write(ADDRESS_GENERATION + 16'(bank), 32'hFFFF_FFFE);
      reg_expect(ADDRESS_GENERATION + 16'(bank), 32'h0);
    end

    // Unmapped addresses
    unmapped = '{16'h0006, 16'h000F, 16'h0016, 16'h0020, 16'h00FF, 16'h01C0, 16'h01FF, 16'h0208, 16'h0400,
                 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      ring_access(FLIT_READ, unmapped[i], '0, ALLOW_ERROR, status, data);
      ring_access(FLIT_WRITE, unmapped[i], random_word(), ALLOW_ERROR, status, data);
    end

    // A second request while one is pending is answered busy
    reg_write(ADDRESS_ENTRY_DATA + 16'd3, 32'h1357_9BDF);
    first  = ring_take_serial();
    second = ring_take_serial();
    ring_inject(make_flit(FLIT_READ, NODE_ID, 2'b00, ADDRESS_ID, 32'h0, first));
    ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_ENTRY_DATA + 16'd3, 32'h2468_ACE0, second));
    ring_wait_answer(first, answered);
    ring_wait_answer(second, answered);
    ring_check_answer(second, ALLOW_BUSY, status, data);
    ring_check_answer(first, ALLOW_OK, status, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h", data));
    reg_expect(ADDRESS_ENTRY_DATA + 16'd3, 32'h1357_9BDF);

    // Busy before error: requests in every slot keep the first one pending
    // through a core reset, because its answer needs a free slot
    begin
      logic [5:0] crowd [$];
      first = ring_take_serial();
      ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_ENTRY_DATA + 16'd2, 32'h0BAD_0001, first));
      fork
        core_reset(6);
        for (int i = 0; i < 24; i++) begin
          crowd.push_back(ring_take_serial());
          ring_inject(make_flit(FLIT_READ, NODE_ID, 2'b00, ADDRESS_ID, random_word(), crowd[i]));
        end
      join
      foreach (crowd[i]) begin
        ring_wait_answer(crowd[i], answered);
        if (!answered)
          fail("no answer to a request behind a pending one");
        else
          ring_check_answer(crowd[i], ALLOW_BUSY, status, data);
      end
      ring_wait_answer(first, answered);
      if (!answered)
        fail("no answer to the pending write cut by a core reset");
      else
        ring_check_answer(first, ALLOW_OK | ALLOW_ERROR, status, data);
      ring_access(FLIT_READ, ADDRESS_ID, '0, ALLOW_ERROR, status, data);
      wait_ring_ready();
      staged_data[2] = '0;
      staged_data[3] = '0;
      reg_expect(ADDRESS_ENTRY_DATA + 16'd2, 32'h0);
    end

    // Accesses during the sweep fail, the first one after it takes effect
    core_reset(30);
    ring_access(FLIT_WRITE, ADDRESS_ENTRY_DATA, 32'hCAFE_0001, ALLOW_ERROR, status, data);
    ring_access(FLIT_READ, ADDRESS_STATUS, '0, ALLOW_ERROR, status, data);
    ring_access(FLIT_WRITE, ADDRESS_ENTRY_LOCATION, 32'h0000_0101, ALLOW_ERROR, status, data);
    ring_access(FLIT_WRITE, ADDRESS_TABLE_WRITE, 32'h0, ALLOW_ERROR, status, data);
    first_ring_write_after_core_reset(ADDRESS_ENTRY_DATA);
    traffic_mode = TRAFFIC_NONE;
    drain(5000);
    table_insert_checked(interface_entry(6'd12, 12'h0C0, 20'h000CC, 15'h0004));
    descriptor = descriptor_fields(6'd12, random_flags(0), 12'h0C0, 12'h0C1, random_mac(), 6'd0, '0, 6'd0, '0);
    table_insert_checked(subscriber_entry(3, descriptor, 20'hC_0C0C, 15'h0C0C));
    descriptor[15:0] = '0;
    send_alone(descriptor, latency);
    if (last_result[17:16] != MODEL_ACTION_FORWARD)
      fail("the entry written after the core reset was not found");
    traffic_mode = TRAFFIC_POOL;

    // Core reset in the middle of a write: the write never lands afterwards
    for (int offset = 0; offset < 12; offset++) begin
      first = ring_take_serial();
      ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_ENTRY_DATA, 32'h0000_1000 + 32'(offset),
                            first));
      core_cycles(3 * offset);
      core_reset(2 + random_below(30));
      ring_wait_answer(first, answered);
      if (!answered)
        fail("no answer to a write cut by a core reset");
      else
        ring_check_answer(first, ALLOW_OK | ALLOW_ERROR, status, data);
      wait_ring_ready();
      staged_data[0] = '0;
      reg_expect(ADDRESS_ENTRY_DATA, 32'h0);
    end

    // A 10 ns ring, the scan shift rate, is slower than the core reset's
    // stretch, so the ring side's request can still be up when the core
    // leaves reset. The core must not perform it again.
    ring_high = 5.0;
    ring_low  = 5.0;
    for (int offset = 0; offset < 12; offset++) begin
      first = ring_take_serial();
      ring_inject(make_flit(FLIT_WRITE, NODE_ID, 2'b00, ADDRESS_ENTRY_DATA + 16'd1, 32'h0000_2000 + 32'(offset),
                            first));
      core_cycles(offset);
      core_reset(2 + random_below(30));
      ring_wait_answer(first, answered);
      if (!answered)
        fail("no answer to a write cut by a core reset on the slow ring");
      else
        ring_check_answer(first, ALLOW_OK | ALLOW_ERROR, status, data);
      wait_ring_ready();
      staged_data[1] = '0;
      reg_expect(ADDRESS_ENTRY_DATA + 16'd1, 32'h0);
    end
    ring_high = $floor(ring_period_ns * 500.0) / 1000.0;
    ring_low  = ring_period_ns - ring_high;

    // Core reset in the middle of a read: zero only with status error
    for (int offset = 0; offset < 12; offset++) begin
      first = ring_take_serial();
      ring_inject(make_flit(FLIT_READ, NODE_ID, 2'b00, ADDRESS_ID, random_word(), first));
      core_cycles(3 * offset);
      core_reset(2 + random_below(30));
      ring_wait_answer(first, answered);
      if (!answered) begin
        fail("no answer to a read cut by a core reset");
      end else begin
        ring_check_answer(first, ALLOW_OK | ALLOW_ERROR, status, data);
        if (status == STATUS_OK && data != ID_VALUE)
          fail($sformatf("read of ID cut by a core reset returned %h with status ok", data));
      end
      wait_ring_ready();
    end
    drain(20000);
  endtask

  // ==========================================================================
  // bucket: empty buckets, punt queue full, refill
  // ==========================================================================

  task automatic send_unknown(input int port, input int count);
    for (int i = 0; i < count; i++)
      directed.push_back(unknown_descriptor(port));
    drain(5000);
  endtask

  // Every bucket with its own odd rate and a burst between multiples of
  // it. Each level must grow by whole refills of its own rate and stop at
  // its own burst, whatever was written to the other buckets since.
  task automatic every_bucket();
    logic [15:0] rate [64];
    longint      rate_sent [64];
    longint      rate_answered [64];
    longint      sent;
    longint      answered_cycle;
    longint      low;
    longint      high;
    int          level;
    for (int port = 0; port < 64; port++) begin
      rate[port]         = 16'(random_word()) | 16'h8001;
      bucket_burst[port] = 24'(rate[port]) * 24'(200 + random_below(55)) + 24'(random_below(int'(rate[port])));
      bucket_mode[port]  = BUCKET_LOOSE;
      reg_write(ADDRESS_BUCKET_BURST + 16'(2 * port), 32'(bucket_burst[port]));
      rate_sent[port] = core_cycle;
      reg_write(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'(rate[port]));
      rate_answered[port] = core_cycle;
    end

    // Growth, read before any bucket is full
    for (int port = 0; port < 64; port++) begin
      sent = core_cycle;
      bucket_level_read(port, level);
      answered_cycle = core_cycle;
      low  = (sent - rate_answered[port]) / 64 - 1;
      high = (answered_cycle - rate_sent[port]) / 64 + 1;
      if (level % int'(rate[port]) != 0 || level / int'(rate[port]) < low || level / int'(rate[port]) > high)
        fail($sformatf("BUCKET_LEVEL[%0d] reads %0d, expected %0d to %0d refills of %0d", port, level, low, high,
                       rate[port]));
    end

    // Every level at its burst
    core_cycles(64 * 256);
    for (int port = 0; port < 64; port++) begin
      bucket_level_read(port, level);
      if (level != int'(bucket_burst[port]))
        fail($sformatf("BUCKET_LEVEL[%0d] reads %0d, expected its burst %0d", port, level, bucket_burst[port]));
    end

    // Empty again before the directed cases
    for (int port = 0; port < 64; port++) begin
      reg_write(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'h0);
      reg_write(ADDRESS_BUCKET_BURST + 16'(2 * port), 32'h0);
      bucket_burst[port] = '0;
      bucket_mode[port]  = BUCKET_EMPTY;
    end
    core_cycles(130);
  endtask

  // A refill and a punt on one bucket in one cycle both take effect. With
  // a decision in nearly every cycle, every refill of the bucket meets one,
  // and the level must account for every refill and every punt.
  task automatic refill_meets_punt(input int port);
    longint      rate;
    longint      first_sent;
    longint      first_answered;
    longint      second_sent;
    longint      second_answered;
    longint      punts_before;
    longint      low;
    longint      high;
    longint      change;
    int          first_level;
    int          level;
    bucket_configure(port, 16'hFFFF, 24'hFF_FFFF, BUCKET_LOOSE);
    core_cycles(64 * 20);
    rate = 1029;
    reg_write(ADDRESS_BUCKET_RATE + 16'(2 * port), 32'(rate));
    core_cycles(130);
    first_sent = core_cycle;
    bucket_level_read(port, first_level);
    first_answered = core_cycle;
    punts_before = punt_total;
    for (int i = 0; i < 1200; i++)
      directed.push_back(descriptor_fields(6'(port), random_flags(0), 12'hEEE, 12'(random_word()), random_mac(),
                                           6'd0, '0, 6'd0, '0));
    drain(20000);
    second_sent = core_cycle;
    bucket_level_read(port, level);
    second_answered = core_cycle;
    change = longint'(level) - longint'(first_level) + MODEL_PUNT_COST * (punt_total - punts_before);
    low  = (second_sent - first_answered) / 64 - 1;
    high = (second_answered - first_sent) / 64 + 1;
    $display("bucket: %0d punts on port %0d, level %0d to %0d", punt_total - punts_before, port, first_level, level);
    if (change % rate != 0 || change / rate < low || change / rate > high)
      fail($sformatf("BUCKET_LEVEL[%0d] went from %0d to %0d with %0d punts: %0d units refilled, expected %0d to %0d refills of %0d",
                     port, first_level, level, punt_total - punts_before, change, low, high, rate));
  endtask

  task automatic test_bucket();
    int     level;
    int     first_level;
    longint punts_before;
    longint drops_before;
    longint first_sent;
    longint first_answered;
    longint second_sent;
    longint second_answered;
    int     low;
    int     high;
    int     waited;

    every_bucket();

    // Empty bucket
    drops_before = drop_total;
    send_unknown(10, 20);
    if (drop_total - drops_before != 20)
      fail($sformatf("%0d of 20 packets dropped on an empty bucket", drop_total - drops_before));
    bucket_level_read(10, level);
    counters_expect();

    // Three packets' worth, frozen with rate 0
    bucket_configure(11, 16'd3072, 24'd3072, BUCKET_LOOSE);
    core_cycles(300);
    bucket_level_read(11, level);
    if (level != 3072)
      fail($sformatf("BUCKET_LEVEL[11] reads %0d after filling, expected 3072", level));
    reg_write(ADDRESS_BUCKET_RATE + 16'd22, 32'h0);
    core_cycles(200);
    bucket_mode[11]  = BUCKET_COUNTED;
    bucket_level[11] = 3072;
    punts_before = punt_total;
    send_unknown(11, 6);
    if (punt_total - punts_before != 3)
      fail($sformatf("%0d punts from a bucket of three packets", punt_total - punts_before));
    bucket_level_read(11, level);
    if (level != 0)
      fail($sformatf("BUCKET_LEVEL[11] reads %0d after three punts, expected 0", level));

    // A smaller burst clamps the level at the next refill
    bucket_configure(12, 16'd4096, 24'd8192, BUCKET_LOOSE);
    core_cycles(300);
    bucket_level_read(12, level);
    if (level != 8192)
      fail($sformatf("BUCKET_LEVEL[12] reads %0d after filling, expected 8192", level));
    reg_write(ADDRESS_BUCKET_RATE + 16'd24, 32'h0);
    reg_write(ADDRESS_BUCKET_BURST + 16'd24, 32'd2048);
    core_cycles(200);
    bucket_level_read(12, level);
    if (level != 2048)
      fail($sformatf("BUCKET_LEVEL[12] reads %0d after the burst fell to 2048", level));
    bucket_mode[12]  = BUCKET_COUNTED;
    bucket_level[12] = 2048;
    send_unknown(12, 3);

    // Refill of 100 units every 64 cycles, up to the burst
    bucket_configure(13, 16'd100, 24'd3000, BUCKET_LOOSE);
    first_sent = core_cycle;
    bucket_level_read(13, first_level);
    first_answered = core_cycle;
    core_cycles(1000);
    second_sent = core_cycle;
    bucket_level_read(13, level);
    second_answered = core_cycle;
    low  = 100 * int'((second_sent - first_answered) / 64 - 1);
    high = 100 * int'((second_answered - first_sent) / 64 + 1);
    if (level - first_level < low || level - first_level > high)
      fail($sformatf("BUCKET_LEVEL[13] rose by %0d in about 1000 cycles, expected %0d to %0d",
                     level - first_level, low, high));
    if ((level - first_level) % 100 != 0)
      fail($sformatf("BUCKET_LEVEL[13] rose by %0d, not a multiple of the rate 100", level - first_level));
    core_cycles(2000);
    bucket_level_read(13, level);
    if (level != 3000)
      fail($sformatf("BUCKET_LEVEL[13] reads %0d after a long refill, expected the burst 3000", level));

    // One packet's worth refilled each round: a packet spaced at least 64
    // cycles after the last decision is always punted, also when its
    // decision meets the refill of its bucket
    bucket_configure(14, 16'd1024, 24'd1024, BUCKET_ONE);
    core_cycles(300);
    bucket_last_decision[14] = core_cycle;
    punts_before = punt_total;
    for (int i = 0; i < 70; i++) begin
      directed.push_back(unknown_descriptor(14));
      core_cycles(69);
    end
    drain(5000);
    if (punt_total - punts_before != 70)
      fail($sformatf("%0d of 70 spaced packets punted with a refill of one packet each round",
                     punt_total - punts_before));

    // Sustained traffic on such a bucket punts one packet each round
    bucket_configure(15, 16'd1024, 24'd1024, BUCKET_LOOSE);
    core_cycles(300);
    pool.delete();
    pool.push_back(unknown_descriptor(15));
    pool_mutate  = 0;
    punts_before = punt_total;
    traffic_mode = TRAFFIC_POOL;
    core_cycles(6400);
    drain(5000);
    if (punt_total - punts_before < 98 || punt_total - punts_before > 103)
      fail($sformatf("%0d punts in 6400 cycles of traffic with a refill of one packet every 64 cycles",
                     punt_total - punts_before));

    refill_meets_punt(17);

    // Punt queue full: the first 16 are punted, the rest dropped, and
    // results keep flowing
    bucket_configure(16, 16'hFFFF, 24'hFF_FFFF, BUCKET_RICH);
    core_cycles(300);
    punt_room_threshold = PUNT_QUEUE_DEPTH;
    punt_ready_percent  = 0;
    punts_before = punt_total;
    drops_before = drop_total;
    for (int i = 0; i < 24; i++)
      directed.push_back(unknown_descriptor(16));
    waited = 0;
    while ((directed.size() > 0 || desc_valid || flight_desc.num() > 0) && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (flight_desc.num() > 0)
      fail("results stalled while the punt port was stopped");
    if (punt_total - punts_before != PUNT_QUEUE_DEPTH || drop_total - drops_before != 8)
      fail($sformatf("%0d punts and %0d drops with the punt port stopped, expected 16 and 8",
                     punt_total - punts_before, drop_total - drops_before));
    if (punt_valid !== 1'b1)
      fail("punt_valid is low with records queued");
    punt_ready_percent = 100;
    drain(5000);
    punt_room_threshold = 8;
    counters_expect();
  endtask

  // ==========================================================================
  // latency: one more lookup adds at most 10 cycles
  // ==========================================================================

  task automatic test_latency();
    longint latency;
    longint shortest [6];
    longint longest [6];
    longint worst;
    string  names [6];
    int     shorter_case [4];
    int     longer_case [4];

    table_insert_checked(interface_entry(6'd1, 12'h101, 20'h00101, 15'h0004));
    table_insert_checked(interface_entry(6'd2, 12'h102, 20'h00102, 15'h0006));
    table_insert_checked(interface_entry(6'd3, 12'h103, 20'h00103, 15'h0007));
    table_insert_checked(interface_entry(6'd4, 12'h104, 20'h00104, 15'h0004));
    for (int port = 1; port < 4; port++)
      table_insert_checked(vlans_entry(6'(port), 12'h100 + 12'(port), 12'h200 + 12'(port), 20'h00A00 + 20'(port),
                                       15'h0001));
    names = '{"1 lookup, unknown", "2 lookups, unknown", "2 lookups", "3 lookups", "4 lookups",
              "3 lookups without option 82"};

    // Engines sit at different distances from the result port, so each
    // case is sent often enough to reach every engine, and the nearest and
    // farthest are compared.
    for (int i = 0; i < 6; i++) begin
      shortest[i] = 1000;
      longest[i]  = 0;
      for (int round = 0; round < 40; round++) begin
        case (i)
          0: send_alone(unknown_descriptor(9), latency);
          1: send_alone(descriptor_fields(6'd4, random_flags(0), 12'h104, 12'h204, random_mac(), 6'd0, '0, 6'd0, '0),
                        latency);
          2: send_alone(descriptor_fields(6'd1, random_flags(0), 12'h101, 12'h201, random_mac(), 6'd0, '0, 6'd0, '0),
                        latency);
          3: send_alone(descriptor_fields(6'd2, random_flags(0), 12'h102, 12'h202, random_mac(), 6'd0, '0, 6'd0, '0),
                        latency);
          4: send_alone(descriptor_fields(6'd3, random_flags(1), 12'h103, 12'h203, random_mac(), 6'd12,
                                          random_bytes(12), 6'd6, random_bytes(6)[191:0]), latency);
          default: send_alone(descriptor_fields(6'd3, random_flags(0), 12'h103, 12'h203, random_mac(), 6'd0, '0, 6'd0,
                                                '0), latency);
        endcase
        if (latency < shortest[i])
          shortest[i] = latency;
        if (latency > longest[i])
          longest[i] = latency;
      end
      $display("latency: %s, %0d to %0d cycles", names[i], shortest[i], longest[i]);
    end

    // One more lookup
    shorter_case = '{0, 2, 3, 2};
    longer_case  = '{1, 3, 4, 5};
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      int shorter;
      int longer;
      shorter = shorter_case[i];
      longer  = longer_case[i];
      if (shortest[longer] - shortest[shorter] > worst)
        worst = shortest[longer] - shortest[shorter];
      if (longest[longer] - longest[shorter] > worst)
        worst = longest[longer] - longest[shorter];
      if (shortest[longer] - shortest[shorter] > 10 || longest[longer] - longest[shorter] > 10 ||
          shortest[longer] <= shortest[shorter])
        fail($sformatf("%s took %0d to %0d cycles and %s %0d to %0d: one lookup must add 1 to 10",
                       names[shorter], shortest[shorter], longest[shorter], names[longer], shortest[longer],
                       longest[longer]));
    end
    $display("FIGURE lookup_round_trip_cycles %0d", worst);
  endtask

  // ==========================================================================
  // table: every SRAM, the engine's own bank, and the chain's enables
  // ==========================================================================

  // Interface entry of one port written to each bank alone, with other
  // enables in each, so the result shows which bank was read
  task automatic own_bank_interfaces();
    logic [575:0] descriptor;
    logic [127:0] entry;
    logic [10:0]  location;
    logic [14:0]  enables [8];
    logic [19:0]  subscriber;
    longint       latency;
    bit           seen [8];
    int           classes;
    int           outcome;
    descriptor = descriptor_fields(6'd50, 8'h08, 12'h532, 12'h533, random_mac(), 6'd9, random_bytes(9), 6'd5,
                                   random_bytes(5)[191:0]);
    enables = '{15'h0000, 15'h0000, 15'h0001, 15'h0002, 15'h0004, 15'h0006, 15'h0003, 15'h0005};
    entry    = interface_entry(6'd50, 12'h532, 20'h00532, 15'h0000);
    location = model_location(0, model_index(0, 3'd0, entry[123:36]));
    for (int bank = 1; bank < 8; bank++) begin
      entry = interface_entry(6'd50, 12'h532, 20'h00530 + 20'(bank), enables[bank]);
      table_put(entry, 3'(bank), 1'b0, location);
    end
    for (int template_tag = 1; template_tag < 4; template_tag++)
      table_insert_checked(subscriber_entry(template_tag, descriptor, 20'hB0000 + 20'(template_tag),
                                            15'(random_word())));

    // Sent alone, so each goes to the next engine in turn
    for (int i = 0; i < 8; i++)
      seen[i] = 0;
    for (int round = 0; round < 3 * ENGINE_COUNT; round++) begin
      send_alone(descriptor, latency);
      if (last_result[17:16] == MODEL_ACTION_FORWARD)
        outcome = int'(last_result[20:18]);
      else
        outcome = 4 + int'(last_result[63:62]);
      seen[outcome] = 1;
    end
    classes = 0;
    foreach (seen[i])
      classes += int'(seen[i]);
    $display("table: %0d of 5 outcomes seen for a port whose interface entry differs by bank", classes);
    if (classes < 5)
      fail($sformatf("only %0d of 5 outcomes seen: interface lookups do not reach every slice's own bank", classes));
  endtask

  // Two entries in every SRAM of every bank, with complementary data
  task automatic every_sram();
    logic [575:0] descriptor;
    logic [575:0] twin;
    logic [87:0]  key;
    logic [87:0]  twin_key;
    logic [8:0]   index;
    logic [19:0]  subscriber;
    logic [14:0]  profile;
    logic [10:0]  location;
    logic [575:0] placed [$];
    int           port;
    for (int p = 0; p < 2; p++)
      table_insert_checked(interface_entry(6'(30 + p), 12'h5A0 + 12'(p), 20'h005A0 + 20'(p), 15'h0002));
    for (int bank = 0; bank < 8; bank++)
      for (int sram = 0; sram < 8; sram++) begin
        for (int tries = 0; tries < 100000; tries++) begin
          port       = 30 + random_below(2);
          descriptor = descriptor_fields(6'(port), random_flags(random_chance(50)), 12'h5A0 + 12'(port - 30),
                                         12'(random_word()), random_mac(), 6'd0, '0, 6'd0, '0);
          twin             = descriptor;
          twin[53:42]      = ~descriptor[53:42];
          twin[101:54]     = ~descriptor[101:54];
          key      = model_key(2, descriptor, 64'd0);
          twin_key = model_key(2, twin, 64'd0);
          if (model_bank(3'd2, key) != 3'(bank) || model_bank(3'd2, twin_key) != 3'(bank))
            continue;
          if (model_index(sram % 4, 3'd2, key)[8] != sram / 4 || model_index(sram % 4, 3'd2, twin_key)[8] != sram / 4)
            continue;
          if (planner.held(bank, int'(model_location(sram % 4, model_index(sram % 4, 3'd2, key)))) ||
              planner.held(bank, int'(model_location(sram % 4, model_index(sram % 4, 3'd2, twin_key)))) ||
              model_index(sram % 4, 3'd2, key) == model_index(sram % 4, 3'd2, twin_key))
            continue;
          break;
        end
        subscriber = 20'(random_word());
        profile    = 15'(random_word());
        index      = model_index(sram % 4, 3'd2, key);
        table_put(model_entry(3'd2, key, subscriber, profile), 3'(bank), 1'b0, model_location(sram % 4, index));
        index      = model_index(sram % 4, 3'd2, twin_key);
        table_put(model_entry(3'd2, twin_key, ~subscriber, ~profile), 3'(bank), 1'b0,
                  model_location(sram % 4, index));
        placed.push_back(descriptor);
        placed.push_back(twin);
      end

    // Each entry looked up once, then all of them in random order
    foreach (placed[i])
      directed.push_back(placed[i]);
    drain(20000);
    if (lookup_histogram[2] < 128)
      fail($sformatf("%0d two-lookup hits after 128 lookups of MAC plus VLANs entries", lookup_histogram[2]));
    pool.delete();
    foreach (placed[i])
      pool.push_back(placed[i]);
  endtask

  // Interfaces of ports 20 to 27 with every set of enables. Each identity
  // has entries for the disabled templates and the last enabled one, so a
  // step taken out of turn finds a different entry.
  task automatic chain_enables();
    logic [575:0] descriptor;
    logic [2:0]   enables;
    int           last;
    for (int port = 20; port < 28; port++) begin
      enables = 3'(port - 20);
      table_insert_checked(interface_entry(6'(port), 12'h620 + 12'(port), 20'h00620 + 20'(port),
                                           {12'(random_word()), enables}));
      last = 0;
      for (int template_tag = 1; template_tag < 4; template_tag++)
        if (enables[template_tag - 1])
          last = template_tag;
      for (int i = 0; i < 4; i++) begin
        descriptor = descriptor_fields(6'(port), random_flags(1), 12'h620 + 12'(port), 12'(random_word()),
                                       random_mac(), 6'(1 + random_below(32)), random_bytes(32), 6'(random_below(25)),
                                       random_bytes(24)[191:0]);
        descriptor[369:114] = descriptor[369:114] & ((256'd1 << (8 * int'(descriptor[107:102]))) - 256'd1);
        descriptor[561:370] = descriptor[561:370] & ((192'd1 << (8 * int'(descriptor[113:108]))) - 192'd1);
        for (int template_tag = 1; template_tag < 4; template_tag++)
          if (!enables[template_tag - 1] || template_tag == last)
            table_insert_checked(subscriber_entry(template_tag, descriptor, 20'(random_word()), 15'(random_word())));
        pool.push_back(descriptor);
        descriptor[25] = 1'b0;
        pool.push_back(descriptor);
      end
    end
  endtask

  // Each case below runs once in every slot of every engine: the result
  // port stays closed until every slot holds a packet of the case. A slot
  // keeps the enables of its access-interface entry for the steps after a
  // miss, so every case has a miss followed by an entry that the enables
  // must take or skip.
  task automatic slot_enables();
    logic [2:0]   enables [9];
    bit           option82 [9];
    logic [3:0]   present [9];
    logic [575:0] descriptor;
    logic [5:0]   port;
    logic [11:0]  outer;
    int           length;
    int           held;

    // Enables, option 82, and templates with an entry (bit t for tag t)
    enables  = '{3'd1, 3'd2, 3'd3, 3'd5, 3'd6, 3'd7, 3'd4, 3'd1, 3'd3};
    option82 = '{1, 0, 1, 1, 0, 1, 1, 0, 0};
    present  = '{4'b1100, 4'b1010, 4'b1100, 4'b1100, 4'b1010, 4'b1000, 4'b0110, 4'b0010, 4'b0110};

    for (int k = 0; k < 9; k++) begin
      port  = 6'(32 + k);
      outer = 12'h700 + 12'(k);
      table_insert_checked(interface_entry(port, outer, 20'h00700 + 20'(k), {11'(random_word()), 1'b0, enables[k]}));
      pool.delete();
      for (int i = 0; i < 2; i++) begin
        length     = 1 + random_below(32);
        descriptor = descriptor_fields(port, random_flags(option82[k]), outer, 12'(random_word()), random_mac(),
                                       6'(length), random_bytes(length), 6'd3, random_bytes(3)[191:0]);
        for (int template_tag = 1; template_tag < 4; template_tag++)
          if (present[k][template_tag])
            table_insert_checked(subscriber_entry(template_tag, descriptor, 20'(random_word()), 15'(random_word())));
        pool.push_back(descriptor);
      end
      pool_mutate = 0;
      capacity(TRAFFIC_POOL, held);
      if (held < SLOT_COUNT)
        fail($sformatf("enables case %0d: %0d descriptors held with the result port closed, %0d slots", k, held,
                       SLOT_COUNT));
    end
    pool.delete();
  endtask

  task automatic test_table();
    own_bank_interfaces();
    slot_enables();
    every_sram();
    chain_enables();
    pool_mutate = 0;
    result_ready_percent = 80;
    traffic_mode = TRAFFIC_POOL;
    core_cycles(5000);
    drain(20000);
  endtask

  // ==========================================================================
  // fill: one bank filled, every entry looked up
  // ==========================================================================

  task automatic test_fill();
    logic [575:0] descriptor;
    logic [127:0] entry;
    logic [87:0]  key;
    logic [5:0]   port;
    int           target;
    int           count;
    bit           inserted;
    longint       forwards_before;
    longint       start;
    int           bank;

    target = 1100;
    void'($value$plusargs("fill=%d", target));
    bank = 5;
    for (int outer = 0; outer < 4; outer++)
      table_insert_checked(interface_entry(6'd0, 12'h0A0 + 12'(outer), 20'h000A0 + 20'(outer), 15'h0002));
    pool_in_order = 1;
    pool_mutate   = 0;

    // Fill with lookups of the entries placed so far running alongside
    count = 0;
    start = core_cycle;
    while (count < target) begin
      // Port and the high MAC bits stay fixed, so ENTRY_DATA3 is written once
      port       = 6'd0;
      descriptor = descriptor_fields(port, random_flags(random_chance(50)), 12'h0A0 + 12'(random_below(4)),
                                     12'(random_word()), {22'h2A_5A5A, 26'(random_word())}, 6'd0, '0, 6'd0, '0);
      key = model_key(2, descriptor, 64'd0);
      if (model_bank(3'd2, key) != 3'(bank))
        continue;
      entry = model_entry(3'd2, key, 20'h80000 + 20'(count), 15'(random_word()));
      table_insert(entry, inserted);
      if (!inserted) begin
        $display("fill: first failed insertion after %0d entries", count);
        break;
      end
      pool.push_back(descriptor);
      count++;
      if (count == 8) begin
        traffic_gap_percent = 50;
        traffic_mode        = TRAFFIC_POOL;
      end
    end
    $display("fill: bank %0d holds %0d of 2048 places (%0d writes, %0d cycles)", bank, live.occupied(bank),
             table_writes, core_cycle - start);
    $display("FIGURE fill_entries %0d", count);
    if (live.occupied(bank) != count + 4)
      fail($sformatf("testbench table holds %0d entries in bank %0d, %0d placed", live.occupied(bank), bank,
                     count + 4));

    // Every entry once more after the fill
    traffic_mode        = TRAFFIC_NONE;
    drain(20000);
    forwards_before     = forward_total;
    pool_next           = 0;
    traffic_gap_percent = 0;
    traffic_mode        = TRAFFIC_POOL;
    while (forward_total - forwards_before < longint'(pool.size()) && core_cycle < watchdog_cycles - 100)
      core_cycles(100);
    drain(20000);
    if (forward_total - forwards_before < longint'(pool.size()))
      fail($sformatf("%0d forwards for %0d entries", forward_total - forwards_before, pool.size()));
  endtask

  // ==========================================================================
  // fill_bank: one bank filled to its share of the usable capacity
  // ==========================================================================

  // The specification's usable capacity is 14,905 of 16,384 entries, so a
  // bank's share is 1,863 of its 2,048 places. Entries are placed as the
  // software's cuckoo insertion places them, with lookups of the entries
  // placed so far running through the moves, and each is then looked up
  // once more on its own.
  task automatic test_fill_bank();
    logic [575:0] descriptor;
    logic [575:0] placed [$];
    logic [127:0] entry;
    logic [87:0]  key;
    logic [47:0]  mac;
    int           target;
    int           corrupt;
    int           location;
    int           bank;
    int           count;
    bit           inserted;
    longint       forwards_before;
    longint       start;

    target  = 1863;
    corrupt = -1;
    void'($value$plusargs("fill_bank=%d", target));
    void'($value$plusargs("fill_corrupt=%d", corrupt));
    bank = 2;
    for (int outer = 0; outer < 4; outer++)
      table_insert_checked(interface_entry(6'd1, 12'h0B0 + 12'(outer), 20'h000B0 + 20'(outer), 15'h0002));
    pool_in_order = 1;
    pool_mutate   = 0;

    // Port, MAC and the high outer VLAN bits stay fixed, so that only
    // ENTRY_DATA0, ENTRY_DATA1 and the location change between most writes.
    mac   = {22'h15_A5A5, 26'h2C0_FFEE};
    count = 0;
    start = core_cycle;
    while (live.occupied(bank) < target) begin
      descriptor = descriptor_fields(6'd1, random_flags(random_chance(50)), 12'h0B0 + 12'(random_below(4)),
                                     12'(random_word()), mac, 6'd0, '0, 6'd0, '0);
      key = model_key(2, descriptor, 64'd0);
      if (model_bank(3'd2, key) != 3'(bank) || planner_location(bank, 3'd2, key) >= 0)
        continue;
      entry = model_entry(3'd2, key, 20'hC0000 + 20'(count), 15'h1234);
      table_insert(entry, inserted);
      if (!inserted) begin
        fail($sformatf("fill_bank: insertion failed with %0d of 2048 places in use", live.occupied(bank)));
        break;
      end
      pool.push_back(descriptor);
      placed.push_back(descriptor);
      count++;
      if (count == 8) begin
        traffic_gap_percent = 50;
        traffic_mode        = TRAFFIC_POOL;
      end
    end
    traffic_mode = TRAFFIC_NONE;
    drain(20000);
    $display("fill_bank: bank %0d holds %0d of 2048 places, %0d entries placed (%0d writes, %0d cycles)", bank,
             live.occupied(bank), count, table_writes, core_cycle - start);
    $display("FIGURE fill_bank_places %0d", live.occupied(bank));

    // A wrong subscriber index in the expected table, as a bad input
    if (corrupt >= 0 && corrupt < placed.size()) begin
      key      = model_key(2, placed[corrupt], 64'd0);
      location = planner_location(bank, 3'd2, key);
      entry    = live.read(bank, location);
      entry[16] = !entry[16];
      live.write(entry, 3'(bank), 1'b0, 11'(location));
      $display("fill_bank: expected subscriber of entry %0d changed", corrupt);
    end

    // Every entry once more, each on its own
    forwards_before = forward_total;
    foreach (placed[i])
      directed.push_back(placed[i]);
    drain(20000);
    $display("fill_bank: %0d forwards for %0d entries looked up", forward_total - forwards_before, placed.size());
    if (forward_total - forwards_before != longint'(placed.size()))
      fail($sformatf("%0d forwards for %0d entries", forward_total - forwards_before, placed.size()));
  endtask

  // ==========================================================================
  // generation: GENERATION writes during lookups, no effect in the base
  // ==========================================================================

  task automatic generation_expect_all(input logic [7:0] values);
    for (int bank = 0; bank < 8; bank++)
      reg_expect(ADDRESS_GENERATION + 16'(bank), {31'd0, values[bank]});
  endtask

  task automatic test_generation();
    logic [7:0]  values;
    logic [1:0]  status;
    logic [31:0] data;
    int          bank;
    longint      unknown_before;
    longint      forward_before;

    load_four_lookup_table(8, 0);
    four_ports         = 8;
    check_lookup_count = 1;
    values             = '0;

    // Random values on random banks in mid-traffic, each read back at once
    unknown_before = unknown_total;
    forward_before = forward_total;
    traffic_mode   = TRAFFIC_FOUR;
    core_cycles(300);
    for (int i = 0; i < 32; i++) begin
      bank         = random_below(8);
      values[bank] = 1'(random_word());
      reg_write(ADDRESS_GENERATION + 16'(bank), {31'(random_word()), values[bank]});
      reg_expect(ADDRESS_GENERATION + 16'(bank), {31'd0, values[bank]});
      core_cycles(random_below(40));
    end
    generation_expect_all(values);

    // Every bank at 1, then at 0, under the same traffic
    for (int bank = 0; bank < 8; bank++)
      reg_write(ADDRESS_GENERATION + 16'(bank), 32'h1);
    generation_expect_all(8'hFF);
    core_cycles(1000);
    for (int bank = 0; bank < 8; bank++)
      reg_write(ADDRESS_GENERATION + 16'(bank), 32'h0);
    generation_expect_all(8'h00);
    traffic_mode = TRAFFIC_NONE;
    drain(20000);
    $display("generation: %0d forward and %0d unknown during the writes", forward_total - forward_before,
             unknown_total - unknown_before);
    if (unknown_total != unknown_before)
      fail($sformatf("%0d unknown results during GENERATION writes", unknown_total - unknown_before));
    if (forward_total - forward_before < 2000)
      fail($sformatf("only %0d results during GENERATION writes", forward_total - forward_before));

    // A core reset clears every value, and a write during the sweep is
    // refused
    for (int bank = 0; bank < 8; bank++)
      reg_write(ADDRESS_GENERATION + 16'(bank), 32'h1);
    core_reset(30);
    ring_access(FLIT_WRITE, ADDRESS_GENERATION + 16'd5, 32'h1, ALLOW_ERROR, status, data);
    ring_access(FLIT_READ, ADDRESS_GENERATION + 16'd5, '0, ALLOW_ERROR, status, data);
    wait_ring_ready();
    generation_expect_all(8'h00);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    planner = new;
    live    = new;
    shadows_clear();
    for (int serial = 0; serial < 64; serial++) begin
      ring_outstanding[serial] = 0;
      ring_lost[serial]        = 0;
      ring_answered[serial]    = 0;
    end
    for (int i = 0; i < 8; i++)
      lookup_histogram[i] = 0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    desc_valid    = 1'b0;
    desc_data     = '0;
    result_ready  = 1'b1;
    punt_ready    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    #0.05;
    case (test_name)
      "workload": watchdog_cycles = 80000;
      "engines":  watchdog_cycles = 60000;
      "random":   watchdog_cycles = 80000;
      "race":     watchdog_cycles = 80000;
      "reset":    watchdog_cycles = 120000;
      "pulse":    watchdog_cycles = 80000;
      "ring":     watchdog_cycles = 120000;
      "bucket":   watchdog_cycles = 80000;
      "latency":  watchdog_cycles = 40000;
      "fill":     watchdog_cycles = 400000;
      "fill_bank": watchdog_cycles = 1000000;
      "table":    watchdog_cycles = 200000;
      "generation": watchdog_cycles = 60000;
      default:    watchdog_cycles = 1000;
    endcase
    $display("run %s: seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, core_period_ns,
             ring_period_ns);

    // Both resets from time zero
    #(10 * ring_period_ns);
    ring_rst_n = 1'b1;
    #(3 * ring_period_ns + 0.3);
    core_rst_n = 1'b1;
    wait_ring_ready();

    case (test_name)
      "workload": test_workload();
      "engines":  test_engines();
      "random":   test_random();
      "race":     test_race();
      "reset":    test_reset();
      "pulse":    test_pulse();
      "ring":     test_ring();
      "bucket":   test_bucket();
      "latency":  test_latency();
      "fill":     test_fill();
      "fill_bank": test_fill_bank();
      "table":    test_table();
      "generation": test_generation();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    // Close
    drain(20000);
    ring_foreign_percent = 0;
    counters_expect();
    $display("run %s: %0d cycles, %0d descriptors, %0d forward, %0d unknown (%0d punt, %0d drop), %0d table writes, %0d ring accesses of %0d cycles on average",
             test_name, core_cycle, accepted_total, forward_total, unknown_total, punt_total, drop_total,
             table_writes, ring_access_count, ring_access_count > 0 ? ring_access_cycles / ring_access_count : 0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
