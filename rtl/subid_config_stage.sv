// ============================================================================
// subid_config_stage.sv : one register stage of the configuration bus
// ============================================================================

module subid_config_stage (
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                in_valid,
  input  logic [subid_pkg::CFG_COMMAND_W-1:0] in_command,
  input  logic [subid_pkg::CFG_DATA_W-1:0]    in_data,

  output logic                                out_valid,
  output logic [subid_pkg::CFG_COMMAND_W-1:0] out_command,
  output logic [subid_pkg::CFG_DATA_W-1:0]    out_data
);

  import subid_pkg::*;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  subid_payload_register #(
    .WIDTH (CFG_COMMAND_W + CFG_DATA_W)
  ) u_payload (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (in_valid),
    .d        ({in_command, in_data}),
    .q        ({out_command, out_data})
  );

endmodule
