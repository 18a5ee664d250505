// ============================================================================
// subid_bank.sv : table bank of eight SRAMs with four-way compare
// ============================================================================

module subid_bank
  import subid_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     bank_req_valid,
  input  logic                     bank_req_write,
  input  logic [2:0]               bank_req_slice,
  input  logic [LOOKUP_REQ_W-1:0]  bank_req_data,
  input  logic                     cfg_valid,
  input  logic [CFG_COMMAND_W-1:0] cfg_command,
  input  logic [CFG_DATA_W-1:0]    cfg_data,

  output logic                     bank_rsp_valid_north,
  output logic                     bank_rsp_valid_south,
  output logic [2:0]               bank_rsp_slice_north,
  output logic [2:0]               bank_rsp_slice_south,
  output logic [LOOKUP_RSP_W-1:0]  bank_rsp_data,
  output logic                     cfg_sweep_done
);

  localparam int SRAMS    = 2 * WAYS;
  localparam int FIELDS_W = E_KEY;
  localparam int WORD_W   = HASH_IN_W - KEY_UNSENT_W;

  // ==========================================================================
  // Reset sweep
  // ==========================================================================
  logic [8:0] sweep_count;
  logic       sweeping;
  logic       swept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_count[8]) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign swept    = sweep_count[8];
  assign sweeping = ~sweep_count[8];

  // The port has a register of its own, a copy of the last count bit, so
  // that it does not share the fan-out of the SRAM controls.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_sweep_done <= 1'b0;
    end else begin
      cfg_sweep_done <= swept | (&sweep_count[7:0]);
    end
  end

  // ==========================================================================
  // Request register (edge 3)
  // ==========================================================================
  logic                    request_valid;
  logic                    request_write;
  logic [2:0]              request_slice;
  logic [LOOKUP_REQ_W-1:0] request_data;
  logic [HASH_IN_W-1:0]    request_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= bank_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= bank_req_write;
    request_slice <= bank_req_slice;
    request_data  <= bank_req_data;
  end

  // {template, key} with the unsent key bits tied to zero
  assign request_word = {request_data[WORD_W-1:0], KEY_UNSENT_W'(0)};

  // ==========================================================================
  // Configuration register (slice edge) and table write register
  // ==========================================================================
  logic                     config_valid;
  logic [CFG_COMMAND_W-1:0] config_command;
  logic [CFG_DATA_W-1:0]    config_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    config_command <= cfg_command;
    config_data    <= cfg_data;
  end

  // Each write-word command shifts one beat in from the top. The register
  // holds the word until the write's request commits it, and the other
  // commands leave it alone.
  logic                    write_shift;
  logic                    write_clk;
  logic [WRITE_WORD_W-1:0] write_word;
  logic [ENTRY_W-1:0]      write_entry;
  logic [LOCATION_W-1:0]   write_location;

  assign write_shift = config_valid & (config_command == C_WRITE_WORD);

  subid_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_shift),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= {config_data, write_word[WRITE_WORD_W-1:CFG_DATA_W]};
  end

  assign {write_location, write_entry} = write_word;

  // Lookups during the sweep are dropped. A write then is lost as well,
  // because the sweep drives the address and data of every SRAM.
  logic lookup;
  logic write;

  assign lookup = request_valid & ~request_write & swept;
  assign write  = request_valid &  request_write;

  // ==========================================================================
  // Way indices
  // ==========================================================================
  logic [WAYS-1:0][8:0] way_index;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    subid_key_hash #(
      .FIRST_MASK (3 + 9 * way),
      .WIDTH      (9)
    ) u_index_hash (
      .hash_input (request_word),
      .hash       (way_index[way])
    );
  end

  // ==========================================================================
  // SRAM controls (latched at edge 4)
  // ==========================================================================
  logic [SRAMS-1:0]              sram_enable;
  logic                          sram_write;
  logic [7:0]                    other_address;
  logic [WAYS-1:0][7:0]          sram_address;
  logic [ENTRY_W-1:0]            sram_write_data;
  logic [SRAMS-1:0][ENTRY_W-1:0] sram_read_data;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_enable
    localparam logic [1:0] WAY  = 2'(sram % WAYS);
    localparam logic       HALF = 1'(sram / WAYS);

    assign sram_enable[sram] = sweeping
                             | (lookup & (way_index[WAY][8] == HALF))
                             | (write & (write_location[1:0] == WAY) & (write_location[10] == HALF));
  end

  assign other_address = sweeping ? sweep_count[7:0] : write_location[9:2];

  for (genvar way = 0; way < WAYS; way++) begin : g_address
    assign sram_address[way] = lookup ? way_index[way][7:0] : other_address;
  end

  assign sram_write      = sweeping | write;
  assign sram_write_data = write_entry & {ENTRY_W{swept}};

  // ==========================================================================
  // Table SRAMs, SRAM 4*h8 + way
  // ==========================================================================
  subid_sram u_sram0 (
    .clk          (core_clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write),
    .address      (sram_address[0]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[0])
  );

  subid_sram u_sram1 (
    .clk          (core_clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write),
    .address      (sram_address[1]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[1])
  );

  subid_sram u_sram2 (
    .clk          (core_clk),
    .enable       (sram_enable[2]),
    .write_enable (sram_write),
    .address      (sram_address[2]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[2])
  );

  subid_sram u_sram3 (
    .clk          (core_clk),
    .enable       (sram_enable[3]),
    .write_enable (sram_write),
    .address      (sram_address[3]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[3])
  );

  subid_sram u_sram4 (
    .clk          (core_clk),
    .enable       (sram_enable[4]),
    .write_enable (sram_write),
    .address      (sram_address[0]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[4])
  );

  subid_sram u_sram5 (
    .clk          (core_clk),
    .enable       (sram_enable[5]),
    .write_enable (sram_write),
    .address      (sram_address[1]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[5])
  );

  subid_sram u_sram6 (
    .clk          (core_clk),
    .enable       (sram_enable[6]),
    .write_enable (sram_write),
    .address      (sram_address[2]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[6])
  );

  subid_sram u_sram7 (
    .clk          (core_clk),
    .enable       (sram_enable[7]),
    .write_enable (sram_write),
    .address      (sram_address[3]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[7])
  );

  // ==========================================================================
  // Address stage (edge 4)
  // ==========================================================================
  logic                 address_valid;
  logic [2:0]           address_slice;
  logic [3:0]           address_id;
  logic [WORD_W-1:0]    address_word;
  logic [WAYS-1:0]      address_half;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= lookup;
    end
  end

  always_ff @(posedge core_clk) begin
    address_slice <= request_slice;
    address_id    <= request_data[LOOKUP_REQ_W-1 -: LOOKUP_ID_W];
    address_word  <= request_data[WORD_W-1:0];
    for (int way = 0; way < WAYS; way++) begin
      address_half[way] <= way_index[way][8];
    end
  end

  // ==========================================================================
  // Read stage (edge 5)
  // ==========================================================================
  logic                 read_valid;
  logic [2:0]           read_slice;
  logic [3:0]           read_id;
  logic [WORD_W-1:0]    read_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_slice <= address_slice;
    read_id    <= address_id;
    read_word  <= address_word;
  end

  // compare channels, ways 0 and 1 then ways 2 and 3
  logic [1:0]               channel_hit;
  logic [1:0][FIELDS_W-1:0] channel_fields;

  subid_bank_channel u_channel0 (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .load            (address_valid),
    .upper_half      (address_half[1:0]),
    .lower_read_data ({sram_read_data[1], sram_read_data[0]}),
    .upper_read_data ({sram_read_data[5], sram_read_data[4]}),
    .compare_word    ({1'b1, read_word, KEY_UNSENT_W'(0)}),
    .hit             (channel_hit[0]),
    .fields          (channel_fields[0])
  );

  subid_bank_channel u_channel1 (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .load            (address_valid),
    .upper_half      (address_half[3:2]),
    .lower_read_data ({sram_read_data[3], sram_read_data[2]}),
    .upper_read_data ({sram_read_data[7], sram_read_data[6]}),
    .compare_word    ({1'b1, read_word, KEY_UNSENT_W'(0)}),
    .hit             (channel_hit[1]),
    .fields          (channel_fields[1])
  );

  // ==========================================================================
  // Response register (edge 6)
  // ==========================================================================
  logic                hit;
  logic [FIELDS_W-1:0] fields;

  // The read registers hold stale words between lookups, so the valid bit
  // masks the hit and the fields.
  assign hit    = read_valid & (channel_hit[0] | channel_hit[1]);
  assign fields = read_valid ? (channel_hit[0] ? channel_fields[0] : channel_fields[1]) : '0;

  // Valid and slice leave in two copies, one for each crossbar half, and
  // synthesis keeps equal registers apart (tools/synth.tcl), so both stay.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_rsp_valid_north <= 1'b0;
      bank_rsp_valid_south <= 1'b0;
    end else begin
      bank_rsp_valid_north <= read_valid;
      bank_rsp_valid_south <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_rsp_slice_north <= read_slice;
    bank_rsp_slice_south <= read_slice;
    bank_rsp_data        <= {read_id, hit, fields};
  end

endmodule
