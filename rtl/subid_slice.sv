// ============================================================================
// subid_slice.sv : lookup engines and one table bank
// ============================================================================

module subid_slice
  import subid_pkg::*;
#(
  parameter int ENGINES_PER_SLICE = SLICE_ENGINES
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic [2:0]                   slice_id,

  input  logic                         tap_valid,
  input  logic [ENGINE_ID_W-1:0]       tap_engine,
  input  logic [TAP_W-1:0]             tap_data,
  output logic [ENGINES_PER_SLICE-1:0] credit_return,

  output logic                         lookup_req_valid_north,
  output logic                         lookup_req_valid_south,
  output logic [2:0]                   lookup_req_bank_north,
  output logic [2:0]                   lookup_req_bank_south,
  output logic [LOOKUP_REQ_W-1:0]      lookup_req_data,
  input  logic                         lookup_req_credit,
  input  logic                         lookup_rsp_valid,
  input  logic [LOOKUP_RSP_W-1:0]      lookup_rsp_data,

  input  logic                         bank_req_valid,
  input  logic                         bank_req_write,
  input  logic [2:0]                   bank_req_slice,
  input  logic [LOOKUP_REQ_W-1:0]      bank_req_data,
  output logic                         bank_rsp_valid_north,
  output logic                         bank_rsp_valid_south,
  output logic [2:0]                   bank_rsp_slice_north,
  output logic [2:0]                   bank_rsp_slice_south,
  output logic [LOOKUP_RSP_W-1:0]      bank_rsp_data,

  output logic                         engine_result_valid,
  output logic [ENGINE_RESULT_W-1:0]   engine_result_data,
  input  logic                         engine_result_credit,

  input  logic                         cfg_valid,
  input  logic [CFG_COMMAND_W-1:0]     cfg_command,
  input  logic [CFG_DATA_W-1:0]        cfg_data,
  output logic                         cfg_sweep_done,

  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  localparam int ENGINES   = ENGINES_PER_SLICE;
  localparam int REQUEST_W = 6 + LOOKUP_REQ_W;

  assign scan_out = '0;

  // ==========================================================================
  // Position and descriptor tap (input registers)
  // ==========================================================================
  logic [2:0]             position;
  logic                   descriptor_valid;
  logic [ENGINE_ID_W-1:0] descriptor_engine;
  logic [TAP_W-1:0]       descriptor_data;

  // The tied position is registered like every other input, so that no
  // port reaches the engines' capture logic directly.
  always_ff @(posedge core_clk) begin
    position <= slice_id;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= tap_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    descriptor_engine <= tap_engine;
    descriptor_data   <= tap_data;
  end

  // ==========================================================================
  // Response register (edge 8)
  // ==========================================================================
  logic                    response_valid;
  logic [LOOKUP_RSP_W-1:0] response_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lookup_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    response_data <= lookup_rsp_data;
  end

  // ==========================================================================
  // Engines
  // ==========================================================================
  logic [ENGINES-1:0]                      request_valid;
  logic [ENGINES-1:0]                      request_ready;
  logic [ENGINES-1:0][1:0]                 request_slot;
  logic [ENGINES-1:0][2:0]                 request_template;
  logic [ENGINES-1:0][KEY_W-1:0]           request_key;
  logic [ENGINES-1:0][2:0]                 request_bank;
  logic [ENGINES-1:0][REQUEST_W-1:0]       request_offer;
  logic [ENGINES-1:0]                      result_valid;
  logic [ENGINES-1:0]                      result_ready;
  logic [ENGINES-1:0][ENGINE_RESULT_W-1:0] result_data;
  logic [ENGINES-1:0]                      engine_credit;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [ENGINE_ID_W-1:0] engine_id;
    logic                   engine_response;

    assign engine_id       = ENGINE_ID_W'(position) * ENGINE_ID_W'(ENGINES) + ENGINE_ID_W'(engine);
    assign engine_response = response_valid & (response_data[LOOKUP_RSP_W-1 -: 2] == 2'(engine));

    subid_engine u_engine (
      .core_clk            (core_clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .slice_id            (position),
      .engine_id           (engine_id),
      .tap_valid           (descriptor_valid),
      .tap_engine          (descriptor_engine),
      .tap_data            (descriptor_data),
      .request_valid       (request_valid[engine]),
      .request_ready       (request_ready[engine]),
      .request_slot        (request_slot[engine]),
      .request_template    (request_template[engine]),
      .request_key         (request_key[engine]),
      .request_bank        (request_bank[engine]),
      .response_valid      (engine_response),
      .response_slot       (response_data[LOOKUP_RSP_W-3 -: 2]),
      .response_hit        (response_data[E_KEY]),
      .response_subscriber (response_data[E_KEY-1:E_SUBSCRIBER]),
      .response_profile    (response_data[E_SUBSCRIBER-1:E_PROFILE]),
      .response_spare      (response_data[E_SPARE]),
      .result_valid        (result_valid[engine]),
      .result_ready        (result_ready[engine]),
      .result_data         (result_data[engine]),
      .credit_return       (engine_credit[engine])
    );

    // {bank twice, id = {local engine, slot}, template, key}
    assign request_offer[engine] = {request_bank[engine],
                                    request_bank[engine],
                                    2'(engine),
                                    request_slot[engine],
                                    request_template[engine],
                                    request_key[engine][KEY_W-1:KEY_UNSENT_W]};
  end

  // ==========================================================================
  // Request merge (edge 0)
  // ==========================================================================
  // Valid and bank leave in two copies, one for each crossbar half, and
  // synthesis keeps equal registers apart (tools/synth.tcl), so both stay.
  subid_slice_merge #(
    .SOURCES (ENGINES),
    .WIDTH   (REQUEST_W),
    .CREDITS (4),
    .COPIES  (2)
  ) u_request_merge (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .offer_valid  (request_valid),
    .offer_data   (request_offer),
    .offer_ready  (request_ready),
    .credit       (lookup_req_credit),
    .merged_valid ({lookup_req_valid_south, lookup_req_valid_north}),
    .merged_data  ({lookup_req_bank_south, lookup_req_bank_north, lookup_req_data})
  );

  // ==========================================================================
  // Result merge
  // ==========================================================================
  subid_slice_merge #(
    .SOURCES (ENGINES),
    .WIDTH   (ENGINE_RESULT_W),
    .CREDITS (4)
  ) u_result_merge (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .offer_valid  (result_valid),
    .offer_data   (result_data),
    .offer_ready  (result_ready),
    .credit       (engine_result_credit),
    .merged_valid (engine_result_valid),
    .merged_data  (engine_result_data)
  );

  // ==========================================================================
  // Slot credits to the dispatcher
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= engine_credit;
    end
  end

  // ==========================================================================
  // Table bank
  // ==========================================================================
  subid_bank u_bank (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bank_req_valid       (bank_req_valid),
    .bank_req_write       (bank_req_write),
    .bank_req_slice       (bank_req_slice),
    .bank_req_data        (bank_req_data),
    .cfg_valid            (cfg_valid),
    .cfg_command          (cfg_command),
    .cfg_data             (cfg_data),
    .bank_rsp_valid_north (bank_rsp_valid_north),
    .bank_rsp_valid_south (bank_rsp_valid_south),
    .bank_rsp_slice_north (bank_rsp_slice_north),
    .bank_rsp_slice_south (bank_rsp_slice_south),
    .bank_rsp_data        (bank_rsp_data),
    .cfg_sweep_done       (cfg_sweep_done)
  );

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

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_key_check
    unsent_key_zero : assert property (@(posedge core_clk) disable iff (!rst_n)
                                       request_valid[engine] |-> request_key[engine][KEY_UNSENT_W-1:0] == '0);
  end

  response_engine : assert property (@(posedge core_clk) disable iff (!rst_n)
                                     reset_seen && response_valid |-> response_data[LOOKUP_RSP_W-1 -: 2] < 2'(ENGINES));

endmodule
