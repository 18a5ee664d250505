// ============================================================================
// subid_reg_file.sv : core registers and core side of handshake
// ============================================================================

module subid_reg_file
  import subid_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         ring_reset_in_core,
  input  logic         scan_en,
  input  logic         request,
  input  logic [49:0]  request_payload,
  output logic         acknowledge,
  output logic [33:0]  response_payload,
  output logic         table_ready_out,
  input  logic         table_ready,
  input  logic         count_descriptor,
  input  logic         count_result,
  input  logic         count_punt,
  input  logic         count_drop,
  output logic         bucket_write_valid,
  output logic         bucket_write_burst,
  output logic [5:0]   bucket_write_port,
  output logic [23:0]  bucket_write_data,
  output logic [5:0]   bucket_read_port,
  input  logic [23:0]  bucket_read_level,
  output logic         table_write_valid,
  output logic         table_write_broadcast,
  output logic [2:0]   table_write_bank,
  input  logic         table_write_done,
  output logic         cfg_valid,
  output logic [1:0]   cfg_command,
  output logic [15:0]  cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h5B1D_0001;

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    RESPOND,
    TABLE_STREAM,
    TABLE_WAIT,
    BANK_COMMAND,
    ACKNOWLEDGE
  } access_state_t;

  // The write request follows the last beat once it has reached every bank.
  // A bank register write is answered once its command has passed the last
  // stage of the bus, so that the bank holds the value before the response.
  localparam int STREAM_END  = CFG_BEATS - 1 + CFG_DEPTH;
  localparam int COMMAND_END = CFG_DEPTH - 1;

  access_state_t state;
  logic [4:0]    table_step;
  logic          request_sync;
  logic          armed;
  logic          orphan;
  logic          start;
  logic          execute;
  logic          respond;

  subid_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start   = state == IDLE && request_sync && armed && !ring_reset_in_core;
  assign execute = state == EXECUTE;
  assign respond = state == RESPOND || (state == TABLE_WAIT && table_write_done);

  // --------------------------------------------------------------------------
  // Captured request
  // --------------------------------------------------------------------------
  // The ring holds the payload until it sees the acknowledge, so it is
  // stable whenever the synchronized request is high.
  logic        capture_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  subid_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= request_payload[49];
    access_address <= request_payload[48:33];
    access_data    <= request_payload[32:1];
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_STATUS,
    SELECT_COUNT,
    SELECT_ENTRY_DATA,
    SELECT_LOCATION,
    SELECT_TABLE_WRITE,
    SELECT_RATE,
    SELECT_BURST,
    SELECT_LEVEL,
    SELECT_GENERATION
  } select_t;

  select_t select;

  always_comb begin
    select = SELECT_NONE;
    if (access_address[15:4] == 12'h000) begin
      case (access_address[3:0])
        4'h0:                      select = SELECT_ID;
        4'h1:                      select = SELECT_STATUS;
        4'h2, 4'h3, 4'h4, 4'h5:    select = SELECT_COUNT;
        default:                   select = SELECT_NONE;
      endcase
    end else if (access_address[15:3] == 13'h0002) begin
      case (access_address[2:0])
        3'h0, 3'h1, 3'h2, 3'h3:    select = SELECT_ENTRY_DATA;
        3'h4:                      select = SELECT_LOCATION;
        3'h5:                      select = SELECT_TABLE_WRITE;
        default:                   select = SELECT_NONE;
      endcase
    end else if (access_address[15:7] == 9'h002) begin
      select = access_address[0] ? SELECT_BURST : SELECT_RATE;
    end else if (access_address[15:6] == 10'h006) begin
      select = SELECT_LEVEL;
    end else if (access_address[15:3] == 13'h0040) begin
      select = SELECT_GENERATION;
    end
  end

  // Refuse every access while the table is not ready, so that the rule does
  // not depend on the ring seeing a core reset in time.
  logic allowed;
  logic register_write;
  logic access_error;

  assign allowed        = select != SELECT_NONE && table_ready_out;
  assign register_write = execute && access_write && allowed;

  always_ff @(posedge core_clk) begin
    if (execute) begin
      access_error <= !allowed;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // A request is taken only once it has been seen low since the last reset
  // of either domain, so that a request raised before the reset is never
  // performed twice.
  always_ff @(posedge core_clk) begin
    if (core_reset || ring_reset_in_core) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state             <= IDLE;
      acknowledge       <= 1'b0;
      orphan            <= 1'b0;
      table_step        <= '0;
      table_write_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state  <= EXECUTE;
            orphan <= 1'b0;
          end
        end

        EXECUTE: begin
          if (register_write && select == SELECT_TABLE_WRITE) begin
            state      <= TABLE_STREAM;
            table_step <= '0;
          end else if (register_write && select == SELECT_GENERATION) begin
            state      <= BANK_COMMAND;
            table_step <= '0;
          end else begin
            state <= RESPOND;
          end
        end

        TABLE_STREAM: begin
          table_step <= table_step + 1'b1;
          if (table_step == 5'(STREAM_END)) begin
            state             <= TABLE_WAIT;
            table_write_valid <= 1'b1;
          end
        end

        BANK_COMMAND: begin
          table_step <= table_step + 1'b1;
          if (table_step == 5'(COMMAND_END)) begin
            state <= RESPOND;
          end
        end

        ACKNOWLEDGE: begin
          if (ring_reset_in_core || !request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
        end
      endcase

      if (state == TABLE_WAIT && table_write_done) begin
        table_write_valid <= 1'b0;
      end

      // A ring reset during an access lets the access finish but withholds
      // the acknowledge, because the ring has forgotten the request and a
      // request seen later is a new one.
      if ((execute || state == RESPOND || state == TABLE_STREAM || state == TABLE_WAIT || state == BANK_COMMAND)
          && ring_reset_in_core) begin
        orphan <= 1'b1;
      end

      if (respond) begin
        if (orphan || ring_reset_in_core) begin
          state <= IDLE;
        end else begin
          state       <= ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  logic        response_clk;
  logic [31:0] read_data;
  logic [31:0] count_value;
  logic [31:0] entry_data [4];
  logic [31:0] location_value;
  logic [31:0] descriptor_count;
  logic [31:0] result_count;
  logic [31:0] punt_count;
  logic [31:0] drop_count;
  logic [7:0]  generation;

  always_comb begin
    case (access_address[2:0])
      3'h2:    count_value = descriptor_count;
      3'h3:    count_value = result_count;
      3'h4:    count_value = punt_count;
      default: count_value = drop_count;
    endcase
  end

  always_comb begin
    case (select)
      SELECT_ID:         read_data = ID_VALUE;
      SELECT_STATUS:     read_data = {31'd0, table_ready_out};
      SELECT_COUNT:      read_data = count_value;
      SELECT_ENTRY_DATA: read_data = entry_data[access_address[1:0]];
      SELECT_LOCATION:   read_data = location_value;
      SELECT_LEVEL:      read_data = {8'd0, bucket_read_level};
      SELECT_GENERATION: read_data = {31'd0, generation[access_address[2:0]]};
      default:           read_data = 32'd0;
    endcase
  end

  subid_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (access_error) begin
      response_payload <= {S_ERROR, access_write ? access_data : 32'd0};
    end else begin
      response_payload <= {S_OK, access_write ? access_data : read_data};
    end
  end

  // --------------------------------------------------------------------------
  // Table ready
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_ready_out <= 1'b0;
    end else begin
      table_ready_out <= table_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  subid_event_counter u_descriptor_count (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .event_pulse (count_descriptor),
    .count       (descriptor_count)
  );

  subid_event_counter u_result_count (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .event_pulse (count_result),
    .count       (result_count)
  );

  subid_event_counter u_punt_count (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .event_pulse (count_punt),
    .count       (punt_count)
  );

  subid_event_counter u_drop_count (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .event_pulse (count_drop),
    .count       (drop_count)
  );

  // --------------------------------------------------------------------------
  // Staged table entry
  // --------------------------------------------------------------------------
  for (genvar word = 0; word < 4; word++) begin : g_entry_data
    logic        entry_clk;
    logic        entry_load;
    logic [31:0] entry_word;

    assign entry_load = core_reset
                     || (register_write && select == SELECT_ENTRY_DATA && access_address[1:0] == word);

    subid_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        entry_word <= 32'd0;
      end else begin
        entry_word <= access_data;
      end
    end

    assign entry_data[word] = entry_word;
  end

  // ENTRY_LOCATION fields
  logic [7:0] location_word;
  logic       location_h8;
  logic [1:0] location_way;
  logic [2:0] location_bank;
  logic       location_broadcast;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      location_word      <= 8'd0;
      location_h8        <= 1'b0;
      location_way       <= 2'd0;
      location_bank      <= 3'd0;
      location_broadcast <= 1'b0;
    end else if (register_write && select == SELECT_LOCATION) begin
      location_word      <= access_data[7:0];
      location_h8        <= access_data[8];
      location_way       <= access_data[10:9];
      location_bank      <= access_data[13:11];
      location_broadcast <= access_data[16];
    end
  end

  assign location_value = {15'd0, location_broadcast, 2'd0, location_bank, location_way, location_h8, location_word};

  // table write request, held stable by the access sequence until done
  assign table_write_bank      = location_bank;
  assign table_write_broadcast = location_broadcast;

  // --------------------------------------------------------------------------
  // Bank generations
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      generation <= '0;
    end else if (register_write && select == SELECT_GENERATION) begin
      generation[access_address[2:0]] <= access_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration commands
  // --------------------------------------------------------------------------
  // Every bank loads the staged write word, beat by beat, into its write
  // register, and the bank that the request names commits it. A GENERATION
  // write sends one bank register command with the bank and the value.
  logic [CFG_BEATS*CFG_DATA_W-1:0] write_stream;
  logic                            bank_command;

  assign write_stream = {location_h8, location_word, location_way,
                         entry_data[3], entry_data[2], entry_data[1], entry_data[0],
                         CFG_PADDING'(0)};

  assign bank_command = state == BANK_COMMAND;
  assign cfg_valid    = (state == TABLE_STREAM && table_step < 5'(CFG_BEATS)) || (bank_command && table_step == '0);
  assign cfg_command  = bank_command ? C_BANK_REGISTER : C_WRITE_WORD;

  always_comb begin
    cfg_data = '0;
    if (bank_command) begin
      cfg_data = {12'd0, access_data[0], access_address[2:0]};
    end else begin
      for (int beat = 0; beat < CFG_BEATS; beat++) begin
        if (table_step == 5'(beat)) begin
          cfg_data = write_stream[beat * CFG_DATA_W +: CFG_DATA_W];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token bucket access
  // --------------------------------------------------------------------------
  // The level of the addressed port is read two cycles after the capture,
  // which leaves the bucket array one cycle to register it.
  logic bucket_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bucket_read_port <= 6'd0;
    end else if (start) begin
      bucket_read_port <= request_payload[38:33];
    end
  end

  assign bucket_write = register_write && (select == SELECT_RATE || select == SELECT_BURST);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bucket_write_valid <= 1'b0;
    end else begin
      bucket_write_valid <= bucket_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bucket_write) begin
      bucket_write_burst <= select == SELECT_BURST;
      bucket_write_port  <= access_address[6:1];
      bucket_write_data  <= select == SELECT_BURST ? access_data[23:0] : {8'd0, access_data[15:0]};
    end
  end

endmodule
