// ============================================================================
// subid_response_crossbar.sv : bank responses back to requesting slices
// ============================================================================

module subid_response_crossbar (
  input  logic                                        core_clk,
  input  logic                                        core_reset,

  input  logic [subid_pkg::BANKS-1:0]                 bank_rsp_valid,
  input  logic [subid_pkg::BANKS-1:0][2:0]            bank_rsp_slice,
  input  logic [subid_pkg::BANKS-1:0][subid_pkg::LOOKUP_RSP_W-1:0] bank_rsp_data,

  output logic [subid_pkg::SLICES-1:0]                lookup_rsp_valid,
  output logic [subid_pkg::SLICES-1:0][subid_pkg::LOOKUP_RSP_W-1:0] lookup_rsp_data
);

  import subid_pkg::*;

  // A slice gets at most one grant a cycle and every bank answers after the
  // same latency, so at most one response a cycle names a slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BANKS-1:0]        hit;
    logic [LOOKUP_RSP_W-1:0] data;

    always_comb begin
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit[b] = bank_rsp_valid[b] && (bank_rsp_slice[b] == 3'(s));
        data   = data | (bank_rsp_data[b] & {LOOKUP_RSP_W{hit[b]}});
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
      if (!core_reset) begin
        assert ((hit & (hit - 1'b1)) == '0);
      end
    end
  end

endmodule
