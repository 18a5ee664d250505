// ============================================================================
// subid_round_robin.sv : round-robin choice among requesters
// ============================================================================

module subid_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  // A one-hot last gives priority to the requesters above it, then wraps
  // to the lowest. An all-zero last makes it a fixed priority from bit 0.
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic             any_masked;

  always_comb begin
    logic after_last;
    logic seen_masked;
    logic seen_request;
    after_last   = 1'b0;
    seen_masked  = 1'b0;
    seen_request = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i]  = request[i] & after_last & ~seen_masked;
      request_first[i] = request[i] & ~seen_request;
      seen_masked      = seen_masked | (request[i] & after_last);
      seen_request     = seen_request | request[i];
      after_last       = after_last | last[i];
    end
    any_masked = seen_masked;
  end

  assign grant = any_masked ? masked_first : request_first;

endmodule
