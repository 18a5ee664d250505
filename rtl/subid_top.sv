// ============================================================================
// subid_top.sv : subscriber identification block, top level
// ============================================================================

module subid_top #(
  parameter int         ENGINES_PER_SLICE = subid_pkg::SLICE_ENGINES,
  parameter logic [5:0] NODE_ID           = 6'h01
) (
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,

  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [subid_pkg::DESC_W-1:0]  desc_data,

  output logic                          result_valid,
  input  logic                          result_ready,
  output logic [subid_pkg::RESULT_W-1:0] result_data,

  output logic                          punt_valid,
  input  logic                          punt_ready,
  output logic [subid_pkg::PUNT_W-1:0]  punt_data,

  input  logic                          ring_in_valid,
  input  logic [subid_pkg::FLIT_W-1:0]  ring_in_data,
  output logic                          ring_out_valid,
  output logic [subid_pkg::FLIT_W-1:0]  ring_out_data,

  input  logic                          scan_en,
  input  logic [33:0]                   scan_in,
  output logic [33:0]                   scan_out
);

  import subid_pkg::*;

  localparam int ENGINES = SLICES * ENGINES_PER_SLICE;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic              core_reset;
  logic [SLICES-1:0] slice_rst_n;
  logic              ring_reset;
  logic              ring_reset_in_core;
  logic              core_reset_in_ring;

  subid_reset u_reset (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .core_reset         (core_reset),
    .slice_rst_n        (slice_rst_n),
    .ring_reset         (ring_reset),
    .ring_reset_in_core (ring_reset_in_core),
    .core_reset_in_ring (core_reset_in_ring)
  );

  // Each datapath unit takes the core reset through a register of its own,
  // so that every reset tree stays within the area of its unit. The units
  // leave reset one cycle after the register file and one before the slices.
  logic       dispatch_reset;
  logic       request_reset_north;
  logic       request_reset_south;
  logic       response_reset_north;
  logic       response_reset_south;
  logic [1:0] chain_reset;
  logic       merge_reset;
  logic       config_reset;

  always_ff @(posedge core_clk) begin
    dispatch_reset <= core_reset;
    request_reset_north  <= core_reset;
    request_reset_south  <= core_reset;
    response_reset_north <= core_reset;
    response_reset_south <= core_reset;
    chain_reset    <= {2{core_reset}};
    merge_reset    <= core_reset;
    config_reset   <= core_reset;
  end

  // --------------------------------------------------------------------------
  // Register ring node and register file
  // --------------------------------------------------------------------------
  logic                  ring_request;
  logic [49:0]           ring_request_payload;
  logic                  ring_acknowledge;
  logic [33:0]           ring_response_payload;
  logic                  table_ready_out;
  logic                  table_ready;
  logic                  count_descriptor;
  logic                  count_result;
  logic                  count_punt;
  logic                  count_drop;
  logic                  bucket_write_valid;
  logic                  bucket_write_burst;
  logic [5:0]            bucket_write_port;
  logic [23:0]           bucket_write_data;
  logic [5:0]            bucket_read_port;
  logic [23:0]           bucket_read_level;
  logic                  table_write_valid;
  logic                  table_write_broadcast;
  logic [2:0]            table_write_bank;
  logic                  table_write_done;
  logic                  file_cfg_valid;
  logic [1:0]            file_cfg_command;
  logic [15:0]           file_cfg_data;

  subid_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .core_reset_in_ring  (core_reset_in_ring),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .table_ready_in_ring (table_ready_out),
    .request             (ring_request),
    .request_payload     (ring_request_payload),
    .acknowledge         (ring_acknowledge),
    .response_payload    (ring_response_payload)
  );

  subid_reg_file u_reg_file (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .ring_reset_in_core    (ring_reset_in_core),
    .scan_en               (scan_en),
    .request               (ring_request),
    .request_payload       (ring_request_payload),
    .acknowledge           (ring_acknowledge),
    .response_payload      (ring_response_payload),
    .table_ready_out       (table_ready_out),
    .table_ready           (table_ready),
    .count_descriptor      (count_descriptor),
    .count_result          (count_result),
    .count_punt            (count_punt),
    .count_drop            (count_drop),
    .bucket_write_valid    (bucket_write_valid),
    .bucket_write_burst    (bucket_write_burst),
    .bucket_write_port     (bucket_write_port),
    .bucket_write_data     (bucket_write_data),
    .bucket_read_port      (bucket_read_port),
    .bucket_read_level     (bucket_read_level),
    .table_write_valid     (table_write_valid),
    .table_write_broadcast (table_write_broadcast),
    .table_write_bank      (table_write_bank),
    .table_write_done      (table_write_done),
    .cfg_valid             (file_cfg_valid),
    .cfg_command           (file_cfg_command),
    .cfg_data              (file_cfg_data)
  );

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------
  // One stage takes the register file's beats, and one stage for each row
  // of slices passes them on from the south band to the north. Index 0 is
  // the register file's stage and index r the stage of row r.
  logic [CFG_ROWS:0]                    config_valid;
  logic [CFG_ROWS:0][CFG_COMMAND_W-1:0] config_command;
  logic [CFG_ROWS:0][CFG_DATA_W-1:0]    config_data;

  subid_config_stage u_config_stage_file (
    .core_clk    (core_clk),
    .core_reset  (config_reset),
    .scan_en     (scan_en),
    .in_valid    (file_cfg_valid),
    .in_command  (file_cfg_command),
    .in_data     (file_cfg_data),
    .out_valid   (config_valid[0]),
    .out_command (config_command[0]),
    .out_data    (config_data[0])
  );

  subid_config_stage u_config_stage_row4 (
    .core_clk    (core_clk),
    .core_reset  (config_reset),
    .scan_en     (scan_en),
    .in_valid    (config_valid[0]),
    .in_command  (config_command[0]),
    .in_data     (config_data[0]),
    .out_valid   (config_valid[4]),
    .out_command (config_command[4]),
    .out_data    (config_data[4])
  );

  subid_config_stage u_config_stage_row3 (
    .core_clk    (core_clk),
    .core_reset  (config_reset),
    .scan_en     (scan_en),
    .in_valid    (config_valid[4]),
    .in_command  (config_command[4]),
    .in_data     (config_data[4]),
    .out_valid   (config_valid[3]),
    .out_command (config_command[3]),
    .out_data    (config_data[3])
  );

  subid_config_stage u_config_stage_row2 (
    .core_clk    (core_clk),
    .core_reset  (config_reset),
    .scan_en     (scan_en),
    .in_valid    (config_valid[3]),
    .in_command  (config_command[3]),
    .in_data     (config_data[3]),
    .out_valid   (config_valid[2]),
    .out_command (config_command[2]),
    .out_data    (config_data[2])
  );

  subid_config_stage u_config_stage_row1 (
    .core_clk    (core_clk),
    .core_reset  (config_reset),
    .scan_en     (scan_en),
    .in_valid    (config_valid[2]),
    .in_command  (config_command[2]),
    .in_data     (config_data[2]),
    .out_valid   (config_valid[1]),
    .out_command (config_command[1]),
    .out_data    (config_data[1])
  );

  // --------------------------------------------------------------------------
  // Descriptor dispatch
  // --------------------------------------------------------------------------
  logic [1:0]                  tap_valid;
  logic [1:0][ENGINE_ID_W-1:0] tap_engine;
  logic [1:0][TAP_W-1:0]       tap_data;
  logic [ENGINES-1:0]          credit_return;
  logic [SLICES-1:0]           sweep_done;

  subid_dispatch #(
    .ENGINES_PER_SLICE (ENGINES_PER_SLICE)
  ) u_dispatch (
    .core_clk         (core_clk),
    .core_reset       (dispatch_reset),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .credit_return    (credit_return),
    .sweep_done       (sweep_done),
    .table_ready      (table_ready),
    .count_descriptor (count_descriptor),
    .tap_valid        (tap_valid),
    .tap_engine       (tap_engine),
    .tap_data         (tap_data)
  );

  // --------------------------------------------------------------------------
  // Request and response crossbars, a north and a south half
  // --------------------------------------------------------------------------
  // Each half is a whole switch for its data bits, with its own queues and
  // arbiters, and takes its own copy of the slices' and banks' control. Both
  // halves therefore grant alike in every cycle. The slices take the credit
  // and response valid from the north half, and the banks take valid, write
  // and slice from it. The register file takes the write's done from the
  // south half, which stands beside it in the south band.
  logic [SLICES-1:0]                   lookup_req_valid_north;
  logic [SLICES-1:0]                   lookup_req_valid_south;
  logic [SLICES-1:0][2:0]              lookup_req_bank_north;
  logic [SLICES-1:0][2:0]              lookup_req_bank_south;
  logic [SLICES-1:0][LOOKUP_REQ_W-1:0] lookup_req_data;
  logic [SLICES-1:0]                   lookup_req_credit;
  logic [SLICES-1:0]                   lookup_rsp_valid;
  logic [SLICES-1:0][LOOKUP_RSP_W-1:0] lookup_rsp_data;
  logic [BANKS-1:0]                    bank_req_valid;
  logic [BANKS-1:0]                    bank_req_write;
  logic [BANKS-1:0][2:0]               bank_req_slice;
  logic [BANKS-1:0][LOOKUP_REQ_W-1:0]  bank_req_data;
  logic [BANKS-1:0]                    bank_rsp_valid_north;
  logic [BANKS-1:0]                    bank_rsp_valid_south;
  logic [BANKS-1:0][2:0]               bank_rsp_slice_north;
  logic [BANKS-1:0][2:0]               bank_rsp_slice_south;
  logic [BANKS-1:0][LOOKUP_RSP_W-1:0]  bank_rsp_data;

  // data bits by half
  logic [SLICES-1:0][REQ_NORTH_W-1:0]  lookup_req_data_north;
  logic [SLICES-1:0][REQ_SOUTH_W-1:0]  lookup_req_data_south;
  logic [BANKS-1:0][REQ_NORTH_W-1:0]   bank_req_data_north;
  logic [BANKS-1:0][REQ_SOUTH_W-1:0]   bank_req_data_south;
  logic [BANKS-1:0][RSP_NORTH_W-1:0]   bank_rsp_data_north;
  logic [BANKS-1:0][RSP_SOUTH_W-1:0]   bank_rsp_data_south;
  logic [SLICES-1:0][RSP_NORTH_W-1:0]  lookup_rsp_data_north;
  logic [SLICES-1:0][RSP_SOUTH_W-1:0]  lookup_rsp_data_south;

  for (genvar port = 0; port < SLICES; port++) begin : g_split
    assign lookup_req_data_north[port] = lookup_req_data[port][REQ_NORTH_W-1:0];
    assign lookup_req_data_south[port] = lookup_req_data[port][LOOKUP_REQ_W-1:REQ_NORTH_W];
    assign bank_req_data[port]         = {bank_req_data_south[port], bank_req_data_north[port]};
    assign bank_rsp_data_north[port]   = bank_rsp_data[port][RSP_NORTH_W-1:0];
    assign bank_rsp_data_south[port]   = bank_rsp_data[port][LOOKUP_RSP_W-1:RSP_NORTH_W];
    assign lookup_rsp_data[port]       = {lookup_rsp_data_south[port], lookup_rsp_data_north[port]};
  end

  // table write request, two stages to each half
  logic [2:0]      write_north_valid;
  logic [2:0]      write_north_broadcast;
  logic [2:0][2:0] write_north_bank;
  logic [2:0]      write_south_valid;
  logic [2:0]      write_south_broadcast;
  logic [2:0][2:0] write_south_bank;

  assign write_north_valid[0]     = table_write_valid;
  assign write_north_broadcast[0] = table_write_broadcast;
  assign write_north_bank[0]      = table_write_bank;
  assign write_south_valid[0]     = table_write_valid;
  assign write_south_broadcast[0] = table_write_broadcast;
  assign write_south_bank[0]      = table_write_bank;

  subid_write_request_stage u_write_request_north1 (
    .core_clk      (core_clk),
    .core_reset    (request_reset_north),
    .in_valid      (write_north_valid[0]),
    .in_broadcast  (write_north_broadcast[0]),
    .in_bank       (write_north_bank[0]),
    .out_valid     (write_north_valid[1]),
    .out_broadcast (write_north_broadcast[1]),
    .out_bank      (write_north_bank[1])
  );

  subid_write_request_stage u_write_request_north2 (
    .core_clk      (core_clk),
    .core_reset    (request_reset_north),
    .in_valid      (write_north_valid[1]),
    .in_broadcast  (write_north_broadcast[1]),
    .in_bank       (write_north_bank[1]),
    .out_valid     (write_north_valid[2]),
    .out_broadcast (write_north_broadcast[2]),
    .out_bank      (write_north_bank[2])
  );

  subid_write_request_stage u_write_request_south1 (
    .core_clk      (core_clk),
    .core_reset    (request_reset_south),
    .in_valid      (write_south_valid[0]),
    .in_broadcast  (write_south_broadcast[0]),
    .in_bank       (write_south_bank[0]),
    .out_valid     (write_south_valid[1]),
    .out_broadcast (write_south_broadcast[1]),
    .out_bank      (write_south_bank[1])
  );

  subid_write_request_stage u_write_request_south2 (
    .core_clk      (core_clk),
    .core_reset    (request_reset_south),
    .in_valid      (write_south_valid[1]),
    .in_broadcast  (write_south_broadcast[1]),
    .in_bank       (write_south_bank[1]),
    .out_valid     (write_south_valid[2]),
    .out_broadcast (write_south_broadcast[2]),
    .out_bank      (write_south_bank[2])
  );

  // The south half's bank controls, credits and response valid and the north
  // half's write done are read by the assertions alone.
  logic [BANKS-1:0][SLICES-1:0] grant_north;
  logic [BANKS-1:0][SLICES-1:0] grant_south;
  logic [SLICES-1:0][2:0]       queue_count_north;
  logic [SLICES-1:0][2:0]       queue_count_south;
  logic [BANKS-1:0]             south_bank_req_valid;
  logic [BANKS-1:0]             south_bank_req_write;
  logic [BANKS-1:0][2:0]        south_bank_req_slice;
  logic [SLICES-1:0]            south_lookup_req_credit;
  logic [SLICES-1:0]            south_lookup_rsp_valid;
  logic                         north_table_write_done;

  subid_request_crossbar #(
    .DATA_W (REQ_NORTH_W)
  ) u_request_crossbar_north (
    .core_clk              (core_clk),
    .core_reset            (request_reset_north),
    .scan_en               (scan_en),
    .lookup_req_valid      (lookup_req_valid_north),
    .lookup_req_bank       (lookup_req_bank_north),
    .lookup_req_data       (lookup_req_data_north),
    .lookup_req_credit     (lookup_req_credit),
    .bank_req_valid        (bank_req_valid),
    .bank_req_write        (bank_req_write),
    .bank_req_slice        (bank_req_slice),
    .bank_req_data         (bank_req_data_north),
    .table_write_valid     (write_north_valid[2]),
    .table_write_broadcast (write_north_broadcast[2]),
    .table_write_bank      (write_north_bank[2]),
    .table_write_done      (north_table_write_done),
    .grant                 (grant_north),
    .queue_count           (queue_count_north)
  );

  subid_request_crossbar #(
    .DATA_W (REQ_SOUTH_W)
  ) u_request_crossbar_south (
    .core_clk              (core_clk),
    .core_reset            (request_reset_south),
    .scan_en               (scan_en),
    .lookup_req_valid      (lookup_req_valid_south),
    .lookup_req_bank       (lookup_req_bank_south),
    .lookup_req_data       (lookup_req_data_south),
    .lookup_req_credit     (south_lookup_req_credit),
    .bank_req_valid        (south_bank_req_valid),
    .bank_req_write        (south_bank_req_write),
    .bank_req_slice        (south_bank_req_slice),
    .bank_req_data         (bank_req_data_south),
    .table_write_valid     (write_south_valid[2]),
    .table_write_broadcast (write_south_broadcast[2]),
    .table_write_bank      (write_south_bank[2]),
    .table_write_done      (table_write_done),
    .grant                 (grant_south),
    .queue_count           (queue_count_south)
  );

  subid_response_crossbar #(
    .DATA_W (RSP_NORTH_W)
  ) u_response_crossbar_north (
    .core_clk         (core_clk),
    .core_reset       (response_reset_north),
    .bank_rsp_valid   (bank_rsp_valid_north),
    .bank_rsp_slice   (bank_rsp_slice_north),
    .bank_rsp_data    (bank_rsp_data_north),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data_north)
  );

  subid_response_crossbar #(
    .DATA_W (RSP_SOUTH_W)
  ) u_response_crossbar_south (
    .core_clk         (core_clk),
    .core_reset       (response_reset_south),
    .bank_rsp_valid   (bank_rsp_valid_south),
    .bank_rsp_slice   (bank_rsp_slice_south),
    .bank_rsp_data    (bank_rsp_data_south),
    .lookup_rsp_valid (south_lookup_rsp_valid),
    .lookup_rsp_data  (lookup_rsp_data_south)
  );

  // --------------------------------------------------------------------------
  // Result chains, one a column, and result merge
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]                      engine_result_valid;
  logic [SLICES-1:0][ENGINE_RESULT_W-1:0] engine_result_data;
  logic [SLICES-1:0]                      engine_result_credit;
  logic [1:0]                             chain_valid;
  logic [1:0][ENGINE_RESULT_W-1:0]        chain_data;
  logic [1:0]                             chain_ready;

  // Column c holds slices c, c + 2, c + 4 and c + 6 from north to south.
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [3:0]                      column_valid;
    logic [3:0][ENGINE_RESULT_W-1:0] column_data;
    logic [3:0]                      column_credit;

    for (genvar r = 0; r < 4; r++) begin : g_row
      assign column_valid[r]                 = engine_result_valid[2 * r + c];
      assign column_data[r]                  = engine_result_data[2 * r + c];
      assign engine_result_credit[2 * r + c] = column_credit[r];
    end

    subid_result_chain #(
      .ROWS (4)
    ) u_chain (
      .core_clk     (core_clk),
      .core_reset   (chain_reset[c]),
      .scan_en      (scan_en),
      .slice_valid  (column_valid),
      .slice_data   (column_data),
      .slice_credit (column_credit),
      .out_valid    (chain_valid[c]),
      .out_data     (chain_data[c]),
      .out_ready    (chain_ready[c])
    );
  end

  subid_result_merge u_result_merge (
    .core_clk           (core_clk),
    .core_reset         (merge_reset),
    .scan_en            (scan_en),
    .chain_valid        (chain_valid),
    .chain_data         (chain_data),
    .chain_ready        (chain_ready),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .punt_valid         (punt_valid),
    .punt_ready         (punt_ready),
    .punt_data          (punt_data),
    .count_result       (count_result),
    .count_punt         (count_punt),
    .count_drop         (count_drop),
    .bucket_write_valid (bucket_write_valid),
    .bucket_write_burst (bucket_write_burst),
    .bucket_write_port  (bucket_write_port),
    .bucket_write_data  (bucket_write_data),
    .bucket_read_port   (bucket_read_port),
    .bucket_read_level  (bucket_read_level)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  // The top's own chains are stitched in the layout, so their outputs are
  // driven low here.
  assign scan_out[1:0] = 2'b00;

  // The slices are hardened and take no parameter override, so each one
  // builds SLICE_ENGINES engines. The top's count must be the same, or the
  // dispatcher's engine numbers and credit_return slices miss the slices'.
  if (ENGINES_PER_SLICE != SLICE_ENGINES) begin : g_engines_mismatch
    $error("ENGINES_PER_SLICE %0d differs from SLICE_ENGINES %0d of subid_pkg, which the slices are built with",
           ENGINES_PER_SLICE, SLICE_ENGINES);
  end

  subid_slice u_slice0 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[0]),
    .slice_id               (3'd0),
    .tap_valid              (tap_valid[0]),
    .tap_engine             (tap_engine[0]),
    .tap_data               (tap_data[0]),
    .credit_return          (credit_return[0 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[0]),
    .lookup_req_valid_south (lookup_req_valid_south[0]),
    .lookup_req_bank_north  (lookup_req_bank_north[0]),
    .lookup_req_bank_south  (lookup_req_bank_south[0]),
    .lookup_req_data        (lookup_req_data[0]),
    .lookup_req_credit      (lookup_req_credit[0]),
    .lookup_rsp_valid       (lookup_rsp_valid[0]),
    .lookup_rsp_data        (lookup_rsp_data[0]),
    .bank_req_valid         (bank_req_valid[0]),
    .bank_req_write         (bank_req_write[0]),
    .bank_req_slice         (bank_req_slice[0]),
    .bank_req_data          (bank_req_data[0]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[0]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[0]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[0]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[0]),
    .bank_rsp_data          (bank_rsp_data[0]),
    .engine_result_valid    (engine_result_valid[0]),
    .engine_result_data     (engine_result_data[0]),
    .engine_result_credit   (engine_result_credit[0]),
    .cfg_valid              (config_valid[1]),
    .cfg_command            (config_command[1]),
    .cfg_data               (config_data[1]),
    .cfg_sweep_done         (sweep_done[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[2 +: 4]),
    .scan_out               (scan_out[2 +: 4])
  );

  subid_slice u_slice1 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[1]),
    .slice_id               (3'd1),
    .tap_valid              (tap_valid[1]),
    .tap_engine             (tap_engine[1]),
    .tap_data               (tap_data[1]),
    .credit_return          (credit_return[1 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[1]),
    .lookup_req_valid_south (lookup_req_valid_south[1]),
    .lookup_req_bank_north  (lookup_req_bank_north[1]),
    .lookup_req_bank_south  (lookup_req_bank_south[1]),
    .lookup_req_data        (lookup_req_data[1]),
    .lookup_req_credit      (lookup_req_credit[1]),
    .lookup_rsp_valid       (lookup_rsp_valid[1]),
    .lookup_rsp_data        (lookup_rsp_data[1]),
    .bank_req_valid         (bank_req_valid[1]),
    .bank_req_write         (bank_req_write[1]),
    .bank_req_slice         (bank_req_slice[1]),
    .bank_req_data          (bank_req_data[1]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[1]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[1]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[1]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[1]),
    .bank_rsp_data          (bank_rsp_data[1]),
    .engine_result_valid    (engine_result_valid[1]),
    .engine_result_data     (engine_result_data[1]),
    .engine_result_credit   (engine_result_credit[1]),
    .cfg_valid              (config_valid[1]),
    .cfg_command            (config_command[1]),
    .cfg_data               (config_data[1]),
    .cfg_sweep_done         (sweep_done[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[6 +: 4]),
    .scan_out               (scan_out[6 +: 4])
  );

  subid_slice u_slice2 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[2]),
    .slice_id               (3'd2),
    .tap_valid              (tap_valid[0]),
    .tap_engine             (tap_engine[0]),
    .tap_data               (tap_data[0]),
    .credit_return          (credit_return[2 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[2]),
    .lookup_req_valid_south (lookup_req_valid_south[2]),
    .lookup_req_bank_north  (lookup_req_bank_north[2]),
    .lookup_req_bank_south  (lookup_req_bank_south[2]),
    .lookup_req_data        (lookup_req_data[2]),
    .lookup_req_credit      (lookup_req_credit[2]),
    .lookup_rsp_valid       (lookup_rsp_valid[2]),
    .lookup_rsp_data        (lookup_rsp_data[2]),
    .bank_req_valid         (bank_req_valid[2]),
    .bank_req_write         (bank_req_write[2]),
    .bank_req_slice         (bank_req_slice[2]),
    .bank_req_data          (bank_req_data[2]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[2]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[2]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[2]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[2]),
    .bank_rsp_data          (bank_rsp_data[2]),
    .engine_result_valid    (engine_result_valid[2]),
    .engine_result_data     (engine_result_data[2]),
    .engine_result_credit   (engine_result_credit[2]),
    .cfg_valid              (config_valid[2]),
    .cfg_command            (config_command[2]),
    .cfg_data               (config_data[2]),
    .cfg_sweep_done         (sweep_done[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[10 +: 4]),
    .scan_out               (scan_out[10 +: 4])
  );

  subid_slice u_slice3 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[3]),
    .slice_id               (3'd3),
    .tap_valid              (tap_valid[1]),
    .tap_engine             (tap_engine[1]),
    .tap_data               (tap_data[1]),
    .credit_return          (credit_return[3 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[3]),
    .lookup_req_valid_south (lookup_req_valid_south[3]),
    .lookup_req_bank_north  (lookup_req_bank_north[3]),
    .lookup_req_bank_south  (lookup_req_bank_south[3]),
    .lookup_req_data        (lookup_req_data[3]),
    .lookup_req_credit      (lookup_req_credit[3]),
    .lookup_rsp_valid       (lookup_rsp_valid[3]),
    .lookup_rsp_data        (lookup_rsp_data[3]),
    .bank_req_valid         (bank_req_valid[3]),
    .bank_req_write         (bank_req_write[3]),
    .bank_req_slice         (bank_req_slice[3]),
    .bank_req_data          (bank_req_data[3]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[3]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[3]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[3]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[3]),
    .bank_rsp_data          (bank_rsp_data[3]),
    .engine_result_valid    (engine_result_valid[3]),
    .engine_result_data     (engine_result_data[3]),
    .engine_result_credit   (engine_result_credit[3]),
    .cfg_valid              (config_valid[2]),
    .cfg_command            (config_command[2]),
    .cfg_data               (config_data[2]),
    .cfg_sweep_done         (sweep_done[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[14 +: 4]),
    .scan_out               (scan_out[14 +: 4])
  );

  subid_slice u_slice4 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[4]),
    .slice_id               (3'd4),
    .tap_valid              (tap_valid[0]),
    .tap_engine             (tap_engine[0]),
    .tap_data               (tap_data[0]),
    .credit_return          (credit_return[4 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[4]),
    .lookup_req_valid_south (lookup_req_valid_south[4]),
    .lookup_req_bank_north  (lookup_req_bank_north[4]),
    .lookup_req_bank_south  (lookup_req_bank_south[4]),
    .lookup_req_data        (lookup_req_data[4]),
    .lookup_req_credit      (lookup_req_credit[4]),
    .lookup_rsp_valid       (lookup_rsp_valid[4]),
    .lookup_rsp_data        (lookup_rsp_data[4]),
    .bank_req_valid         (bank_req_valid[4]),
    .bank_req_write         (bank_req_write[4]),
    .bank_req_slice         (bank_req_slice[4]),
    .bank_req_data          (bank_req_data[4]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[4]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[4]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[4]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[4]),
    .bank_rsp_data          (bank_rsp_data[4]),
    .engine_result_valid    (engine_result_valid[4]),
    .engine_result_data     (engine_result_data[4]),
    .engine_result_credit   (engine_result_credit[4]),
    .cfg_valid              (config_valid[3]),
    .cfg_command            (config_command[3]),
    .cfg_data               (config_data[3]),
    .cfg_sweep_done         (sweep_done[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[18 +: 4]),
    .scan_out               (scan_out[18 +: 4])
  );

  subid_slice u_slice5 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[5]),
    .slice_id               (3'd5),
    .tap_valid              (tap_valid[1]),
    .tap_engine             (tap_engine[1]),
    .tap_data               (tap_data[1]),
    .credit_return          (credit_return[5 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[5]),
    .lookup_req_valid_south (lookup_req_valid_south[5]),
    .lookup_req_bank_north  (lookup_req_bank_north[5]),
    .lookup_req_bank_south  (lookup_req_bank_south[5]),
    .lookup_req_data        (lookup_req_data[5]),
    .lookup_req_credit      (lookup_req_credit[5]),
    .lookup_rsp_valid       (lookup_rsp_valid[5]),
    .lookup_rsp_data        (lookup_rsp_data[5]),
    .bank_req_valid         (bank_req_valid[5]),
    .bank_req_write         (bank_req_write[5]),
    .bank_req_slice         (bank_req_slice[5]),
    .bank_req_data          (bank_req_data[5]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[5]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[5]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[5]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[5]),
    .bank_rsp_data          (bank_rsp_data[5]),
    .engine_result_valid    (engine_result_valid[5]),
    .engine_result_data     (engine_result_data[5]),
    .engine_result_credit   (engine_result_credit[5]),
    .cfg_valid              (config_valid[3]),
    .cfg_command            (config_command[3]),
    .cfg_data               (config_data[3]),
    .cfg_sweep_done         (sweep_done[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[22 +: 4]),
    .scan_out               (scan_out[22 +: 4])
  );

  subid_slice u_slice6 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[6]),
    .slice_id               (3'd6),
    .tap_valid              (tap_valid[0]),
    .tap_engine             (tap_engine[0]),
    .tap_data               (tap_data[0]),
    .credit_return          (credit_return[6 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[6]),
    .lookup_req_valid_south (lookup_req_valid_south[6]),
    .lookup_req_bank_north  (lookup_req_bank_north[6]),
    .lookup_req_bank_south  (lookup_req_bank_south[6]),
    .lookup_req_data        (lookup_req_data[6]),
    .lookup_req_credit      (lookup_req_credit[6]),
    .lookup_rsp_valid       (lookup_rsp_valid[6]),
    .lookup_rsp_data        (lookup_rsp_data[6]),
    .bank_req_valid         (bank_req_valid[6]),
    .bank_req_write         (bank_req_write[6]),
    .bank_req_slice         (bank_req_slice[6]),
    .bank_req_data          (bank_req_data[6]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[6]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[6]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[6]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[6]),
    .bank_rsp_data          (bank_rsp_data[6]),
    .engine_result_valid    (engine_result_valid[6]),
    .engine_result_data     (engine_result_data[6]),
    .engine_result_credit   (engine_result_credit[6]),
    .cfg_valid              (config_valid[4]),
    .cfg_command            (config_command[4]),
    .cfg_data               (config_data[4]),
    .cfg_sweep_done         (sweep_done[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[26 +: 4]),
    .scan_out               (scan_out[26 +: 4])
  );

  subid_slice u_slice7 (
    .core_clk               (core_clk),
    .rst_n                  (slice_rst_n[7]),
    .slice_id               (3'd7),
    .tap_valid              (tap_valid[1]),
    .tap_engine             (tap_engine[1]),
    .tap_data               (tap_data[1]),
    .credit_return          (credit_return[7 * ENGINES_PER_SLICE +: ENGINES_PER_SLICE]),
    .lookup_req_valid_north (lookup_req_valid_north[7]),
    .lookup_req_valid_south (lookup_req_valid_south[7]),
    .lookup_req_bank_north  (lookup_req_bank_north[7]),
    .lookup_req_bank_south  (lookup_req_bank_south[7]),
    .lookup_req_data        (lookup_req_data[7]),
    .lookup_req_credit      (lookup_req_credit[7]),
    .lookup_rsp_valid       (lookup_rsp_valid[7]),
    .lookup_rsp_data        (lookup_rsp_data[7]),
    .bank_req_valid         (bank_req_valid[7]),
    .bank_req_write         (bank_req_write[7]),
    .bank_req_slice         (bank_req_slice[7]),
    .bank_req_data          (bank_req_data[7]),
    .bank_rsp_valid_north   (bank_rsp_valid_north[7]),
    .bank_rsp_valid_south   (bank_rsp_valid_south[7]),
    .bank_rsp_slice_north   (bank_rsp_slice_north[7]),
    .bank_rsp_slice_south   (bank_rsp_slice_south[7]),
    .bank_rsp_data          (bank_rsp_data[7]),
    .engine_result_valid    (engine_result_valid[7]),
    .engine_result_data     (engine_result_data[7]),
    .engine_result_credit   (engine_result_credit[7]),
    .cfg_valid              (config_valid[4]),
    .cfg_command            (config_command[4]),
    .cfg_data               (config_data[4]),
    .cfg_sweep_done         (sweep_done[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[30 +: 4]),
    .scan_out               (scan_out[30 +: 4])
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Checks start once the reset has been held for eight cycles. A start
  // from arbitrary state can pulse the reset for fewer, and leave the
  // units that feed the crossbars unreset. Only the assertions read these
  // registers, so synthesis drops them.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;
  logic       halves_reset;

  assign halves_reset = request_reset_north | request_reset_south | response_reset_north | response_reset_south;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], halves_reset};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // The halves take equal inputs in the same cycle, so they must hold the
  // same queues and give the same grants in every cycle in which both are
  // out of reset. The slice index is a payload register without reset,
  // compared only on a granted lookup: a table write's slot leaves it
  // unloaded.
  always_ff @(posedge core_clk) begin
    if (!halves_reset && reset_seen) begin
      assert (grant_north == grant_south);
      assert (queue_count_north == queue_count_south);
      assert (lookup_req_credit == south_lookup_req_credit);
      assert (bank_req_valid == south_bank_req_valid);
      assert (bank_req_write == south_bank_req_write);
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!bank_req_valid[bank] || bank_req_write[bank] || bank_req_slice[bank] == south_bank_req_slice[bank]);
      end
      assert (north_table_write_done == table_write_done);
      assert (lookup_rsp_valid == south_lookup_rsp_valid);
    end
  end

endmodule
