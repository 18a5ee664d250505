// ============================================================================
// fourstate_top_tb.sv : known control outputs of the top after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_top_tb;

  import subid_pkg::*;

  localparam logic [5:0]  NODE_ID              = 6'h01;
  localparam real         CORE_PERIOD_NS       = 0.709;
  localparam real         RING_PERIOD_NS       = 4.0;
  localparam int          CORE_RESET_CYCLES    = 8;
  localparam int          RING_RESET_CYCLES    = 6;
  localparam int          CORE_SETTLE_CYCLES   = 8;
  localparam int          RING_SETTLE_CYCLES   = 5;
  localparam int          READY_LIMIT          = 1000;
  localparam int          RING_ANSWER_LIMIT    = 200;
  localparam int          WATCHDOG_CYCLES      = 20000;
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_BUCKET_RATE  = 16'h0100;
  localparam logic [15:0] ADDRESS_BUCKET_BURST = 16'h0101;
  localparam logic [31:0] ID_VALUE             = 32'h5B1D_0001;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                core_clk;
  logic                ring_clk;
  logic                core_rst_n;
  logic                ring_rst_n;
  logic                desc_valid;
  logic                desc_ready;
  logic [DESC_W-1:0]   desc_data;
  logic                result_valid;
  logic                result_ready;
  logic [RESULT_W-1:0] result_data;
  logic                punt_valid;
  logic                punt_ready;
  logic [PUNT_W-1:0]   punt_data;
  logic                ring_in_valid;
  logic [FLIT_W-1:0]   ring_in_data;
  logic                ring_out_valid;
  logic [FLIT_W-1:0]   ring_out_data;
  logic [33:0]         scan_out;

  subid_top #(
    .NODE_ID (NODE_ID)
  ) dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .punt_valid     (punt_valid),
    .punt_ready     (punt_ready),
    .punt_data      (punt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (34'd0),
    .scan_out       (scan_out)
  );

  // The ring clock starts at an odd offset, since the clocks are
  // asynchronous.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.137;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Checks in every cycle
  // --------------------------------------------------------------------------
  // The slices' control ports are checked as well, since they are the
  // outputs of the other level.
  int  core_cycle   = 0;
  int  ring_cycle   = 0;
  bit  core_checked = 0;
  bit  ring_checked = 0;
  int  core_from    = 0;
  int  ring_from    = 0;
  int  unknown_seen = 0;
  int  results_seen = 0;
  int  punts_seen   = 0;

  function automatic void unknown(input string name);
    unknown_seen++;
    if (unknown_seen <= 10)
      $display("FAIL unknown: %s at core cycle %0d, ring cycle %0d", name, core_cycle, ring_cycle);
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_checked) begin
      if ($isunknown(desc_ready))
        unknown("desc_ready");
      if ($isunknown(result_valid))
        unknown("result_valid");
      if ($isunknown(punt_valid))
        unknown("punt_valid");
      if (result_valid === 1'b1 && $isunknown(result_data))
        unknown($sformatf("result_data while valid (%h)", result_data));
      if (punt_valid === 1'b1 && $isunknown(punt_data))
        unknown($sformatf("punt_data while valid (%h)", punt_data));
      if ($isunknown(dut.credit_return))
        unknown("slice credit_return");
      if ($isunknown(dut.lookup_req_valid_north) || $isunknown(dut.lookup_req_valid_south))
        unknown("slice lookup_req_valid");
      if ($isunknown(dut.bank_rsp_valid_north) || $isunknown(dut.bank_rsp_valid_south))
        unknown("slice bank_rsp_valid");
      if ($isunknown(dut.engine_result_valid))
        unknown("slice engine_result_valid");
      if ($isunknown(dut.sweep_done))
        unknown("slice cfg_sweep_done");
    end
    if (result_valid === 1'b1 && result_ready)
      results_seen++;
    if (punt_valid === 1'b1 && punt_ready)
      punts_seen++;
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_checked && $isunknown(ring_out_valid))
      unknown("ring_out_valid");
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int          failures     = 0;
  int          core_release = 0;
  logic [5:0]  serial       = '0;
  logic [15:0] next_tag     = '0;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic verdict(input bit passed, input string text);
    if (passed) begin
      $display("PASS %s", text);
    end else begin
      $display("FAIL %s", text);
      failures++;
    end
  endtask

  task automatic wait_ready(input string name);
    int waited;
    waited = 0;
    while (desc_ready !== 1'b1 && waited < READY_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    verdict(desc_ready === 1'b1, $sformatf("%s: desc_ready %0d cycles after core_rst_n rose",
                                           name, core_cycle - core_release));
  endtask

  // One access in an empty ring slot, answered in a later slot. An error
  // answer, given while the node does not yet see the table ready, is
  // retried.
  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    int tries;
    int waited;
    bit answered;
    tries  = 0;
    status = S_ERROR;
    value  = '0;
    do begin
      serial++;
      ring_in_valid = 1'b1;
      ring_in_data  = {serial, data, address, S_OK, NODE_ID, kind};
      ring_cycles(1);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
      waited        = 0;
      answered      = 0;
      while (!answered && waited < RING_ANSWER_LIMIT) begin
        if (ring_out_valid === 1'b1 && ring_out_data[RF_KIND +: 2] == K_RESPONSE
            && ring_out_data[RF_SEQUENCE +: 6] == serial) begin
          answered = 1;
          status   = ring_out_data[RF_STATUS +: 2];
          value    = ring_out_data[RF_DATA +: 32];
        end
        ring_cycles(1);
        waited++;
      end
      tries++;
    end while (answered && status == S_ERROR && tries < 20);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(K_WRITE, address, data, status, value);
    verdict(status == S_OK, $sformatf("ring write of %h: status %0d", address, status));
  endtask

  task automatic send(input int count, input int port_spread);
    logic [DESC_W-1:0] descriptor;
    bit                accepted;
    for (int i = 0; i < count; i++) begin
      descriptor                       = '0;
      descriptor[D_TAG +: 16]          = next_tag;
      descriptor[D_PORT +: 6]          = 6'(i % port_spread);
      descriptor[D_OUTER_VLAN +: 12]   = 12'h100 + 12'(i);
      descriptor[D_INNER_VLAN +: 12]   = 12'h200 + 12'(i);
      descriptor[D_MAC +: 48]          = 48'h0200_0000_0000 + 48'(i);
      descriptor[D_FLAGS + F_OPTION82] = i[0];
      descriptor[D_CIRCUIT_LEN +: 6]   = 6'd4;
      descriptor[D_CIRCUIT_ID +: 32]   = 32'h6574_6830 + 32'(i);
      desc_valid = 1'b1;
      desc_data  = descriptor;
      do begin
        accepted = desc_ready === 1'b1;
        core_cycles(1);
      end while (!accepted);
      next_tag++;
    end
    desc_valid = 1'b0;
    desc_data  = '0;
  endtask

  // Ready outputs of the receivers change every few cycles
  initial begin
    result_ready = 1'b1;
    punt_ready   = 1'b1;
    forever begin
      core_cycles(3);
      result_ready = ~result_ready | (core_cycle % 7 == 0);
      punt_ready   = (core_cycle % 5) != 0;
    end
  end

  initial begin
    core_cycles(WATCHDOG_CYCLES);
    $error("FOURSTATE FAIL subid_top: watchdog at core cycle %0d", core_cycle);
    $finish;
  end

  initial begin
    logic [1:0]  status;
    logic [31:0] value;
    int          results_before;

    desc_valid    = 1'b0;
    desc_data     = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;

    // Both resets, with every register unknown before them. The checks start
    // once each pin has been low long enough to pass its synchronizer and
    // the registers behind it.
    fork
      begin
        core_cycles(CORE_SETTLE_CYCLES);
        core_from    = core_cycle;
        core_checked = 1;
      end
      begin
        ring_cycles(RING_SETTLE_CYCLES);
        ring_from    = ring_cycle;
        ring_checked = 1;
      end
      begin
        ring_cycles(RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
      end
      begin
        core_cycles(CORE_RESET_CYCLES);
        core_rst_n   = 1'b1;
        core_release = core_cycle;
      end
    join
    wait_ready("first reset");

    // Idle, then a register read and the bucket of port 0 filled
    core_cycles(200);
    ring_access(K_READ, ADDRESS_ID, '0, status, value);
    verdict(status == S_OK && value == ID_VALUE, $sformatf("ring read of ID: status %0d, value %h", status, value));
    ring_write(ADDRESS_BUCKET_RATE, 32'h0000_FFFF);
    ring_write(ADDRESS_BUCKET_BURST, 32'h00FF_FFFF);
    core_cycles(130);

    // A little traffic: port 0 punts and port 1 drops
    send(24, 2);
    core_cycles(300);
    verdict(results_seen == 24, $sformatf("results after the first reset: %0d of 24", results_seen));
    verdict(punts_seen == 12, $sformatf("punt records: %0d of 12", punts_seen));

    // Core reset in mid-traffic, then traffic again
    fork
      send(24, 2);
      begin
        core_cycles(10);
        core_rst_n   = 1'b0;
        core_cycles(3);
        core_rst_n   = 1'b1;
        core_release = core_cycle;
        core_cycles(5);
        verdict(desc_ready === 1'b0 && result_valid === 1'b0 && punt_valid === 1'b0,
                "desc_ready, result_valid and punt_valid low in the core reset");
        wait_ready("core reset in mid-traffic");
      end
    join
    core_cycles(300);
    results_before = results_seen;
    send(12, 4);
    core_cycles(300);
    verdict(results_seen - results_before == 12,
            $sformatf("results after the core reset: %0d of 12", results_seen - results_before));

    // Ring reset alone, then a register read
    ring_rst_n = 1'b0;
    ring_cycles(RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
    ring_cycles(10);
    ring_access(K_READ, ADDRESS_ID, '0, status, value);
    verdict(status == S_OK && value == ID_VALUE,
            $sformatf("ring read after the ring reset: status %0d, value %h", status, value));

    verdict(unknown_seen == 0,
            $sformatf("control outputs known from core cycle %0d to %0d and ring cycle %0d to %0d (%0d unknown)",
                      core_from, core_cycle, ring_from, ring_cycle, unknown_seen));
    if (failures == 0) begin
      $display("FOURSTATE PASS subid_top");
    end else begin
      $error("FOURSTATE FAIL subid_top: %0d failures", failures);
    end
    $finish;
  end

endmodule
