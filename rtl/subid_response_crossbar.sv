// ============================================================================
// subid_response_crossbar.sv : bank responses to slices, one half of the bits
// ============================================================================

module subid_response_crossbar #(
  parameter int DATA_W = 21
) (
  input  logic                                     core_clk,
  input  logic                                     core_reset,

  input  logic [subid_pkg::BANKS-1:0]              bank_rsp_valid,
  input  logic [subid_pkg::BANKS-1:0][2:0]         bank_rsp_slice,
  input  logic [subid_pkg::BANKS-1:0][DATA_W-1:0]  bank_rsp_data,

  output logic [subid_pkg::SLICES-1:0]             lookup_rsp_valid,
  output logic [subid_pkg::SLICES-1:0][DATA_W-1:0] lookup_rsp_data
);

  import subid_pkg::*;

  // Checks start once the reset has been held for eight cycles. A start
  // from arbitrary state can pulse the reset for fewer, and leave the
  // units that feed this one unreset. Only the assertions read these
  // registers, so synthesis drops them.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], core_reset};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // A slice gets at most one grant a cycle and every bank answers after the
  // same latency, so at most one response a cycle names a slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BANKS-1:0]  hit;
    logic [DATA_W-1:0] data;

    always_comb begin
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit[b] = bank_rsp_valid[b] && (bank_rsp_slice[b] == 3'(s));
        data   = data | (bank_rsp_data[b] & {DATA_W{hit[b]}});
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        lookup_rsp_valid[s] <= 1'b0;
      end else begin
        lookup_rsp_valid[s] <= |hit;
      end
    end

    // The data register loads in every cycle. It holds zero while no
    // response comes, so it toggles only with responses.
    always_ff @(posedge core_clk) begin
      lookup_rsp_data[s] <= data;
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset && reset_seen) begin
        assert ((hit & (hit - 1'b1)) == '0);
      end
    end
  end

endmodule
