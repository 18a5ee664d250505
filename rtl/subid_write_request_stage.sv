// ============================================================================
// subid_write_request_stage.sv : one register stage of a table write request
// ============================================================================

module subid_write_request_stage (
  input  logic       core_clk,
  input  logic       core_reset,

  input  logic       in_valid,
  input  logic       in_broadcast,
  input  logic [2:0] in_bank,

  output logic       out_valid,
  output logic       out_broadcast,
  output logic [2:0] out_bank
);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_broadcast <= in_broadcast;
    out_bank      <= in_bank;
  end

endmodule
