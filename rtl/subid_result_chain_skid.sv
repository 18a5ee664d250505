// ============================================================================
// subid_result_chain_skid.sv : receiving register of a result chain hop
// ============================================================================

module subid_result_chain_skid (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  input  logic                                  in_valid,
  input  logic [subid_pkg::ENGINE_RESULT_W-1:0] in_data,
  output logic                                  in_ready,

  output logic                                  head_valid,
  output logic [subid_pkg::ENGINE_RESULT_W-1:0] head_data,
  input  logic                                  pop
);

  import subid_pkg::*;

  // in_ready is a register, so the sender sees it without a path through
  // this stage. A result that arrives and is not taken at once is held
  // here, and in_ready falls until it has gone on.
  logic                       held_valid;
  logic [ENGINE_RESULT_W-1:0] held_data;
  logic                       arriving;
  logic                       hold;
  logic                       held_next;

  assign arriving   = in_valid && in_ready;
  assign hold       = arriving && !pop;
  assign head_valid = held_valid || arriving;
  assign head_data  = held_valid ? held_data : in_data;
  assign held_next  = held_valid ? !pop : hold;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      held_valid <= held_next;
      in_ready   <= !held_next;
    end
  end

  // The held register is empty whenever a result arrives, so it loads on
  // every arrival and the pop stays off its clock enable.
  subid_payload_register #(
    .WIDTH (ENGINE_RESULT_W)
  ) u_held (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (arriving),
    .d        (in_data),
    .q        (held_data)
  );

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

  always_ff @(posedge core_clk) begin
    if (!core_reset && reset_seen) begin
      assert (!(held_valid && arriving));
    end
  end

endmodule
