// ============================================================================
// subid_slice_merge.sv : round-robin merge onto a credited port
// ============================================================================

module subid_slice_merge #(
  parameter int SOURCES = 2,
  parameter int WIDTH   = 8,
  parameter int CREDITS = 4,
  parameter int COPIES  = 1
) (
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic [SOURCES-1:0]            offer_valid,
  input  logic [SOURCES-1:0][WIDTH-1:0] offer_data,
  output logic [SOURCES-1:0]            offer_ready,

  input  logic                          credit,
  output logic [COPIES-1:0]             merged_valid,
  output logic [WIDTH-1:0]              merged_data
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  // ==========================================================================
  // Credits
  // ==========================================================================
  logic               credit_returned;
  logic [COUNT_W-1:0] credits;
  logic               sent;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= COUNT_W'(CREDITS);
    end else begin
      credits <= credits + COUNT_W'(credit_returned) - COUNT_W'(sent);
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================
  logic [SOURCES-1:0] last;
  logic [SOURCES-1:0] choice;
  logic [SOURCES-1:0] grant;

  subid_round_robin #(
    .WIDTH (SOURCES)
  ) u_round_robin (
    .request (offer_valid),
    .last    (last),
    .grant   (choice)
  );

  assign grant       = choice & {SOURCES{credits != '0}};
  assign offer_ready = grant;
  assign sent        = |grant;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (sent) begin
      last <= grant;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic [WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      selected = selected | (offer_data[source] & {WIDTH{choice[source]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merged_valid <= '0;
    end else begin
      merged_valid <= {COPIES{sent}};
    end
  end

  always_ff @(posedge core_clk) begin
    merged_data <= selected;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start once the reset has been held for eight cycles. A start
  // from arbitrary state can pulse the reset for fewer, and leave the
  // units that feed this one unreset. Only the assertions read these
  // registers, so synthesis drops them. The flag stands in the antecedent,
  // where its value before the edge counts.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  credit_bound : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
                                  reset_seen |-> credits <= COUNT_W'(CREDITS));

endmodule
