// ============================================================================
// subid_payload_register.sv : payload register on a gated clock
// ============================================================================

module subid_payload_register #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  subid_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
