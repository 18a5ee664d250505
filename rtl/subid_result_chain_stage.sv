// ============================================================================
// subid_result_chain_stage.sv : two-way result merge register of one channel
// ============================================================================

module subid_result_chain_stage #(
  parameter bit HAS_UPSTREAM = 1'b1
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  input  logic                                  slice_valid,
  input  logic [subid_pkg::ENGINE_RESULT_W-1:0] slice_data,
  output logic                                  slice_credit,

  input  logic                                  upstream_valid,
  input  logic [subid_pkg::ENGINE_RESULT_W-1:0] upstream_data,
  output logic                                  upstream_ready,

  output logic                                  out_valid,
  output logic [subid_pkg::ENGINE_RESULT_W-1:0] out_data,
  input  logic                                  out_ready
);

  import subid_pkg::*;

  // --------------------------------------------------------------------------
  // Slice buffer, four entries behind the slice's credits
  // --------------------------------------------------------------------------
  logic                       slice_head_valid;
  logic [ENGINE_RESULT_W-1:0] slice_head_data;
  logic                       slice_pop;

  subid_queue #(
    .WIDTH (ENGINE_RESULT_W),
    .DEPTH (4)
  ) u_slice_buffer (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (slice_valid),
    .push_data  (slice_data),
    .pop        (slice_pop),
    .head_valid (slice_head_valid),
    .head_data  (slice_head_data),
    .count      ()
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_credit <= 1'b0;
    end else begin
      slice_credit <= slice_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Upstream hop
  // --------------------------------------------------------------------------
  logic                       upstream_head_valid;
  logic [ENGINE_RESULT_W-1:0] upstream_head_data;
  logic                       upstream_pop;

  if (HAS_UPSTREAM) begin : g_upstream
    subid_result_chain_skid u_upstream (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .in_valid   (upstream_valid),
      .in_data    (upstream_data),
      .in_ready   (upstream_ready),
      .head_valid (upstream_head_valid),
      .head_data  (upstream_head_data),
      .pop        (upstream_pop)
    );
  end else begin : g_no_upstream
    assign upstream_ready      = 1'b0;
    assign upstream_head_valid = 1'b0;
    assign upstream_head_data  = '0;
  end

  // --------------------------------------------------------------------------
  // Merge register, round robin between slice and upstream
  // --------------------------------------------------------------------------
  logic out_free;
  logic send;
  logic take_upstream;
  logic last_upstream;

  assign out_free      = !out_valid || out_ready;
  assign send          = out_free && (slice_head_valid || upstream_head_valid);
  assign take_upstream = upstream_head_valid && (!slice_head_valid || !last_upstream);
  assign upstream_pop  = send && take_upstream;
  assign slice_pop     = send && !take_upstream;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid     <= 1'b0;
      last_upstream <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= send;
      end
      if (send) begin
        last_upstream <= take_upstream;
      end
    end
  end

  // The merge register may load whenever it is free, since out_valid
  // marks what it holds.
  subid_payload_register #(
    .WIDTH (ENGINE_RESULT_W)
  ) u_out (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (out_free),
    .d        (take_upstream ? upstream_head_data : slice_head_data),
    .q        (out_data)
  );

endmodule
