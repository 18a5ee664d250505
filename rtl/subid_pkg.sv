// ============================================================================
// subid_pkg.sv : field layouts, hash and digest functions
// ============================================================================

package subid_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SLICES        = 8;

  // Engines in each slice, read by both levels. The hardened slice takes no
  // parameter from the top, so this is the one place that sets the count.
`ifdef SUBID_ENGINES_PER_SLICE
  localparam int SLICE_ENGINES = `SUBID_ENGINES_PER_SLICE;
`else
  localparam int SLICE_ENGINES = 3;
`endif

  localparam int BANKS         = 8;
  localparam int WAYS          = 4;
  localparam int SLOTS         = 4;
  localparam int PORTS         = 64;
  localparam int ENGINE_ID_W   = 5;
  localparam int LOOKUP_ID_W   = 4;

  // --------------------------------------------------------------------------
  // Descriptor fields (desc_data, tap_data)
  // --------------------------------------------------------------------------
  localparam int DESC_W        = 576;
  localparam int TAP_W         = 562;
  localparam int D_TAG         = 0;
  localparam int D_PORT        = 16;
  localparam int D_FLAGS       = 22;
  localparam int D_OUTER_VLAN  = 30;
  localparam int D_INNER_VLAN  = 42;
  localparam int D_MAC         = 54;
  localparam int D_CIRCUIT_LEN = 102;
  localparam int D_REMOTE_LEN  = 108;
  localparam int D_CIRCUIT_ID  = 114;
  localparam int D_REMOTE_ID   = 370;
  localparam int D_RESERVED    = 562;

  // flag bits
  localparam int F_OUTER_TAG   = 0;
  localparam int F_INNER_TAG   = 1;
  localparam int F_DHCP        = 2;
  localparam int F_OPTION82    = 3;

  // --------------------------------------------------------------------------
  // Table entry (128 bits, compare word is the top 92)
  // --------------------------------------------------------------------------
  localparam int ENTRY_W       = 128;
  localparam int COMPARE_W     = 92;
  localparam int KEY_W         = 88;
  localparam int HASH_IN_W     = 91;
  localparam int E_SPARE       = 0;
  localparam int E_PROFILE     = 1;
  localparam int E_SUBSCRIBER  = 16;
  localparam int E_KEY         = 36;
  localparam int E_TEMPLATE    = 124;
  localparam int E_VALID       = 127;

  // profile bits of an access-interface entry
  localparam int P_DIGEST      = 0;
  localparam int P_MAC_VLANS   = 1;
  localparam int P_VLANS       = 2;
  localparam int P_STRICT      = 3;

  // template tags
  localparam logic [2:0] T_INTERFACE = 3'd0;
  localparam logic [2:0] T_DIGEST    = 3'd1;
  localparam logic [2:0] T_MAC_VLANS = 3'd2;
  localparam logic [2:0] T_VLANS     = 3'd3;

  // --------------------------------------------------------------------------
  // Results and punt records
  // --------------------------------------------------------------------------
  localparam int RESULT_W      = 80;
  localparam int PUNT_W        = 96;

  localparam logic [1:0] A_FORWARD = 2'd0;
  localparam logic [1:0] A_PUNT    = 2'd1;
  localparam logic [1:0] A_DROP    = 2'd2;

  localparam logic [1:0] R_NONE        = 2'd0;
  localparam logic [1:0] R_INTERFACE   = 2'd1;
  localparam logic [1:0] R_SUBSCRIBER  = 2'd2;
  localparam logic [1:0] R_STRICT      = 2'd3;

  // engine result word (slice to top)
  localparam int ER_TAG        = 0;
  localparam int ER_PORT       = 16;
  localparam int ER_OUTER_VLAN = 22;
  localparam int ER_INNER_VLAN = 34;
  localparam int ER_MAC        = 46;
  localparam int ER_KNOWN      = 94;
  localparam int ER_TEMPLATE   = 95;
  localparam int ER_REASON     = 97;
  localparam int ER_SUBSCRIBER = 99;
  localparam int ER_PROFILE    = 119;
  localparam int ENGINE_RESULT_W = 134;

  // --------------------------------------------------------------------------
  // Crossbar words
  // --------------------------------------------------------------------------
  // lookup request: {id[3:0], tag[2:0], key[87:10]}. Key bits 9:0 are zero
  // for every template (the longest key is 78 bits), so they are not sent,
  // and the bank puts the zeros back.
  localparam int KEY_UNSENT_W  = 10;
  localparam int LOOKUP_REQ_W  = LOOKUP_ID_W + 3 + KEY_W - KEY_UNSENT_W;
  // lookup response: {id[3:0], hit, subscriber[19:0], profile[14:0], spare}
  localparam int LOOKUP_RSP_W  = 41;
  // table write location: {index[8:0], way[1:0]}
  localparam int LOCATION_W    = 11;

  // Each crossbar stands as two halves of the data bits, one in each band:
  // the north half takes the low bits and the south half the rest. The
  // request split gives the halves 137 and 138 pins a slice.
  localparam int REQ_NORTH_W   = 40;
  localparam int REQ_SOUTH_W   = LOOKUP_REQ_W - REQ_NORTH_W;
  localparam int RSP_NORTH_W   = 21;
  localparam int RSP_SOUTH_W   = LOOKUP_RSP_W - RSP_NORTH_W;

  // --------------------------------------------------------------------------
  // Configuration bus (cfg_valid, cfg_command, cfg_data)
  // --------------------------------------------------------------------------
  localparam int CFG_COMMAND_W = 2;
  localparam int CFG_DATA_W    = 16;

  localparam logic [1:0] C_WRITE_WORD    = 2'd0;
  localparam logic [1:0] C_BANK_REGISTER = 2'd1;

  // The write word {location, entry} goes in nine beats, lowest first, above
  // five padding bits that shift out of the banks' write registers.
  localparam int WRITE_WORD_W  = LOCATION_W + ENTRY_W;
  localparam int CFG_BEATS     = 9;
  localparam int CFG_PADDING   = CFG_BEATS * CFG_DATA_W - WRITE_WORD_W;

  // Cycles from a beat at the register file to the write registers of the
  // farthest row: the register file's stage, one stage a row of slices, and
  // the slice's input and write registers.
  localparam int CFG_ROWS      = 4;
  localparam int CFG_DEPTH     = 1 + CFG_ROWS + 2;

  // --------------------------------------------------------------------------
  // Ring flit
  // --------------------------------------------------------------------------
  localparam int FLIT_W        = 64;
  localparam int RF_KIND       = 0;
  localparam int RF_NODE       = 2;
  localparam int RF_STATUS     = 8;
  localparam int RF_ADDRESS    = 10;
  localparam int RF_DATA       = 26;
  localparam int RF_SEQUENCE   = 58;

  localparam logic [1:0] K_IDLE     = 2'd0;
  localparam logic [1:0] K_READ     = 2'd1;
  localparam logic [1:0] K_WRITE    = 2'd2;
  localparam logic [1:0] K_RESPONSE = 2'd3;

  localparam logic [1:0] S_OK       = 2'd0;
  localparam logic [1:0] S_ERROR    = 2'd1;
  localparam logic [1:0] S_BUSY     = 2'd2;

  // --------------------------------------------------------------------------
  // Lookup keys, left-aligned and zero-filled
  // --------------------------------------------------------------------------
  function automatic logic [KEY_W-1:0] interface_key(input logic [5:0] port,
                                                      input logic [11:0] outer_vlan);
    return {port, outer_vlan, 70'd0};
  endfunction

  function automatic logic [KEY_W-1:0] digest_key(input logic [5:0] port,
                                                   input logic [63:0] digest);
    return {port, digest, 18'd0};
  endfunction

  function automatic logic [KEY_W-1:0] mac_vlans_key(input logic [5:0] port,
                                                      input logic [47:0] mac,
                                                      input logic [11:0] outer_vlan,
                                                      input logic [11:0] inner_vlan);
    return {port, mac, outer_vlan, inner_vlan, 10'd0};
  endfunction

  function automatic logic [KEY_W-1:0] vlans_key(input logic [5:0] port,
                                                  input logic [11:0] outer_vlan,
                                                  input logic [11:0] inner_vlan);
    return {port, outer_vlan, inner_vlan, 58'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Hash masks
  // --------------------------------------------------------------------------
  // Mask n (bank bit j is n = j, index bit j of way w is n = 3 + 9*w + j)
  // takes draws 2n+1 and 2n+2 of an xorshift64 generator, draw k being the
  // state after k steps.
  function automatic logic [63:0] xorshift_draw(input int count);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < count; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
    return state;
  endfunction

  function automatic logic [HASH_IN_W-1:0] hash_mask(input int n);
    logic [63:0] high;
    logic [63:0] low;
    high = xorshift_draw(2 * n + 1);
    low  = xorshift_draw(2 * n + 2);
    return {high[26:0], low};
  endfunction

  // --------------------------------------------------------------------------
  // CRC-64/WE over one 64-bit word, most significant bit first
  // --------------------------------------------------------------------------
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  function automatic logic [63:0] crc64_word(input logic [63:0] state,
                                             input logic [63:0] data);
    logic [63:0] next;
    logic        feedback;
    next = state;
    for (int i = 63; i >= 0; i--) begin
      feedback = next[63] ^ data[i];
      next = {next[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
    end
    return next;
  endfunction

endpackage
