// ============================================================================
// subid_digest.sv : CRC-64/WE fold of the option-82 identifiers
// ============================================================================

module subid_digest
  import subid_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_slot,
  input  logic [255:0] circuit_id,
  input  logic [191:0] remote_id,
  input  logic [5:0]   circuit_length,
  input  logic [5:0]   remote_length,

  output logic         done,
  output logic [1:0]   done_slot,
  output logic [63:0]  digest
);

  // --------------------------------------------------------------------------
  // Message words
  // --------------------------------------------------------------------------
  // Bytes 0 to 55 of the message are the two identifiers, byte i at
  // identifiers[447-8i -: 8], so words 0 to 6 are 64-bit slices with their
  // first byte on top. Word 7 is six zero bytes and the two lengths.
  function automatic logic [447:0] identifier_bytes(input logic [255:0] circuit,
                                                    input logic [191:0] remote);
    logic [447:0] identifiers;
    for (int i = 0; i < 32; i++) begin
      identifiers[447-8*i -: 8] = circuit[8*i +: 8];
    end
    for (int i = 0; i < 24; i++) begin
      identifiers[191-8*i -: 8] = remote[8*i +: 8];
    end
    return identifiers;
  endfunction

  logic [447:0] tap_identifiers;

  assign tap_identifiers = identifier_bytes(circuit_id, remote_id);

  // --------------------------------------------------------------------------
  // Message store
  // --------------------------------------------------------------------------
  // Word 0 goes straight into the word register, so the store keeps words 1
  // to 6 and the lengths.
  logic         message_clk;
  logic [383:0] words_held;
  logic [5:0]   circuit_length_held;
  logic [5:0]   remote_length_held;
  logic [1:0]   slot_held;

  subid_clock_gate u_message_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    words_held          <= tap_identifiers[383:0];
    circuit_length_held <= circuit_length;
    remote_length_held  <= remote_length;
    slot_held           <= start_slot;
  end

  // --------------------------------------------------------------------------
  // Fold control
  // --------------------------------------------------------------------------
  // A new start may meet the last fold of the previous message in one edge,
  // so the finished slot is held apart from the message store.
  logic       active;
  logic       last;
  logic [2:0] count;

  assign last = active & (count == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= 3'd0;
      done   <= 1'b0;
    end else begin
      done <= last;
      if (start) begin
        active <= 1'b1;
        count  <= 3'd0;
      end else if (active) begin
        active <= ~last;
        count  <= count + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (last) begin
      done_slot <= slot_held;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------
  // The word is chosen a cycle ahead of its fold to keep the word select out
  // of the parity trees.
  logic        word_clk;
  logic [63:0] word;
  logic [63:0] next_word;

  always_comb begin
    next_word = tap_identifiers[447:384];
    if (!start) begin
      for (int w = 1; w < 7; w++) begin
        if (count == 3'(w - 1)) begin
          next_word = words_held[383-64*(w-1) -: 64];
        end
      end
      if (count == 3'd6) begin
        next_word = {50'd0, circuit_length_held, 2'b00, remote_length_held};
      end
    end
  end

  subid_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (start | active),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= next_word;
  end

  // --------------------------------------------------------------------------
  // CRC state
  // --------------------------------------------------------------------------
  // Folding a 64-bit word equals folding zero data from the state state ^
  // word, so each next-state bit is the parity of that sum under a row mask
  // built from crc64_word. The bit-serial form of the function would
  // synthesize as a 64-deep chain.
  function automatic logic [63:0] fold_row(input int row);
    logic [63:0] mask;
    logic [63:0] column;
    for (int i = 0; i < 64; i++) begin
      column  = crc64_word(64'd1 << i, 64'd0);
      mask[i] = column[row];
    end
    return mask;
  endfunction

  logic        fold_clk;
  logic        first;
  logic [63:0] state;
  logic [63:0] sum;
  logic [63:0] folded;

  subid_clock_gate u_fold_gate (
    .clk         (core_clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= start;
    end
  end

  assign sum = first ? ~word : state ^ word;

  for (genvar row = 0; row < 64; row++) begin : g_fold
    localparam logic [63:0] ROW_MASK = fold_row(row);
    assign folded[row] = ^(sum & ROW_MASK);
  end

  always_ff @(posedge fold_clk) begin
    state <= folded;
  end

  assign digest = ~state;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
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

  start_spacing : assert property (@(posedge core_clk) disable iff (!rst_n)
                                   reset_seen && start |-> !active || last);

endmodule
