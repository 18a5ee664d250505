// ============================================================================
// subid_model_pkg.sv : reference model of classification and table
// ============================================================================

// The field and argument name template is kept from the interface, and the
// simulator renames it in its C++ output.
/* verilator lint_off SYMRSVDWORD */

package subid_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int MODEL_BANKS       = 8;
  localparam int MODEL_WAYS        = 4;
  localparam int MODEL_SRAMS       = 8;
  localparam int MODEL_WORDS       = 256;
  localparam int MODEL_PLACES      = 2048;
  localparam int MODEL_ENTRIES     = 16384;
  localparam int MODEL_MASK_COUNT  = 39;
  localparam int MODEL_PUNT_COST   = 1024;

  localparam logic [1:0] MODEL_ACTION_FORWARD  = 2'd0;
  localparam logic [1:0] MODEL_ACTION_PUNT     = 2'd1;
  localparam logic [1:0] MODEL_ACTION_DROP     = 2'd2;

  localparam logic [1:0] MODEL_REASON_NONE       = 2'd0;
  localparam logic [1:0] MODEL_REASON_INTERFACE  = 2'd1;
  localparam logic [1:0] MODEL_REASON_SUBSCRIBER = 2'd2;
  localparam logic [1:0] MODEL_REASON_STRICT     = 2'd3;

  localparam logic [2:0] MODEL_TEMPLATE_NONE = 3'd7;

  typedef logic [MODEL_MASK_COUNT-1:0][90:0] model_mask_set_t;

  // ECO revision (interface specification, section 12): strict interfaces
  // and the generation bit. Off models the base.
  bit model_eco_revision = 0;

  typedef struct packed {
    logic        known;
    logic [2:0]  template;
    logic [19:0] subscriber;
    logic [14:0] profile;
    logic [1:0]  reason;
    logic [2:0]  lookups;
  } model_result_t;

  // ==========================================================================
  // Hash masks
  // ==========================================================================

  function automatic model_mask_set_t model_hash_masks();
    model_mask_set_t masks;
    logic [63:0]     state;
    logic [63:0]     high;
    state = 64'h9E37_79B9_7F4A_7C15;
    for (int n = 0; n < MODEL_MASK_COUNT; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      high  = state;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      masks[n] = {high[26:0], state};
    end
    return masks;
  endfunction

  localparam model_mask_set_t MODEL_HASH_MASKS = model_hash_masks();

  function automatic logic model_hash_bit(input logic [90:0] x, input int n);
    return ^(x & MODEL_HASH_MASKS[n]);
  endfunction

  // ==========================================================================
  // Digest
  // ==========================================================================

  function automatic logic [63:0] model_crc64_byte(input logic [63:0] crc, input logic [7:0] data);
    logic [63:0] next;
    next = crc ^ {data, 56'd0};
    for (int i = 0; i < 8; i++) begin
      if (next[63])
        next = (next << 1) ^ 64'h42F0_E1EB_A9EA_3693;
      else
        next = next << 1;
    end
    return next;
  endfunction

  function automatic logic [7:0] model_digest_byte(input logic [575:0] desc, input int i);
    if (i < 32)
      return desc[114 + 8 * i +: 8];
    if (i < 56)
      return desc[370 + 8 * (i - 32) +: 8];
    if (i == 62)
      return {2'b00, desc[107:102]};
    if (i == 63)
      return {2'b00, desc[113:108]};
    return 8'd0;
  endfunction

  function automatic logic [63:0] model_digest(input logic [575:0] desc);
    logic [63:0] crc;
    crc = '1;
    for (int i = 0; i < 64; i++)
      crc = model_crc64_byte(crc, model_digest_byte(desc, i));
    return ~crc;
  endfunction

  // ==========================================================================
  // Keys, hashes and entries
  // ==========================================================================

  function automatic logic [87:0] model_key(input int template, input logic [575:0] desc,
                                            input logic [63:0] digest);
    logic [5:0]  port;
    logic [11:0] outer_vlan;
    logic [11:0] inner_vlan;
    logic [47:0] mac;
    port       = desc[21:16];
    outer_vlan = desc[41:30];
    inner_vlan = desc[53:42];
    mac        = desc[101:54];
    case (template)
      0:       return {port, outer_vlan, 70'd0};
      1:       return {port, digest, 18'd0};
      2:       return {port, mac, outer_vlan, inner_vlan, 10'd0};
      3:       return {port, outer_vlan, inner_vlan, 58'd0};
      default: return 88'd0;
    endcase
  endfunction

  function automatic logic [2:0] model_bank(input logic [2:0] template, input logic [87:0] key);
    logic [2:0] bank;
    for (int j = 0; j < 3; j++)
      bank[j] = model_hash_bit({template, key}, j);
    return bank;
  endfunction

  function automatic logic [8:0] model_index(input int way, input logic [2:0] template,
                                             input logic [87:0] key);
    logic [8:0] index;
    for (int j = 0; j < 9; j++)
      index[j] = model_hash_bit({template, key}, 3 + 9 * way + j);
    return index;
  endfunction

  function automatic logic [35:0] model_places(input logic [2:0] template, input logic [87:0] key);
    logic [35:0] places;
    for (int way = 0; way < MODEL_WAYS; way++)
      places[9 * way +: 9] = model_index(way, template, key);
    return places;
  endfunction

  function automatic logic [127:0] model_entry(input logic [2:0] template, input logic [87:0] key,
                                               input logic [19:0] subscriber, input logic [14:0] profile);
    return {1'b1, template, key, subscriber, profile, 1'b0};
  endfunction

  function automatic logic [10:0] model_location(input int way, input logic [8:0] index);
    return {index, 2'(way)};
  endfunction

  function automatic logic [31:0] model_entry_location(input logic [2:0] bank, input logic broadcast,
                                                       input logic [10:0] location);
    logic [31:0] value;
    value        = '0;
    value[7:0]   = location[9:2];
    value[8]     = location[10];
    value[10:9]  = location[1:0];
    value[13:11] = bank;
    value[16]    = broadcast;
    return value;
  endfunction

  // ==========================================================================
  // Result and punt record
  // ==========================================================================

  function automatic logic [79:0] model_result_word(input logic [575:0] desc, input model_result_t result,
                                                    input logic [1:0] action);
    logic [79:0] word;
    word        = '0;
    word[15:0]  = desc[15:0];
    word[17:16] = action;
    word[20:18] = result.template;
    word[26:21] = desc[21:16];
    word[46:27] = result.subscriber;
    word[61:47] = result.profile;
    word[63:62] = result.reason;
    return word;
  endfunction

  function automatic logic [95:0] model_punt_record(input logic [575:0] desc, input logic [1:0] reason);
    logic [95:0] record;
    record[15:0]  = desc[15:0];
    record[21:16] = desc[21:16];
    record[23:22] = reason;
    record[35:24] = desc[41:30];
    record[47:36] = desc[53:42];
    record[95:48] = desc[101:54];
    return record;
  endfunction

  // ==========================================================================
  // Table
  // ==========================================================================

  // Insertion visits at most search_limit places in a bank, and at most
  // broadcast_search_limit common places for an access-interface entry.
  class subid_table_model;
    logic [127:0] words [8][8][256];
    logic         generation [8];
    logic [35:0]  places [8][2048];
    int           search_limit;
    int           broadcast_search_limit;
    int unsigned  mark [2048];
    int unsigned  broadcast_mark [2048];
    int unsigned  stamp;
    int unsigned  broadcast_stamp;

    function new();
      search_limit           = 1024;
      broadcast_search_limit = 64;
      stamp                  = 0;
      broadcast_stamp        = 0;
      for (int location = 0; location < MODEL_PLACES; location++) begin
        mark[location]           = 0;
        broadcast_mark[location] = 0;
      end
      clear();
    endfunction

    function void clear();
      for (int bank = 0; bank < MODEL_BANKS; bank++) begin
        generation[bank] = 1'b0;
        for (int sram = 0; sram < MODEL_SRAMS; sram++)
          for (int word = 0; word < MODEL_WORDS; word++)
            words[bank][sram][word] = '0;
        for (int location = 0; location < MODEL_PLACES; location++)
          places[bank][location] = '0;
      end
    endfunction

    // Word access by location
    function int place(input int way, input logic [8:0] index);
      return 4 * int'(index) + way;
    endfunction

    function logic [127:0] read(input int bank, input int location);
      return words[bank][4 * location[10] + location[1:0]][location[9:2]];
    endfunction

    function void write(input logic [127:0] entry, input logic [2:0] bank, input logic broadcast,
                        input logic [10:0] location);
      logic [35:0] entry_places;
      entry_places = entry[127] ? model_places(entry[126:124], entry[123:36]) : '0;
      for (int target = 0; target < MODEL_BANKS; target++) begin
        if (broadcast || target == int'(bank)) begin
          words[target][4 * location[10] + location[1:0]][location[9:2]] = entry;
          places[target][location] = entry_places;
        end
      end
    endfunction

    // A way of the ECO revision matches only with its bit 0 equal to the
    // bank's generation.
    function bit way_matches(input int bank, input logic [127:0] word, input logic [2:0] template,
                         input logic [87:0] key);
      if (word[127:36] != {1'b1, template, key})
        return 0;
      return !model_eco_revision || word[0] == generation[bank];
    endfunction

    function bit lookup(input int bank, input logic [2:0] template, input logic [87:0] key,
                        output logic [127:0] entry);
      logic [127:0] word;
      entry = '0;
      for (int way = 0; way < MODEL_WAYS; way++) begin
        word = read(bank, place(way, model_index(way, template, key)));
        if (way_matches(bank, word, template, key)) begin
          entry = word;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit held(input int bank, input int location);
      logic [127:0] word;
      word = read(bank, location);
      return word[127] === 1'b1;
    endfunction

    function int occupied(input int bank);
      int count;
      count = 0;
      for (int location = 0; location < MODEL_PLACES; location++)
        if (held(bank, location))
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Cuckoo search inside one bank
    // ------------------------------------------------------------------------

    // Breadth-first search from the four places in start to a free place.
    // The path runs from one of those places to the free one, and every
    // occupant on it moves one step along. Access-interface entries never move
    // here, because they hold the same place in every bank.
    function bit find_path(input int bank, input logic [35:0] start, input int blocked, output int path [$]);
      int           node_location [$];
      int           node_parent [$];
      int           head;
      int           location;
      int           next;
      logic [127:0] occupant;
      path.delete();
      stamp++;
      if (blocked >= 0)
        mark[blocked] = stamp;

      // Own places
      for (int way = 0; way < MODEL_WAYS; way++) begin
        location = place(way, start[9 * way +: 9]);
        if (mark[location] == stamp)
          continue;
        mark[location] = stamp;
        node_location.push_back(location);
        node_parent.push_back(-1);
        if (!held(bank, location)) begin
          path.push_back(location);
          return 1;
        end
      end

      // Moves
      head = 0;
      while (head < node_location.size() && node_location.size() < search_limit) begin
        location = node_location[head];
        occupant = read(bank, location);
        if (occupant[126:124] != 3'd0) begin
          for (int way = 0; way < MODEL_WAYS; way++) begin
            if (way == location % 4)
              continue;
            next = place(way, places[bank][location][9 * way +: 9]);
            if (mark[next] == stamp)
              continue;
            mark[next] = stamp;
            node_location.push_back(next);
            node_parent.push_back(head);
            if (!held(bank, next)) begin
              for (int node = node_location.size() - 1; node >= 0; node = node_parent[node])
                path.push_front(node_location[node]);
              return 1;
            end
          end
        end
        head++;
      end
      return 0;
    endfunction

    // Moves run from the free end back to the new place, so every moved entry
    // is written to its new place before its old place is overwritten.
    function void apply_path(input int bank, input int path [$], input logic [127:0] entry,
                             inout logic [2:0] banks [$], inout logic broadcast [$],
                             inout logic [10:0] locations [$], inout logic [127:0] entries [$]);
      logic [127:0] moved;
      for (int step = path.size() - 1; step >= 1; step--) begin
        moved = read(bank, path[step - 1]);
        write(moved, 3'(bank), 1'b0, 11'(path[step]));
        banks.push_back(3'(bank));
        broadcast.push_back(1'b0);
        locations.push_back(11'(path[step]));
        entries.push_back(moved);
      end
      write(entry, 3'(bank), 1'b0, 11'(path[0]));
      banks.push_back(3'(bank));
      broadcast.push_back(1'b0);
      locations.push_back(11'(path[0]));
      entries.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Broadcast places
    // ------------------------------------------------------------------------

    function bit broadcast_held(input int location, output logic [127:0] holder);
      logic [127:0] word;
      holder = '0;
      for (int bank = 0; bank < MODEL_BANKS; bank++) begin
        word = read(bank, location);
        if (word[127] && word[126:124] == 3'd0) begin
          holder = word;
          return 1;
        end
      end
      return 0;
    endfunction

    // A place can be cleared when no access-interface entry holds it and the
    // subscriber entry of every bank there can move elsewhere in its bank.
    function bit clearable(input int location);
      int           path [$];
      logic [127:0] occupant;
      for (int bank = 0; bank < MODEL_BANKS; bank++) begin
        occupant = read(bank, location);
        if (!occupant[127])
          continue;
        if (occupant[126:124] == 3'd0)
          return 0;
        if (!find_path(bank, places[bank][location], location, path))
          return 0;
      end
      return 1;
    endfunction

    function void clear_place(input int location, inout logic [2:0] banks [$], inout logic broadcast [$],
                              inout logic [10:0] locations [$], inout logic [127:0] entries [$]);
      int           path [$];
      logic [127:0] occupant;
      for (int bank = 0; bank < MODEL_BANKS; bank++) begin
        occupant = read(bank, location);
        if (!occupant[127])
          continue;
        void'(find_path(bank, places[bank][location], location, path));
        apply_path(bank, path, occupant, banks, broadcast, locations, entries);
      end
    endfunction

    function bit insert_broadcast_moving(input logic [127:0] entry, output logic [2:0] banks [$],
                                         output logic broadcast [$], output logic [10:0] locations [$],
                                         output logic [127:0] entries [$]);
      logic [35:0]  start;
      int           node_location [$];
      int           node_parent [$];
      int           head;
      int           location;
      int           next;
      int           found;
      int           chain [$];
      logic [127:0] holder;
      logic [35:0]  holder_places;
      banks.delete();
      broadcast.delete();
      locations.delete();
      entries.delete();
      start = model_places(3'd0, entry[123:36]);
      broadcast_stamp++;
      found = -1;

      // Own places
      for (int way = 0; way < MODEL_WAYS && found < 0; way++) begin
        location = place(way, start[9 * way +: 9]);
        broadcast_mark[location] = broadcast_stamp;
        node_location.push_back(location);
        node_parent.push_back(-1);
        if (clearable(location))
          found = node_location.size() - 1;
      end

      // Moves of other access-interface entries
      head = 0;
      while (found < 0 && head < node_location.size() && node_location.size() < broadcast_search_limit) begin
        location = node_location[head];
        if (broadcast_held(location, holder)) begin
          holder_places = model_places(3'd0, holder[123:36]);
          for (int way = 0; way < MODEL_WAYS && found < 0; way++) begin
            if (way == location % 4)
              continue;
            next = place(way, holder_places[9 * way +: 9]);
            if (broadcast_mark[next] == broadcast_stamp)
              continue;
            broadcast_mark[next] = broadcast_stamp;
            node_location.push_back(next);
            node_parent.push_back(head);
            if (clearable(next))
              found = node_location.size() - 1;
          end
        end
        head++;
      end
      if (found < 0)
        return 0;

      // Writes
      for (int node = found; node >= 0; node = node_parent[node])
        chain.push_front(node_location[node]);
      clear_place(chain[chain.size() - 1], banks, broadcast, locations, entries);
      for (int step = chain.size() - 1; step >= 0; step--) begin
        holder = step > 0 ? read(0, chain[step - 1]) : entry;
        write(holder, 3'd0, 1'b1, 11'(chain[step]));
        banks.push_back(3'd0);
        broadcast.push_back(1'b1);
        locations.push_back(11'(chain[step]));
        entries.push_back(holder);
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Insertion
    // ------------------------------------------------------------------------

    // An entry whose compare word is already in its bank is rewritten in
    // place. An access-interface entry takes the broadcast search.
    function bit insert(input logic [127:0] entry, output logic [2:0] banks [$], output logic broadcast [$],
                        output logic [10:0] locations [$], output logic [127:0] entries [$]);
      logic [2:0]   tag;
      logic [87:0]  key;
      logic [2:0]   bank;
      logic [127:0] found;
      int           path [$];
      banks.delete();
      broadcast.delete();
      locations.delete();
      entries.delete();
      tag = entry[126:124];
      key = entry[123:36];
      if (!entry[127])
        return 0;
      if (tag == 3'd0)
        return insert_broadcast_moving(entry, banks, broadcast, locations, entries);
      bank = model_bank(tag, key);

      // Rewrite in place
      for (int way = 0; way < MODEL_WAYS; way++) begin
        int location;
        location = place(way, model_index(way, tag, key));
        found    = read(int'(bank), location);
        if (found[127:36] == entry[127:36]) begin
          write(entry, bank, 1'b0, 11'(location));
          banks.push_back(bank);
          broadcast.push_back(1'b0);
          locations.push_back(11'(location));
          entries.push_back(entry);
          return 1;
        end
      end

      // New place
      if (!find_path(int'(bank), model_places(tag, key), -1, path))
        return 0;
      apply_path(int'(bank), path, entry, banks, broadcast, locations, entries);
      return 1;
    endfunction

    // Broadcast write without moves: the lowest way that is free, or holds
    // the same compare word, in all eight banks.
    function bit insert_broadcast(input logic [127:0] entry, output logic [10:0] location);
      logic [127:0] word;
      bit           usable;
      location = '0;
      if (!entry[127] || entry[126:124] != 3'd0)
        return 0;
      for (int way = 0; way < MODEL_WAYS; way++) begin
        location = model_location(way, model_index(way, 3'd0, entry[123:36]));
        usable   = 1;
        for (int bank = 0; bank < MODEL_BANKS; bank++) begin
          word = read(bank, int'(location));
          if (word[127] && word[127:36] != entry[127:36])
            usable = 0;
        end
        if (usable) begin
          write(entry, 3'd0, 1'b1, location);
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Classification chain
  // ==========================================================================

  // An unknown subscriber behind a known interface reports the
  // access-interface entry (tag 0, interface index and profile), which is
  // the last entry that matched.
  function automatic model_result_t model_classify(input logic [575:0] desc, input int own_bank,
                                                   subid_table_model table_model);
    model_result_t result;
    logic [127:0]  entry;
    logic [14:0]   enables;
    logic [63:0]   digest;
    logic [87:0]   key;
    result.known      = 1'b0;
    result.template   = MODEL_TEMPLATE_NONE;
    result.subscriber = '0;
    result.profile    = '0;
    result.reason     = MODEL_REASON_INTERFACE;
    result.lookups    = 3'd1;

    // Access interface
    if (!table_model.lookup(own_bank, 3'd0, model_key(0, desc, 64'd0), entry))
      return result;
    enables           = entry[15:1];
    result.reason     = MODEL_REASON_SUBSCRIBER;

    // Subscriber templates
    for (int template = 1; template <= 3; template++) begin
      if (!enables[template - 1])
        continue;
      if (template == 1 && !desc[25])
        continue;
      digest = template == 1 ? model_digest(desc) : 64'd0;
      key    = model_key(template, desc, digest);
      result.lookups++;
      if (table_model.lookup(int'(model_bank(3'(template), key)), 3'(template), key, entry)) begin
        result.known      = 1'b1;
        result.template   = 3'(template);
        result.subscriber = entry[35:16];
        result.profile    = entry[15:1];
        result.reason     = MODEL_REASON_NONE;
        return result;
      end

      // Strict interface of the ECO revision
      if (model_eco_revision && template == 1 && enables[3]) begin
        result.reason = MODEL_REASON_STRICT;
        return result;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Token buckets
  // ==========================================================================

  // A punt and a refill in one cycle on one bucket: call take, then refill.
  class subid_bucket_model;
    logic [23:0] level [64];
    logic [15:0] rate [64];
    logic [23:0] burst [64];

    function new();
      clear();
    endfunction

    function void clear();
      for (int port = 0; port < 64; port++) begin
        level[port] = '0;
        rate[port]  = '0;
        burst[port] = '0;
      end
    endfunction

    function bit can_punt(input int port);
      return level[port] >= 24'(MODEL_PUNT_COST);
    endfunction

    function void take(input int port);
      level[port] = level[port] - 24'(MODEL_PUNT_COST);
    endfunction

    function void refill(input int port);
      logic [24:0] sum;
      sum         = {1'b0, level[port]} + {9'd0, rate[port]};
      level[port] = sum > {1'b0, burst[port]} ? burst[port] : sum[23:0];
    endfunction
  endclass

endpackage
