// ============================================================================
// fourstate_slice_tb.sv : known control outputs of the slice after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_slice_tb;

  import subid_pkg::*;

  localparam int         ENGINES        = 3;
  localparam logic [2:0] SLICE_ID       = 3'd2;
  localparam real        PERIOD_NS      = 0.709;
  localparam int         RESET_CYCLES   = 40;
  localparam int         SETTLE_CYCLES  = 4;
  localparam int         SWEEP_LIMIT    = 400;
  localparam int         BATCH          = 12;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                       core_clk;
  logic                       rst_n;
  logic                       tap_valid;
  logic [ENGINE_ID_W-1:0]     tap_engine;
  logic [TAP_W-1:0]           tap_data;
  logic [ENGINES-1:0]         credit_return;
  logic                       lookup_req_valid;
  logic                       lookup_req_valid_south;
  logic [2:0]                 lookup_req_bank;
  logic [2:0]                 lookup_req_bank_south;
  logic [LOOKUP_REQ_W-1:0]    lookup_req_data;
  logic                       lookup_req_credit;
  logic                       lookup_rsp_valid;
  logic [LOOKUP_RSP_W-1:0]    lookup_rsp_data;
  logic                       bank_req_valid;
  logic                       bank_req_write;
  logic [2:0]                 bank_req_slice;
  logic [LOOKUP_REQ_W-1:0]    bank_req_data;
  logic                       bank_rsp_valid;
  logic                       bank_rsp_valid_south;
  logic [2:0]                 bank_rsp_slice;
  logic [2:0]                 bank_rsp_slice_south;
  logic [LOOKUP_RSP_W-1:0]    bank_rsp_data;
  logic                       engine_result_valid;
  logic [ENGINE_RESULT_W-1:0] engine_result_data;
  logic                       engine_result_credit;
  logic                       cfg_sweep_done;
  logic [3:0]                 scan_out;

  subid_slice #(
    .ENGINES_PER_SLICE (ENGINES)
  ) dut (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .slice_id             (SLICE_ID),
    .tap_valid            (tap_valid),
    .tap_engine           (tap_engine),
    .tap_data             (tap_data),
    .credit_return        (credit_return),
    .lookup_req_valid_north (lookup_req_valid),
    .lookup_req_valid_south (lookup_req_valid_south),
    .lookup_req_bank_north  (lookup_req_bank),
    .lookup_req_bank_south  (lookup_req_bank_south),
    .lookup_req_data      (lookup_req_data),
    .lookup_req_credit    (lookup_req_credit),
    .lookup_rsp_valid     (lookup_rsp_valid),
    .lookup_rsp_data      (lookup_rsp_data),
    .bank_req_valid       (bank_req_valid),
    .bank_req_write       (bank_req_write),
    .bank_req_slice       (bank_req_slice),
    .bank_req_data        (bank_req_data),
    .bank_rsp_valid_north (bank_rsp_valid),
    .bank_rsp_valid_south (bank_rsp_valid_south),
    .bank_rsp_slice_north (bank_rsp_slice),
    .bank_rsp_slice_south (bank_rsp_slice_south),
    .bank_rsp_data        (bank_rsp_data),
    .engine_result_valid  (engine_result_valid),
    .engine_result_data   (engine_result_data),
    .engine_result_credit (engine_result_credit),
    .cfg_valid            (1'b0),
    .cfg_command          ('0),
    .cfg_data             ('0),
    .cfg_sweep_done       (cfg_sweep_done),
    .scan_en              (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Loopback of the top's crossbars and result chain
  // --------------------------------------------------------------------------
  // Every lookup goes to this slice's own bank, and each request and result
  // returns its credit a cycle after it is taken.
  logic lookup_taken;
  logic result_taken;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_req_valid       <= 1'b0;
      lookup_rsp_valid     <= 1'b0;
      lookup_taken         <= 1'b0;
      lookup_req_credit    <= 1'b0;
      result_taken         <= 1'b0;
      engine_result_credit <= 1'b0;
    end else begin
      bank_req_valid       <= lookup_req_valid;
      lookup_rsp_valid     <= bank_rsp_valid && bank_rsp_slice == SLICE_ID;
      lookup_taken         <= lookup_req_valid;
      lookup_req_credit    <= lookup_taken;
      result_taken         <= engine_result_valid;
      engine_result_credit <= result_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_req_write  <= 1'b0;
    bank_req_slice  <= SLICE_ID;
    bank_req_data   <= lookup_req_data;
    lookup_rsp_data <= bank_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Checks in every cycle
  // --------------------------------------------------------------------------
  int cycle        = 0;
  int check_from   = -1;
  int unknown_seen = 0;
  int credits_seen = 0;
  int results_seen = 0;

  function automatic void unknown(input string name);
    unknown_seen++;
    if (unknown_seen <= 10)
      $display("FAIL unknown: %s at cycle %0d", name, cycle);
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (check_from >= 0 && cycle >= check_from) begin
      if ($isunknown(credit_return))
        unknown("credit_return");
      if ($isunknown(lookup_req_valid))
        unknown("lookup_req_valid");
      if ($isunknown(bank_rsp_valid))
        unknown("bank_rsp_valid");
      if ($isunknown(engine_result_valid))
        unknown("engine_result_valid");
      if ($isunknown(cfg_sweep_done))
        unknown("cfg_sweep_done");
      if (lookup_req_valid === 1'b1 && $isunknown({lookup_req_bank, lookup_req_data}))
        unknown("lookup_req_data while valid");
      if (bank_rsp_valid === 1'b1 && $isunknown({bank_rsp_slice, bank_rsp_data}))
        unknown("bank_rsp_data while valid");
      if (engine_result_valid === 1'b1 && $isunknown(engine_result_data))
        unknown("engine_result_data while valid");
    end
    if (credit_return !== '0)
      credits_seen += $countones(credit_return);
    if (engine_result_valid === 1'b1)
      results_seen++;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int failures = 0;

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Three cycles apart and one engine after another, so each engine takes a
  // descriptor every nine cycles and holds at most four.
  task automatic send_batch(input int first_tag);
    logic [TAP_W-1:0] descriptor;
    for (int i = 0; i < BATCH; i++) begin
      descriptor                       = '0;
      descriptor[D_TAG +: 16]          = 16'(first_tag + i);
      descriptor[D_PORT +: 6]          = 6'(i);
      descriptor[D_OUTER_VLAN +: 12]   = 12'h100 + 12'(i);
      descriptor[D_INNER_VLAN +: 12]   = 12'h200 + 12'(i);
      descriptor[D_MAC +: 48]          = 48'h0200_0000_0000 + 48'(i);
      descriptor[D_FLAGS + F_OPTION82] = i[0];
      descriptor[D_CIRCUIT_LEN +: 6]   = 6'd4;
      descriptor[D_CIRCUIT_ID +: 32]   = 32'h6574_6830 + 32'(i);
      tap_valid  = 1'b1;
      tap_engine = ENGINE_ID_W'(SLICE_ID) * ENGINE_ID_W'(ENGINES) + ENGINE_ID_W'(i % ENGINES);
      tap_data   = descriptor;
      cycles(1);
      tap_valid  = 1'b0;
      cycles(2);
    end
  endtask

  task automatic expect_count(input string name, input int seen, input int wanted);
    if (seen == wanted) begin
      $display("PASS %s: %0d", name, seen);
    end else begin
      $display("FAIL %s: %0d, expected %0d", name, seen, wanted);
      failures++;
    end
  endtask

  initial begin
    int waited;

    tap_valid  = 1'b0;
    tap_engine = '0;
    tap_data   = '0;
    rst_n      = 1'b0;

    // Reset, with every register unknown before it
    check_from = SETTLE_CYCLES;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;

    // Sweep, then idle
    waited = 0;
    while (cfg_sweep_done !== 1'b1 && waited < SWEEP_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (cfg_sweep_done === 1'b1) begin
      $display("PASS sweep done: %0d cycles after reset", waited);
    end else begin
      $display("FAIL sweep done: not seen in %0d cycles", SWEEP_LIMIT);
      failures++;
    end
    cycles(100);

    // A little traffic, twice
    send_batch(16'h0100);
    cycles(100);
    send_batch(16'h0200);
    cycles(150);

    expect_count("results", results_seen, 2 * BATCH);
    expect_count("credits returned", credits_seen, 2 * BATCH);
    if (unknown_seen == 0) begin
      $display("PASS control outputs known from cycle %0d to %0d", check_from, cycle);
    end else begin
      $display("FAIL control outputs unknown in %0d checks", unknown_seen);
      failures++;
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS subid_slice");
    end else begin
      $error("FOURSTATE FAIL subid_slice: %0d failures", failures);
    end
    $finish;
  end

endmodule
