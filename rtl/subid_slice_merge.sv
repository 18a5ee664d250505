// ============================================================================
// subid_slice_merge.sv : round-robin merge onto a credited port
// ============================================================================

module subid_slice_merge #(
  parameter int SOURCES = 2,
  parameter int WIDTH   = 8,
  parameter int CREDITS = 4
) (
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic [SOURCES-1:0]            offer_valid,
  input  logic [SOURCES-1:0][WIDTH-1:0] offer_data,
  output logic [SOURCES-1:0]            offer_ready,

  input  logic                          credit,
  output logic                          merged_valid,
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
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= sent;
    end
  end

  always_ff @(posedge core_clk) begin
    merged_data <= selected;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  credit_bound : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) credits <= COUNT_W'(CREDITS));

endmodule
