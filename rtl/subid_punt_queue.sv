// ============================================================================
// subid_punt_queue.sv : sixteen-entry punt record queue
// ============================================================================

module subid_punt_queue (
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  input  logic                         push,
  input  logic [subid_pkg::PUNT_W-1:0] push_data,
  output logic                         full,
  input  logic                         result_sent,

  output logic                         punt_valid,
  input  logic                         punt_ready,
  output logic [subid_pkg::PUNT_W-1:0] punt_data
);

  import subid_pkg::*;

  localparam int         DEPTH       = 16;
  localparam logic [4:0] TOTAL_LIMIT = 5'(DEPTH);

  logic       pop;
  logic       head_valid;
  logic [4:0] total;
  logic [4:0] sent;
  logic [4:0] sent_next;

  assign pop = punt_valid && punt_ready;

  // The queue's head register drives the punt port.
  subid_queue #(
    .WIDTH         (PUNT_W),
    .DEPTH         (DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_queue (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (punt_data),
    .count      ()
  );

  // A record is offered only once its result has left the result port, so
  // it never leaves ahead of the result. Records and results keep one
  // order, so a count of the sent results is enough.
  // Both port handshakes arrive late, so the next punt_valid is chosen from
  // flags prepared from the count.
  logic sent_nonzero;

  always_comb begin
    sent_next    = sent;
    sent_nonzero = (sent != '0);
    if (result_sent && !pop) begin
      sent_next    = sent + 1'b1;
      sent_nonzero = 1'b1;
    end else if (pop && !result_sent) begin
      sent_next    = sent - 1'b1;
      sent_nonzero = (sent > 5'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      total      <= '0;
      sent       <= '0;
      punt_valid <= 1'b0;
    end else begin
      if (push && !pop) begin
        total <= total + 1'b1;
      end else if (pop && !push) begin
        total <= total - 1'b1;
      end
      sent       <= sent_next;
      punt_valid <= sent_nonzero;
    end
  end

  assign full = (total == TOTAL_LIMIT);

  // Checks start once the reset has been held for eight cycles. A start
  // from arbitrary state can pulse the reset for fewer, and leave the
  // units that feed this one unreset. Only the assertions read these
  // registers, so synthesis drops them.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], core_reset};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && reset_seen) begin
      assert (!(push && full));
      assert (sent <= total);
      assert (!(punt_valid && !head_valid));
    end
  end

endmodule
