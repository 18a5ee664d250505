// ============================================================================
// subid_result_merge.sv : result merge, punt decision and output ports
// ============================================================================

module subid_result_merge (
  input  logic                                       core_clk,
  input  logic                                       core_reset,
  input  logic                                       scan_en,

  input  logic [1:0]                                 chain_valid,
  input  logic [1:0][subid_pkg::ENGINE_RESULT_W-1:0] chain_data,
  output logic [1:0]                                 chain_ready,

  output logic                                       result_valid,
  input  logic                                       result_ready,
  output logic [subid_pkg::RESULT_W-1:0]             result_data,
  output logic                                       punt_valid,
  input  logic                                       punt_ready,
  output logic [subid_pkg::PUNT_W-1:0]               punt_data,

  output logic                                       count_result,
  output logic                                       count_punt,
  output logic                                       count_drop,

  input  logic                                       bucket_write_valid,
  input  logic                                       bucket_write_burst,
  input  logic [5:0]                                 bucket_write_port,
  input  logic [23:0]                                bucket_write_data,
  input  logic [5:0]                                 bucket_read_port,
  output logic [23:0]                                bucket_read_level
);

  import subid_pkg::*;

  // --------------------------------------------------------------------------
  // Chain inputs
  // --------------------------------------------------------------------------
  logic [1:0]                      head_valid;
  logic [1:0][ENGINE_RESULT_W-1:0] head_data;
  logic [1:0]                      head_pop;

  for (genvar c = 0; c < 2; c++) begin : g_chain
    subid_result_chain_skid u_input (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .in_valid   (chain_valid[c]),
      .in_data    (chain_data[c]),
      .in_ready   (chain_ready[c]),
      .head_valid (head_valid[c]),
      .head_data  (head_data[c]),
      .pop        (head_pop[c])
    );
  end

  // --------------------------------------------------------------------------
  // Merge register, round robin between the chains
  // --------------------------------------------------------------------------
  logic                       merge_valid;
  logic [ENGINE_RESULT_W-1:0] merge_data;
  logic                       merge_load;
  logic                       merge_advance;
  logic                       last_chain;
  logic                       take_chain;
  logic                       skid_valid;

  assign merge_advance = merge_valid && !skid_valid;
  assign merge_load    = (!merge_valid || merge_advance) && (|head_valid);
  assign take_chain    = head_valid[1] && (!head_valid[0] || !last_chain);
  assign head_pop[0]   = merge_load && !take_chain;
  assign head_pop[1]   = merge_load && take_chain;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      merge_valid <= 1'b0;
      last_chain  <= 1'b0;
    end else begin
      if (merge_load) begin
        merge_valid <= 1'b1;
        last_chain  <= take_chain;
      end else if (merge_advance) begin
        merge_valid <= 1'b0;
      end
    end
  end

  subid_payload_register #(
    .WIDTH (ENGINE_RESULT_W)
  ) u_merge (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (merge_load),
    .d        (head_data[take_chain]),
    .q        (merge_data)
  );

  // --------------------------------------------------------------------------
  // Forward, punt or drop
  // --------------------------------------------------------------------------
  logic        known;
  logic [5:0]  port;
  logic [1:0]  reason;
  logic        token;
  logic        punt_full;
  logic        punt_allowed;
  logic        punt;
  logic        drop;
  logic [1:0]  action;
  logic [2:0]  template_tag;
  logic [19:0] subscriber;
  logic [14:0] profile;

  logic [RESULT_W-1:0] result_word;
  logic [PUNT_W-1:0]   punt_word;

  assign known        = merge_data[ER_KNOWN];
  assign port         = merge_data[ER_PORT +: 6];
  assign reason       = known ? R_NONE : merge_data[ER_REASON +: 2];
  assign punt_allowed = token && !punt_full;

  assign punt = merge_advance && !known && punt_allowed;
  assign drop = merge_advance && !known && !punt_allowed;

  always_comb begin
    if (known) begin
      action       = A_FORWARD;
      template_tag = {1'b0, merge_data[ER_TEMPLATE +: 2]};
      subscriber   = merge_data[ER_SUBSCRIBER +: 20];
      profile      = merge_data[ER_PROFILE +: 15];
    end else begin
      action       = punt_allowed ? A_PUNT : A_DROP;
      template_tag = 3'd7;
      subscriber   = '0;
      profile      = '0;
    end
  end

  assign result_word = {16'd0, reason, profile, subscriber, port, template_tag, action,
                        merge_data[ER_TAG +: 16]};

  assign punt_word = {merge_data[ER_MAC +: 48], merge_data[ER_INNER_VLAN +: 12],
                      merge_data[ER_OUTER_VLAN +: 12], reason, port, merge_data[ER_TAG +: 16]};

  subid_token_buckets u_buckets (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .check_port  (port),
    .check_token (token),
    .take        (punt),
    .write_valid (bucket_write_valid),
    .write_burst (bucket_write_burst),
    .write_port  (bucket_write_port),
    .write_data  (bucket_write_data),
    .read_port   (bucket_read_port),
    .read_level  (bucket_read_level)
  );

  // --------------------------------------------------------------------------
  // Result port, output register and skid register
  // --------------------------------------------------------------------------
  // result_ready only enables clocks and steers the valid bits, so the
  // port's input path stays short.
  logic                out_free;
  logic                out_punt;
  logic                skid_punt;
  logic [RESULT_W-1:0] skid_data;
  logic                result_sent;

  assign out_free    = !result_valid || result_ready;
  assign result_sent = result_valid && result_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (out_free) begin
      result_valid <= skid_valid || merge_advance;
      skid_valid   <= 1'b0;
    end else if (merge_advance) begin
      skid_valid   <= 1'b1;
    end
  end

  subid_payload_register #(
    .WIDTH (RESULT_W + 1)
  ) u_out (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (out_free && (skid_valid || merge_advance)),
    .d        (skid_valid ? {skid_punt, skid_data} : {punt, result_word}),
    .q        ({out_punt, result_data})
  );

  subid_payload_register #(
    .WIDTH (RESULT_W + 1)
  ) u_skid (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (!out_free && merge_advance),
    .d        ({punt, result_word}),
    .q        ({skid_punt, skid_data})
  );

  // --------------------------------------------------------------------------
  // Punt queue
  // --------------------------------------------------------------------------
  subid_punt_queue u_punt_queue (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .push        (punt),
    .push_data   (punt_word),
    .full        (punt_full),
    .result_sent (result_sent && out_punt),
    .punt_valid  (punt_valid),
    .punt_ready  (punt_ready),
    .punt_data   (punt_data)
  );

  // --------------------------------------------------------------------------
  // Counter pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_result <= 1'b0;
      count_punt   <= 1'b0;
      count_drop   <= 1'b0;
    end else begin
      count_result <= result_sent;
      count_punt   <= punt_valid && punt_ready;
      count_drop   <= drop;
    end
  end

endmodule
