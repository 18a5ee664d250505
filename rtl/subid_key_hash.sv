// ============================================================================
// subid_key_hash.sv : parity hash of a template tag and key
// ============================================================================

module subid_key_hash #(
  parameter int FIRST_MASK = 0,
  parameter int WIDTH      = 3
) (
  input  logic [subid_pkg::HASH_IN_W-1:0] hash_input,
  output logic [WIDTH-1:0]                hash
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    localparam logic [subid_pkg::HASH_IN_W-1:0] MASK = subid_pkg::hash_mask(FIRST_MASK + bit_index);
    assign hash[bit_index] = ^(hash_input & MASK);
  end

endmodule
