// ============================================================================
// subid_queue.sv : first-in first-out queue behind credits
// ============================================================================

module subid_queue #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 4,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH + 1)-1:0] count
);

  // With HEAD_REGISTER the oldest entry is held in a register of its own,
  // so that its readers see flip-flops, and the others wait in a store of
  // DEPTH - 1. Without it the head is read from the store, and the pop only
  // moves a pointer.
  localparam int STORE     = HEAD_REGISTER ? DEPTH - 1 : DEPTH;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;

  logic                 store_valid;
  logic [WIDTH-1:0]     store_data;
  logic                 store_push;
  logic                 store_pop;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   store_count;
  logic [WIDTH-1:0]     entry [STORE];

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  if (HEAD_REGISTER) begin : g_head
    logic head_load;

    assign store_pop  = pop && store_valid;
    assign store_push = push && head_valid && !(pop && !store_valid);
    assign head_load  = !head_valid || pop;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        head_valid <= 1'b0;
      end else if (head_load) begin
        head_valid <= store_valid || push;
      end
    end

    // The head loads on a pop, which comes late in the cycle, so it takes a
    // plain enable rather than a clock gate with its earlier setup. An
    // empty head loads in every cycle, which keeps the push off the enable.
    always_ff @(posedge core_clk) begin
      if (head_load) begin
        head_data <= store_valid ? store_data : push_data;
      end
    end
  end else begin : g_no_head
    assign store_pop  = pop;
    assign store_push = push;
    assign head_valid = store_valid;
    assign head_data  = store_data;
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_push && !store_pop) begin
        store_count <= store_count + 1'b1;
      end else if (store_pop && !store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  assign store_valid = (store_count != '0);
  assign count       = $bits(count)'(store_count) + $bits(count)'(HEAD_REGISTER & head_valid);

  // Each entry is on its own gated clock. Every push is written at the
  // write pointer, even one that goes straight to a head register, because
  // that entry is free whenever a push comes. This keeps the pop off the
  // clock enables.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    subid_payload_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (push && write_pointer == POINTER_W'(i)),
      .d        (push_data),
      .q        (entry[i])
    );
  end

  always_comb begin
    store_data = entry[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        store_data = entry[i];
      end
    end
  end

  // Every push has a free entry behind it, by a credit or a full flag.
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
      assert (!(store_push && !store_pop && store_count == (POINTER_W + 1)'(STORE)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
