// ============================================================================
// subid_bank_channel.sv : read registers and compares of two ways
// ============================================================================

module subid_bank_channel
  import subid_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [1:0]               upper_half,
  input  logic [1:0][ENTRY_W-1:0]  lower_read_data,
  input  logic [1:0][ENTRY_W-1:0]  upper_read_data,
  input  logic [COMPARE_W-1:0]     compare_word,
  output logic                     hit,
  output logic [E_KEY-1:0]         fields
);

  // ==========================================================================
  // Read registers (edge 5)
  // ==========================================================================
  logic                    read_clk;
  logic [1:0][ENTRY_W-1:0] entry;

  subid_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Only the SRAM that the lookup enabled drives valid data, so the
  // registered h8 picks it.
  always_ff @(posedge read_clk) begin
    for (int way = 0; way < 2; way++) begin
      entry[way] <= upper_half[way] ? upper_read_data[way] : lower_read_data[way];
    end
  end

  // ==========================================================================
  // Compare and lower-way select
  // ==========================================================================
  logic [1:0] match;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign match[way] = entry[way][ENTRY_W-1:E_KEY] == compare_word;
  end

  assign hit    = match[0] | match[1];
  assign fields = match[0] ? entry[0][E_KEY-1:0] : (match[1] ? entry[1][E_KEY-1:0] : '0);

endmodule
