// ============================================================================
// subid_ring_node.sv : register ring node and ring side of handshake
// ============================================================================

module subid_ring_node
  import subid_pkg::*;
#(
  parameter logic [5:0] NODE_ID = 6'h01
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        table_ready_in_ring,
  output logic        request,
  output logic [49:0] request_payload,
  input  logic        acknowledge,
  input  logic [33:0] response_payload
);

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------
  logic acknowledge_sync;
  logic table_ready_sync;

  subid_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  subid_sync u_table_ready_sync (
    .clk (ring_clk),
    .d   (table_ready_in_ring),
    .q   (table_ready_sync)
  );

  // --------------------------------------------------------------------------
  // Incoming flit
  // --------------------------------------------------------------------------
  logic [1:0]  in_kind;
  logic [5:0]  in_node;
  logic [15:0] in_address;
  logic [31:0] in_data;
  logic [5:0]  in_sequence;
  logic        in_write;
  logic        for_this_node;

  assign in_kind     = ring_in_data[RF_KIND +: 2];
  assign in_node     = ring_in_data[RF_NODE +: 6];
  assign in_address  = ring_in_data[RF_ADDRESS +: 16];
  assign in_data     = ring_in_data[RF_DATA +: 32];
  assign in_sequence = ring_in_data[RF_SEQUENCE +: 6];
  assign in_write    = in_kind == K_WRITE;

  assign for_this_node = ring_in_valid
                       && (in_kind == K_READ || in_kind == K_WRITE)
                       && in_node == NODE_ID;

  // --------------------------------------------------------------------------
  // Request state
  // --------------------------------------------------------------------------
  // pending: a request was taken and its response has not left yet
  // response_ready: the response is held and waits for a free slot
  logic        pending;
  logic        response_ready;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [5:0]  held_sequence;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  logic refuse_busy;
  logic refuse_error;
  logic accept;
  logic send_response;
  logic complete;
  logic abort;

  assign refuse_busy   = for_this_node && pending;
  assign refuse_error  = for_this_node && !pending && (core_reset_in_ring || !table_ready_sync);
  assign accept        = for_this_node && !pending && !core_reset_in_ring && table_ready_sync;
  assign send_response = response_ready && !ring_in_valid;
  assign complete      = request && acknowledge_sync;
  assign abort         = pending && !response_ready && !complete && core_reset_in_ring;

  // handshake control
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending        <= 1'b0;
      response_ready <= 1'b0;
      request        <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (send_response) begin
        pending <= 1'b0;
      end

      if (complete || abort) begin
        response_ready <= 1'b1;
      end else if (send_response) begin
        response_ready <= 1'b0;
      end

      // Raise the request only after the previous acknowledge has fallen,
      // and one cycle after the payload was loaded.
      if (complete || abort) begin
        request <= 1'b0;
      end else if (pending && !response_ready && !acknowledge_sync && !core_reset_in_ring) begin
        request <= 1'b1;
      end
    end
  end

  // held request, loaded only when a request is taken
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_write    <= in_write;
      held_address  <= in_address;
      held_data     <= in_data;
      held_sequence <= in_sequence;
    end
  end

  assign request_payload = {held_write, held_address, held_data, 1'b0};

  // held response, loaded when the acknowledge is seen or the core resets
  always_ff @(posedge ring_clk) begin
    if (complete) begin
      response_status <= response_payload[33:32];
      response_data   <= response_payload[31:0];
    end else if (abort) begin
      response_status <= S_ERROR;
      response_data   <= held_write ? held_data : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Outgoing slot
  // --------------------------------------------------------------------------
  logic [63:0] refusal_flit;
  logic [63:0] response_flit;
  logic [1:0]  refusal_status;

  assign refusal_status = refuse_busy ? S_BUSY : S_ERROR;

  assign refusal_flit = {in_sequence,
                         in_write ? in_data : 32'd0,
                         in_address,
                         refusal_status,
                         NODE_ID,
                         K_RESPONSE};

  assign response_flit = {held_sequence,
                          response_data,
                          held_address,
                          response_status,
                          NODE_ID,
                          K_RESPONSE};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !accept) || send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refuse_busy || refuse_error) begin
      ring_out_data <= refusal_flit;
    end else if (send_response) begin
      ring_out_data <= response_flit;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
