// ============================================================================
// subid_engine_slot.sv : payload registers of one engine slot
// ============================================================================

module subid_engine_slot (
  input  logic        core_clk,
  input  logic        scan_en,

  input  logic        capture,
  input  logic [15:0] new_tag,
  input  logic [5:0]  new_port,
  input  logic [11:0] new_outer_vlan,
  input  logic [11:0] new_inner_vlan,
  input  logic [47:0] new_mac,
  input  logic        new_option82,

  input  logic        bank_load,
  input  logic [2:0]  new_mac_vlans_bank,
  input  logic [2:0]  new_vlans_bank,

  input  logic        digest_load,
  input  logic [63:0] new_digest,
  input  logic [2:0]  new_digest_bank,

  input  logic        profile_load,
  input  logic        new_mac_vlans_enable,
  input  logic        new_vlans_enable,
  input  logic        new_strict,

  input  logic        result_load,
  input  logic [19:0] new_subscriber,
  input  logic [14:0] new_profile,

  output logic [15:0] tag,
  output logic [5:0]  port,
  output logic [11:0] outer_vlan,
  output logic [11:0] inner_vlan,
  output logic [47:0] mac,
  output logic        option82,
  output logic [2:0]  mac_vlans_bank,
  output logic [2:0]  vlans_bank,
  output logic [63:0] digest,
  output logic [2:0]  digest_bank,
  output logic        mac_vlans_enable,
  output logic        vlans_enable,
  output logic [19:0] subscriber,
  output logic [14:0] profile
);

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------
  logic capture_clk;

  subid_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tag        <= new_tag;
    port       <= new_port;
    outer_vlan <= new_outer_vlan;
    inner_vlan <= new_inner_vlan;
    mac        <= new_mac;
    option82   <= new_option82;
  end

  // --------------------------------------------------------------------------
  // Banks of the descriptor keys
  // --------------------------------------------------------------------------
  logic bank_clk;

  subid_clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    mac_vlans_bank <= new_mac_vlans_bank;
    vlans_bank     <= new_vlans_bank;
  end

  // --------------------------------------------------------------------------
  // Digest and its bank
  // --------------------------------------------------------------------------
  logic digest_clk;

  subid_clock_gate u_digest_gate (
    .clk         (core_clk),
    .enable      (digest_load),
    .test_enable (scan_en),
    .gated_clk   (digest_clk)
  );

  always_ff @(posedge digest_clk) begin
    digest      <= new_digest;
    digest_bank <= new_digest_bank;
  end

  // --------------------------------------------------------------------------
  // Access-interface profile
  // --------------------------------------------------------------------------
  // The strict bit has no reader yet, and synthesis removes unread
  // registers, so the keep attribute holds its flip-flop for the strict
  // change of the next-template decision.
  (* keep *) logic strict;

  always_ff @(posedge core_clk) begin
    if (profile_load) begin
      mac_vlans_enable <= new_mac_vlans_enable;
      vlans_enable     <= new_vlans_enable;
      strict           <= new_strict;
    end
  end

  // --------------------------------------------------------------------------
  // Matching entry
  // --------------------------------------------------------------------------
  logic result_clk;

  subid_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    subscriber <= new_subscriber;
    profile    <= new_profile;
  end

endmodule
