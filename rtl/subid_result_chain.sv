// ============================================================================
// subid_result_chain.sv : result chain of one slice column
// ============================================================================

module subid_result_chain #(
  parameter int ROWS = 4
) (
  input  logic                                            core_clk,
  input  logic                                            core_reset,
  input  logic                                            scan_en,

  input  logic [ROWS-1:0]                                 slice_valid,
  input  logic [ROWS-1:0][subid_pkg::ENGINE_RESULT_W-1:0] slice_data,
  output logic [ROWS-1:0]                                 slice_credit,

  output logic                                            out_valid,
  output logic [subid_pkg::ENGINE_RESULT_W-1:0]           out_data,
  input  logic                                            out_ready
);

  import subid_pkg::*;

  // Row 0 is the north end. Each stage sits in the channel below its row.
  logic [ROWS-1:0]                      stage_valid;
  logic [ROWS-1:0][ENGINE_RESULT_W-1:0] stage_data;
  logic [ROWS-1:0]                      stage_ready;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                       upstream_valid;
    logic [ENGINE_RESULT_W-1:0] upstream_data;
    logic                       upstream_ready;

    if (r == 0) begin : g_first
      assign upstream_valid = 1'b0;
      assign upstream_data  = '0;
    end else begin : g_next
      assign upstream_valid     = stage_valid[r-1];
      assign upstream_data      = stage_data[r-1];
      assign stage_ready[r-1]   = upstream_ready;
    end

    subid_result_chain_stage #(
      .HAS_UPSTREAM (r != 0)
    ) u_stage (
      .core_clk       (core_clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .slice_valid    (slice_valid[r]),
      .slice_data     (slice_data[r]),
      .slice_credit   (slice_credit[r]),
      .upstream_valid (upstream_valid),
      .upstream_data  (upstream_data),
      .upstream_ready (upstream_ready),
      .out_valid      (stage_valid[r]),
      .out_data       (stage_data[r]),
      .out_ready      (stage_ready[r])
    );
  end

  assign stage_ready[ROWS-1] = out_ready;
  assign out_valid           = stage_valid[ROWS-1];
  assign out_data            = stage_data[ROWS-1];

endmodule
