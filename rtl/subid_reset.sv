// ============================================================================
// subid_reset.sv : reset synchronizers, stretch and distribution
// ============================================================================

module subid_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  output logic       core_reset,
  output logic [7:0] slice_rst_n,
  output logic       ring_reset,
  output logic       ring_reset_in_core,
  output logic       core_reset_in_ring
);

  // Hold the core reset for STRETCH_CYCLES cycles or more, so that a short
  // pulse still spans the slices' distribution and more than five ring
  // cycles.
  localparam int                 STRETCH_CYCLES = 32;
  localparam int                 COUNT_W        = $clog2(STRETCH_CYCLES);
  localparam logic [COUNT_W-1:0] COUNT_LAST     = COUNT_W'(STRETCH_CYCLES - 1);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  logic               core_rst_n_sync;
  logic [COUNT_W-1:0] stretch_count;
  logic [7:0]         slice_rst_n_stage;

  subid_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  // stretch counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      stretch_count <= '0;
      core_reset    <= 1'b1;
    end else begin
      if (stretch_count != COUNT_LAST) begin
        stretch_count <= stretch_count + 1'b1;
      end
      core_reset <= stretch_count != COUNT_LAST;
    end
  end

  // slice reset distribution
  always_ff @(posedge core_clk) begin
    slice_rst_n_stage <= {8{~core_reset}};
    slice_rst_n       <= slice_rst_n_stage;
  end

  // ring reset seen by the core
  subid_sync u_ring_reset_in_core_sync (
    .clk (core_clk),
    .d   (ring_reset),
    .q   (ring_reset_in_core)
  );

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  logic ring_rst_n_sync;

  subid_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  // Register the ring reset so that the crossing into the core starts at a
  // flip-flop.
  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n_sync;
  end

  // core reset seen by the ring
  subid_sync u_core_reset_in_ring_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_in_ring)
  );

endmodule
