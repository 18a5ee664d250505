// ============================================================================
// subid_dispatch.sv : descriptor dispatch to the lookup engines
// ============================================================================

module subid_dispatch #(
  parameter int ENGINES_PER_SLICE = 3
) (
  input  logic                                    core_clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,
  input  logic                                    desc_valid,
  output logic                                    desc_ready,
  input  logic [subid_pkg::DESC_W-1:0]            desc_data,
  input  logic [subid_pkg::SLICES*ENGINES_PER_SLICE-1:0] credit_return,
  input  logic [subid_pkg::SLICES-1:0]            sweep_done,
  output logic                                    table_ready,
  output logic                                    count_descriptor,
  output logic [1:0]                              tap_valid,
  output logic [1:0][subid_pkg::ENGINE_ID_W-1:0]  tap_engine,
  output logic [1:0][subid_pkg::TAP_W-1:0]        tap_data
);

  import subid_pkg::*;

  localparam int ENGINES = SLICES * ENGINES_PER_SLICE;

  // An engine takes at most one descriptor in any 8 cycles. The hold count
  // starts one cycle after the take and the choice is made two cycles ahead
  // of the transfer, so 5 here gives a spacing of exactly 8.
  localparam logic [2:0] HOLD_START = 3'd5;
  localparam logic [2:0] SLOT_COUNT = 3'(SLOTS);

  // --------------------------------------------------------------------------
  // Table ready: every bank's done flag seen low, then high
  // --------------------------------------------------------------------------
  logic [SLICES-1:0] sweep_done_q;
  logic [SLICES-1:0] sweep_seen_low;
  logic [SLICES-1:0] bank_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_done_q   <= '0;
      sweep_seen_low <= '0;
      bank_ready     <= '0;
      table_ready    <= 1'b0;
    end else begin
      sweep_done_q   <= sweep_done;
      sweep_seen_low <= sweep_seen_low | ~sweep_done_q;
      bank_ready     <= bank_ready | (sweep_seen_low & sweep_done_q);
      table_ready    <= &bank_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Engine state
  // --------------------------------------------------------------------------
  logic [ENGINES-1:0] credit_returned;
  logic [2:0]         credit [ENGINES];
  logic [2:0]         hold   [ENGINES];
  logic [ENGINES-1:0] take;
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] ready_next;
  logic [ENGINES-1:0] ready_q;

  logic                       input_valid;
  logic [TAP_W-1:0]           input_data;
  logic [ENGINE_ID_W-1:0]     input_engine;
  logic [ENGINES-1:0]         input_onehot;

  assign take = input_onehot & {ENGINES{input_valid}};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= credit_return;
    end
  end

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

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [2:0] credit_next;
    logic [2:0] hold_next;

    always_comb begin
      credit_next = credit[e];
      if (credit_returned[e] && !take[e]) begin
        credit_next = credit[e] + 1'b1;
      end else if (take[e] && !credit_returned[e]) begin
        credit_next = credit[e] - 1'b1;
      end
      hold_next = hold[e];
      if (take[e]) begin
        hold_next = HOLD_START;
      end else if (hold[e] != '0) begin
        hold_next = hold[e] - 1'b1;
      end
    end

    assign ready_next[e] = (credit_next != '0) && (hold_next == '0);

    // The credit and hold tests are registered a cycle ahead, which keeps
    // them off the 24-way choice.
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit[e]  <= SLOT_COUNT;
        hold[e]    <= '0;
        ready_q[e] <= 1'b1;
      end else begin
        credit[e]  <= credit_next;
        hold[e]    <= hold_next;
        ready_q[e] <= ready_next[e];
      end
    end

    assign eligible[e] = ready_q[e] && !take[e];

    always_ff @(posedge core_clk) begin
      if (!core_reset && reset_seen) begin
        assert (!(take[e] && credit[e] == '0));
        assert (!(credit_returned[e] && !take[e] && credit[e] == SLOT_COUNT));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine choice for the next transfer
  // --------------------------------------------------------------------------
  // Both outcomes of the current cycle are prepared from registers, and the
  // late desc_valid only selects between them in a few registers. The
  // round robin runs from the last engine that took a descriptor.
  logic [ENGINES-1:0]     next_onehot;
  logic [ENGINE_ID_W-1:0] next_index;
  logic [ENGINES-1:0]     last_onehot;
  logic [ENGINES-1:0]     last_taken;
  logic [ENGINES-1:0]     idle_choice;
  logic [ENGINES-1:0]     taken_choice;
  logic                   transfer;
  logic                   load_enable;

  assign last_taken = input_valid ? input_onehot : last_onehot;

  subid_round_robin #(.WIDTH(ENGINES)) u_idle_choice (
    .request (eligible),
    .last    (last_taken),
    .grant   (idle_choice)
  );

  subid_round_robin #(.WIDTH(ENGINES)) u_taken_choice (
    .request (eligible & ~next_onehot),
    .last    (next_onehot),
    .grant   (taken_choice)
  );

  // The engine number is encoded from the registered choice, a cycle
  // before the input register takes it.
  always_comb begin
    next_index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      next_index = next_index | (next_onehot[e] ? ENGINE_ID_W'(e) : '0);
    end
  end

  assign transfer = desc_valid && desc_ready;

  // desc_ready and load_enable are equal copies, so that the port is driven
  // by a register of its own.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_onehot <= '0;
      last_onehot <= '0;
      desc_ready  <= 1'b0;
      load_enable <= 1'b0;
    end else begin
      last_onehot <= last_taken;
      if (transfer) begin
        next_onehot <= taken_choice;
        desc_ready  <= table_ready && (|taken_choice);
        load_enable <= table_ready && (|taken_choice);
      end else begin
        next_onehot <= idle_choice;
        desc_ready  <= table_ready && (|idle_choice);
        load_enable <= table_ready && (|idle_choice);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor input register
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_enable) begin
      input_engine <= next_index;
      input_onehot <= next_onehot;
    end
  end

  subid_payload_register #(
    .WIDTH (TAP_W)
  ) u_input_data (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load_enable),
    .d        (desc_data[TAP_W-1:0]),
    .q        (input_data)
  );

  assign count_descriptor = input_valid;

  // --------------------------------------------------------------------------
  // Broadcast registers, one copy a column
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_column
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        tap_valid[c] <= 1'b0;
      end else begin
        tap_valid[c] <= input_valid;
      end
    end

    subid_payload_register #(
      .WIDTH (ENGINE_ID_W + TAP_W)
    ) u_tap (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (input_valid),
      .d        ({input_engine, input_data}),
      .q        ({tap_engine[c], tap_data[c]})
    );
  end

endmodule
