// ============================================================================
// subid_engine.sv : lookup engine with four packet slots
// ============================================================================

module subid_engine
  import subid_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [2:0]                 slice_id,
  input  logic [ENGINE_ID_W-1:0]     engine_id,

  input  logic                       tap_valid,
  input  logic [ENGINE_ID_W-1:0]     tap_engine,
  input  logic [TAP_W-1:0]           tap_data,

  output logic                       request_valid,
  input  logic                       request_ready,
  output logic [1:0]                 request_slot,
  output logic [2:0]                 request_template,
  output logic [KEY_W-1:0]           request_key,
  output logic [2:0]                 request_bank,

  input  logic                       response_valid,
  input  logic [1:0]                 response_slot,
  input  logic                       response_hit,
  input  logic [19:0]                response_subscriber,
  input  logic [14:0]                response_profile,
  input  logic                       response_spare,

  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [ENGINE_RESULT_W-1:0] result_data,
  output logic                       credit_return
);

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_PENDING = 2'd1,
    SLOT_WAITING = 2'd2,
    SLOT_DONE    = 2'd3
  } slot_state_t;

  localparam logic [1:0] STEP_INTERFACE = T_INTERFACE[1:0];
  localparam logic [1:0] STEP_DIGEST    = T_DIGEST[1:0];
  localparam logic [1:0] STEP_MAC_VLANS = T_MAC_VLANS[1:0];
  localparam logic [1:0] STEP_VLANS     = T_VLANS[1:0];

  // --------------------------------------------------------------------------
  // Descriptor tap
  // --------------------------------------------------------------------------
  logic [15:0]  tap_tag;
  logic [5:0]   tap_port;
  logic         tap_option82;
  logic [11:0]  tap_outer_vlan;
  logic [11:0]  tap_inner_vlan;
  logic [47:0]  tap_mac;
  logic [5:0]   tap_circuit_length;
  logic [5:0]   tap_remote_length;
  logic [255:0] tap_circuit_id;
  logic [191:0] tap_remote_id;

  assign tap_tag            = tap_data[D_TAG +: 16];
  assign tap_port           = tap_data[D_PORT +: 6];
  assign tap_option82       = tap_data[D_FLAGS + F_OPTION82];
  assign tap_outer_vlan     = tap_data[D_OUTER_VLAN +: 12];
  assign tap_inner_vlan     = tap_data[D_INNER_VLAN +: 12];
  assign tap_mac            = tap_data[D_MAC +: 48];
  assign tap_circuit_length = tap_data[D_CIRCUIT_LEN +: 6];
  assign tap_remote_length  = tap_data[D_REMOTE_LEN +: 6];
  assign tap_circuit_id     = tap_data[D_CIRCUIT_ID +: 256];
  assign tap_remote_id      = tap_data[D_REMOTE_ID +: 192];

  // --------------------------------------------------------------------------
  // Slot control state
  // --------------------------------------------------------------------------
  slot_state_t slot_state   [SLOTS];
  logic [1:0]  slot_step    [SLOTS];
  logic [1:0]  slot_reason  [SLOTS];
  logic [SLOTS-1:0] digest_ready;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] pending_offer;

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    assign slot_free[s]     = (slot_state[s] == SLOT_FREE);
    assign slot_done[s]     = (slot_state[s] == SLOT_DONE);
    assign pending_offer[s] = (slot_state[s] == SLOT_PENDING) & ((slot_step[s] != STEP_DIGEST) | digest_ready[s]);
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  logic             tap_match;
  logic [1:0]       capture_slot;
  logic [SLOTS-1:0] capture;

  assign tap_match = tap_valid & (tap_engine == engine_id);

  always_comb begin
    capture_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        capture_slot = 2'(s);
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_capture
    assign capture[s] = tap_match & (capture_slot == 2'(s));
  end

  // --------------------------------------------------------------------------
  // Banks of the descriptor keys
  // --------------------------------------------------------------------------
  // The banks are hashed into registers of their own and reach the slot a
  // cycle after its capture, because each tap bit fans out over the whole
  // slice and leaves no time for the hash in the same cycle. A slot reads
  // them only after its access-interface lookup.
  logic [HASH_IN_W-1:0] tap_mac_vlans_input;
  logic [HASH_IN_W-1:0] tap_vlans_input;
  logic [2:0]           tap_mac_vlans_bank;
  logic [2:0]           tap_vlans_bank;
  logic [2:0]           hashed_mac_vlans_bank;
  logic [2:0]           hashed_vlans_bank;
  logic [SLOTS-1:0]     bank_load;

  assign tap_mac_vlans_input = {T_MAC_VLANS, mac_vlans_key(tap_port, tap_mac, tap_outer_vlan, tap_inner_vlan)};
  assign tap_vlans_input     = {T_VLANS, vlans_key(tap_port, tap_outer_vlan, tap_inner_vlan)};

  subid_key_hash #(
    .FIRST_MASK (0),
    .WIDTH      (3)
  ) u_mac_vlans_hash (
    .hash_input (tap_mac_vlans_input),
    .hash       (tap_mac_vlans_bank)
  );

  subid_key_hash #(
    .FIRST_MASK (0),
    .WIDTH      (3)
  ) u_vlans_hash (
    .hash_input (tap_vlans_input),
    .hash       (tap_vlans_bank)
  );

  always_ff @(posedge core_clk) begin
    hashed_mac_vlans_bank <= tap_mac_vlans_bank;
    hashed_vlans_bank     <= tap_vlans_bank;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_load <= '0;
    end else begin
      bank_load <= capture;
    end
  end

  // --------------------------------------------------------------------------
  // Digest
  // --------------------------------------------------------------------------
  logic                 digest_done;
  logic [1:0]           digest_slot;
  logic [63:0]          digest_value;
  logic [HASH_IN_W-1:0] digest_input;
  logic [2:0]           digest_bank;
  logic [5:0]           slot_port [SLOTS];
  logic [SLOTS-1:0]     digest_load;

  subid_digest u_digest (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (tap_match),
    .start_slot     (capture_slot),
    .circuit_id     (tap_circuit_id),
    .remote_id      (tap_remote_id),
    .circuit_length (tap_circuit_length),
    .remote_length  (tap_remote_length),
    .done           (digest_done),
    .done_slot      (digest_slot),
    .digest         (digest_value)
  );

  assign digest_input = {T_DIGEST, digest_key(slot_port[digest_slot], digest_value)};

  subid_key_hash #(
    .FIRST_MASK (0),
    .WIDTH      (3)
  ) u_digest_hash (
    .hash_input (digest_input),
    .hash       (digest_bank)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_digest_load
    assign digest_load[s] = digest_done & (digest_slot == 2'(s));
  end

  // --------------------------------------------------------------------------
  // Response decision
  // --------------------------------------------------------------------------
  // Each slot decides from its own registers and the response bits, and the
  // response slot only selects at the end. The template that a miss leads to
  // is known from registers, so the hit and profile bits enter only the last
  // gates. next_template is the one-hot of templates 1 to 3.
  logic [SLOTS-1:0] answered;
  logic [SLOTS-1:0] at_interface;
  logic [3:2]       miss_template [SLOTS];
  logic [SLOTS-1:0] digest_wanted;
  logic [3:1]       next_template [SLOTS];
  logic [SLOTS-1:0] next_lookup;
  logic [1:0]       next_step     [SLOTS];
  logic [1:0]       finish_reason [SLOTS];
  logic [SLOTS-1:0] profile_load;
  logic [SLOTS-1:0] result_load;
  logic             slot_option82     [SLOTS];
  logic             slot_mac_vlans_on [SLOTS];
  logic             slot_vlans_on     [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_decision
    assign answered[s]         = response_valid & (response_slot == 2'(s));
    assign at_interface[s]     = (slot_step[s] == STEP_INTERFACE);
    assign miss_template[s][2] = (slot_step[s] == STEP_DIGEST) & slot_mac_vlans_on[s];
    assign miss_template[s][3] = ~miss_template[s][2] & ~at_interface[s] & (slot_step[s] != STEP_VLANS) & slot_vlans_on[s];
    assign digest_wanted[s]    = response_profile[P_DIGEST] & slot_option82[s];

    assign next_template[s][1] = at_interface[s] & response_hit & digest_wanted[s];
    assign next_template[s][2] = (at_interface[s] & response_hit & ~digest_wanted[s] & response_profile[P_MAC_VLANS])
                               | (~response_hit & miss_template[s][2]);
    assign next_template[s][3] = (at_interface[s] & response_hit & ~digest_wanted[s] & ~response_profile[P_MAC_VLANS]
                                  & response_profile[P_VLANS])
                               | (~response_hit & miss_template[s][3]);

    always_comb begin
      if (at_interface[s]) begin
        finish_reason[s] = response_hit ? R_SUBSCRIBER : R_INTERFACE;
      end else begin
        finish_reason[s] = response_hit ? R_NONE : R_SUBSCRIBER;
      end
    end

    assign next_lookup[s]  = |next_template[s];
    assign next_step[s]    = {next_template[s][2] | next_template[s][3], next_template[s][1] | next_template[s][3]};
    assign profile_load[s] = answered[s] & at_interface[s] & response_hit;
    assign result_load[s]  = answered[s] & ~at_interface[s] & response_hit;
  end

  // --------------------------------------------------------------------------
  // Slot payload
  // --------------------------------------------------------------------------
  logic [15:0] slot_tag            [SLOTS];
  logic [11:0] slot_outer_vlan     [SLOTS];
  logic [11:0] slot_inner_vlan     [SLOTS];
  logic [47:0] slot_mac            [SLOTS];
  logic [2:0]  slot_mac_vlans_bank [SLOTS];
  logic [2:0]  slot_vlans_bank     [SLOTS];
  logic [63:0] slot_digest         [SLOTS];
  logic [2:0]  slot_digest_bank    [SLOTS];
  logic [19:0] slot_subscriber     [SLOTS];
  logic [14:0] slot_profile        [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    subid_engine_slot u_slot (
      .core_clk             (core_clk),
      .scan_en              (scan_en),
      .capture              (capture[s]),
      .new_tag              (tap_tag),
      .new_port             (tap_port),
      .new_outer_vlan       (tap_outer_vlan),
      .new_inner_vlan       (tap_inner_vlan),
      .new_mac              (tap_mac),
      .new_option82         (tap_option82),
      .bank_load            (bank_load[s]),
      .new_mac_vlans_bank   (hashed_mac_vlans_bank),
      .new_vlans_bank       (hashed_vlans_bank),
      .digest_load          (digest_load[s]),
      .new_digest           (digest_value),
      .new_digest_bank      (digest_bank),
      .profile_load         (profile_load[s]),
      .new_mac_vlans_enable (response_profile[P_MAC_VLANS]),
      .new_vlans_enable     (response_profile[P_VLANS]),
      .new_strict           (response_profile[P_STRICT]),
      .result_load          (result_load[s]),
      .new_subscriber       (response_subscriber),
      .new_profile          (response_profile),
      .tag                  (slot_tag[s]),
      .port                 (slot_port[s]),
      .outer_vlan           (slot_outer_vlan[s]),
      .inner_vlan           (slot_inner_vlan[s]),
      .mac                  (slot_mac[s]),
      .option82             (slot_option82[s]),
      .mac_vlans_bank       (slot_mac_vlans_bank[s]),
      .vlans_bank           (slot_vlans_bank[s]),
      .digest               (slot_digest[s]),
      .digest_bank          (slot_digest_bank[s]),
      .mac_vlans_enable     (slot_mac_vlans_on[s]),
      .vlans_enable         (slot_vlans_on[s]),
      .subscriber           (slot_subscriber[s]),
      .profile              (slot_profile[s])
    );
  end

  // --------------------------------------------------------------------------
  // Request arbitration
  // --------------------------------------------------------------------------
  // Round robin over the pending slots and the answered slot. The pending
  // winner and, for each slot, whether a pending slot comes before it are
  // found from registers alone, so the response bits enter late.
  logic [1:0]       request_pointer;
  logic [SLOTS-1:0] pending_grant;
  logic             pending_any;
  logic [SLOTS-1:0] bypass_beaten;
  logic [SLOTS-1:0] bypass_go;
  logic [3:1]       bypass_take [SLOTS];
  logic             bypass_offer;
  logic             bypass_grant;
  logic             request_taken;

  always_comb begin
    pending_grant = '0;
    for (int offset = SLOTS; offset >= 1; offset--) begin
      if (pending_offer[2'(request_pointer + 2'(offset))]) begin
        pending_grant = SLOTS'(1) << 2'(request_pointer + 2'(offset));
      end
    end
  end

  assign pending_any = |pending_offer;

  for (genvar s = 0; s < SLOTS; s++) begin : g_beaten
    always_comb begin
      bypass_beaten[s] = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (pending_offer[other] && (2'(2'(other) - request_pointer - 2'd1) < 2'(2'(s) - request_pointer - 2'd1))) begin
          bypass_beaten[s] = 1'b1;
        end
      end
    end

    assign bypass_go[s]   = answered[s] & ~bypass_beaten[s];
    assign bypass_take[s] = next_template[s] & {bypass_go[s], bypass_go[s], bypass_go[s] & digest_ready[s]};
  end

  always_comb begin
    bypass_offer = 1'b0;
    bypass_grant = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      bypass_offer = bypass_offer | (answered[s] & (next_template[s][3] | next_template[s][2]
                                                    | (next_template[s][1] & digest_ready[s])));
      bypass_grant = bypass_grant | (|bypass_take[s]);
    end
  end

  assign request_valid = bypass_offer | pending_any;
  assign request_taken = request_valid & request_ready;

  // --------------------------------------------------------------------------
  // Request word
  // --------------------------------------------------------------------------
  // Every output bit is an AND-OR over the stored fields: the pending word is
  // formed from registers, and the answered slot's word from the bypass
  // selects, which are low unless the bypass wins.
  logic [KEY_W-1:0] slot_key  [SLOTS][4];
  logic [2:0]       slot_bank [SLOTS][4];
  logic [KEY_W-1:0] pending_key;
  logic [2:0]       pending_bank;
  logic [2:0]       pending_template;
  logic [1:0]       pending_slot;
  logic [KEY_W-1:0] bypass_key;
  logic [2:0]       bypass_bank;
  logic [2:0]       bypass_template;
  logic [1:0]       bypass_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_key
    assign slot_key[s][0]  = interface_key(slot_port[s], slot_outer_vlan[s]);
    assign slot_key[s][1]  = digest_key(slot_port[s], slot_digest[s]);
    assign slot_key[s][2]  = mac_vlans_key(slot_port[s], slot_mac[s], slot_outer_vlan[s], slot_inner_vlan[s]);
    assign slot_key[s][3]  = vlans_key(slot_port[s], slot_outer_vlan[s], slot_inner_vlan[s]);
    assign slot_bank[s][0] = slice_id;
    assign slot_bank[s][1] = slot_digest_bank[s];
    assign slot_bank[s][2] = slot_mac_vlans_bank[s];
    assign slot_bank[s][3] = slot_vlans_bank[s];
  end

  always_comb begin
    pending_key      = '0;
    pending_bank     = '0;
    pending_template = '0;
    pending_slot     = '0;
    bypass_key       = '0;
    bypass_bank      = '0;
    bypass_template  = '0;
    bypass_slot      = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < 4; t++) begin
        if (pending_grant[s] && slot_step[s] == 2'(t)) begin
          pending_key      = pending_key | slot_key[s][t];
          pending_bank     = pending_bank | slot_bank[s][t];
          pending_template = pending_template | 3'(t);
          pending_slot     = pending_slot | 2'(s);
        end
      end
      for (int t = 1; t < 4; t++) begin
        if (bypass_take[s][t]) begin
          bypass_key      = bypass_key | slot_key[s][t];
          bypass_bank     = bypass_bank | slot_bank[s][t];
          bypass_template = bypass_template | 3'(t);
          bypass_slot     = bypass_slot | 2'(s);
        end
      end
    end
  end

  assign request_key      = bypass_key | (pending_key & {KEY_W{~bypass_grant}});
  assign request_bank     = bypass_bank | (pending_bank & {3{~bypass_grant}});
  assign request_template = bypass_template | (pending_template & {3{~bypass_grant}});
  assign request_slot     = bypass_slot | (pending_slot & {2{~bypass_grant}});

  // --------------------------------------------------------------------------
  // Result offer
  // --------------------------------------------------------------------------
  logic [1:0] result_pointer;
  logic [1:0] result_slot;
  logic       result_taken;
  logic       result_known;

  always_comb begin
    result_slot = result_pointer;
    for (int offset = SLOTS; offset >= 1; offset--) begin
      if (slot_done[2'(result_pointer + 2'(offset))]) begin
        result_slot = 2'(result_pointer + 2'(offset));
      end
    end
  end

  assign result_valid = |slot_done;
  assign result_taken = result_valid & result_ready;
  assign result_known = (slot_reason[result_slot] == R_NONE);

  always_comb begin
    result_data = '0;
    result_data[ER_TAG +: 16]        = slot_tag[result_slot];
    result_data[ER_PORT +: 6]        = slot_port[result_slot];
    result_data[ER_OUTER_VLAN +: 12] = slot_outer_vlan[result_slot];
    result_data[ER_INNER_VLAN +: 12] = slot_inner_vlan[result_slot];
    result_data[ER_MAC +: 48]        = slot_mac[result_slot];
    result_data[ER_KNOWN]            = result_known;
    result_data[ER_REASON +: 2]      = slot_reason[result_slot];
    if (result_known) begin
      result_data[ER_TEMPLATE +: 2]    = slot_step[result_slot];
      result_data[ER_SUBSCRIBER +: 20] = slot_subscriber[result_slot];
      result_data[ER_PROFILE +: 15]    = slot_profile[result_slot];
    end
  end

  assign credit_return = result_taken;

  // --------------------------------------------------------------------------
  // Slot sequencing
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s]   <= SLOT_FREE;
        slot_step[s]    <= STEP_INTERFACE;
        digest_ready[s] <= 1'b0;
      end
      request_pointer <= 2'd0;
      result_pointer  <= 2'd0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (capture[s]) begin
          slot_state[s] <= SLOT_PENDING;
          slot_step[s]  <= STEP_INTERFACE;
        end else if (answered[s]) begin
          if (!next_lookup[s]) begin
            slot_state[s] <= SLOT_DONE;
          end else if ((|bypass_take[s]) && request_ready) begin
            slot_state[s] <= SLOT_WAITING;
            slot_step[s]  <= next_step[s];
          end else begin
            slot_state[s] <= SLOT_PENDING;
            slot_step[s]  <= next_step[s];
          end
        end else if (request_taken && !bypass_grant && pending_grant[s]) begin
          slot_state[s] <= SLOT_WAITING;
        end else if (result_taken && result_slot == 2'(s)) begin
          slot_state[s] <= SLOT_FREE;
        end

        if (capture[s]) begin
          digest_ready[s] <= 1'b0;
        end else if (digest_load[s]) begin
          digest_ready[s] <= 1'b1;
        end
      end

      if (request_taken) begin
        request_pointer <= request_slot;
      end
      if (result_taken) begin
        result_pointer <= result_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (answered[s] && !next_lookup[s]) begin
        slot_reason[s] <= finish_reason[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks start once the reset has been held for eight cycles. A start
  // from arbitrary state can pulse the reset for fewer, and leave the
  // units that feed this one unreset. Only the assertions read these
  // registers, so synthesis drops them. The flag stands in the antecedent,
  // where its value before the edge counts.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  capture_into_free : assert property (@(posedge core_clk) disable iff (!rst_n)
                                       reset_seen && tap_match |-> |slot_free);
  answer_to_waiting : assert property (@(posedge core_clk) disable iff (!rst_n)
                                       reset_seen && response_valid |-> slot_state[response_slot] == SLOT_WAITING);

  // A slot freed before its fold ends would take the old digest into its
  // next packet. The 9-cycle round trip rules this out.
  free_after_digest : assert property (@(posedge core_clk) disable iff (!rst_n)
                                       reset_seen && result_taken |-> digest_ready[result_slot] | digest_load[result_slot]);

  // A response in the cycle that loads the slot's banks would send its next
  // lookup to the previous packet's bank. The round trip rules this out.
  answer_after_banks : assert property (@(posedge core_clk) disable iff (!rst_n)
                                        reset_seen && response_valid |-> !bank_load[response_slot]);

endmodule
