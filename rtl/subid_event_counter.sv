// ============================================================================
// subid_event_counter.sv : wrapping 32-bit event counter
// ============================================================================

module subid_event_counter (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic        event_registered;
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The upper half steps on a flag registered with the lower half, so the
  // carry never runs through all 32 bits in one cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_registered <= 1'b0;
      low              <= 16'd0;
      high             <= 16'd0;
      low_full         <= 1'b0;
    end else begin
      event_registered <= event_pulse;
      if (event_registered) begin
        low      <= low + 1'b1;
        low_full <= low == 16'hFFFE;
        if (low_full) begin
          high <= high + 1'b1;
        end
      end
    end
  end

  assign count = {high, low};

endmodule
