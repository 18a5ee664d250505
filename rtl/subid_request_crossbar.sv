// ============================================================================
// subid_request_crossbar.sv : slice lookups to banks, one half of the bits
// ============================================================================

module subid_request_crossbar #(
  parameter int DATA_W = 48
) (
  input  logic                                             core_clk,
  input  logic                                             core_reset,
  input  logic                                             scan_en,

  input  logic [subid_pkg::SLICES-1:0]                     lookup_req_valid,
  input  logic [subid_pkg::SLICES-1:0][2:0]                lookup_req_bank,
  input  logic [subid_pkg::SLICES-1:0][DATA_W-1:0]         lookup_req_data,
  output logic [subid_pkg::SLICES-1:0]                     lookup_req_credit,

  output logic [subid_pkg::BANKS-1:0]                      bank_req_valid,
  output logic [subid_pkg::BANKS-1:0]                      bank_req_write,
  output logic [subid_pkg::BANKS-1:0][2:0]                 bank_req_slice,
  output logic [subid_pkg::BANKS-1:0][DATA_W-1:0]          bank_req_data,

  input  logic                                             table_write_valid,
  input  logic                                             table_write_broadcast,
  input  logic [2:0]                                       table_write_bank,
  output logic                                             table_write_done,

  output logic [subid_pkg::BANKS-1:0][subid_pkg::SLICES-1:0] grant,
  output logic [subid_pkg::SLICES-1:0][2:0]                queue_count
);

  import subid_pkg::*;

  localparam int QUEUE_W = BANKS + DATA_W;

  // --------------------------------------------------------------------------
  // Input queues, one a slice
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]                   head_valid;
  logic [SLICES-1:0][BANKS-1:0]        head_bank;
  logic [SLICES-1:0][DATA_W-1:0]       head_data;
  logic [SLICES-1:0]                   granted;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [BANKS-1:0] bank_onehot;

    always_comb begin
      bank_onehot = '0;
      bank_onehot[lookup_req_bank[s]] = 1'b1;
    end

    subid_queue #(
      .WIDTH (QUEUE_W),
      .DEPTH (4)
    ) u_queue (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .push       (lookup_req_valid[s]),
      .push_data  ({bank_onehot, lookup_req_data[s]}),
      .pop        (granted[s]),
      .head_valid (head_valid[s]),
      .head_data  ({head_bank[s], head_data[s]}),
      .count      (queue_count[s])
    );

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        lookup_req_credit[s] <= 1'b0;
      end else begin
        lookup_req_credit[s] <= granted[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table write reservation
  // --------------------------------------------------------------------------
  // The write request stays up until it has been seen done, so a write is
  // taken only in the first cycle of its request. The reservation is
  // registered before it masks the arbitration.
  logic             write_seen;
  logic             write_start;
  logic             write_slot;
  logic [BANKS-1:0] reserved;

  assign write_start = table_write_valid && !write_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_seen       <= 1'b0;
      write_slot       <= 1'b0;
      reserved         <= '0;
      table_write_done <= 1'b0;
    end else begin
      write_seen       <= table_write_valid;
      write_slot       <= write_start;
      table_write_done <= write_slot;
      for (int b = 0; b < BANKS; b++) begin
        reserved[b] <= write_start && (table_write_broadcast || table_write_bank == 3'(b));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration and output registers
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] last;
    logic [2:0]        slice_index;
    logic [DATA_W-1:0] data;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        request[s] = head_valid[s] && head_bank[s][b] && !reserved[b];
      end
    end

    subid_round_robin #(.WIDTH(SLICES)) u_arbiter (
      .request (request),
      .last    (last),
      .grant   (grant[b])
    );

    // The data are selected by the encoded grant, which keeps the wide
    // select off the one-hot grant that pops the queues.
    always_comb begin
      slice_index = '0;
      for (int s = 0; s < SLICES; s++) begin
        slice_index = slice_index | (grant[b][s] ? 3'(s) : 3'd0);
      end
    end

    assign data = head_data[slice_index];

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        last              <= '0;
        bank_req_valid[b] <= 1'b0;
        bank_req_write[b] <= 1'b0;
      end else begin
        if (|grant[b]) begin
          last <= grant[b];
        end
        bank_req_valid[b] <= reserved[b] || (|grant[b]);
        bank_req_write[b] <= reserved[b];
      end
    end

    // Any request for the bank is granted, so the request vector, ready
    // before the arbiter, enables the clock.
    subid_payload_register #(
      .WIDTH (3 + DATA_W)
    ) u_output (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (|request),
      .d        ({slice_index, data}),
      .q        ({bank_req_slice[b], bank_req_data[b]})
    );
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | grant[b];
    end
  end

endmodule
