// ============================================================================
// subid_token_buckets.sv : per-port punt token buckets
// ============================================================================

module subid_token_buckets (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [5:0]  check_port,
  output logic        check_token,
  input  logic        take,

  input  logic        write_valid,
  input  logic        write_burst,
  input  logic [5:0]  write_port,
  input  logic [23:0] write_data,
  input  logic [5:0]  read_port,
  output logic [23:0] read_level
);

  import subid_pkg::*;

  // Units are 1/1024 packet, so a punt takes one from level[23:10].
  localparam int LEVEL_W = 24;
  localparam int RATE_W  = 16;
  localparam int TOKEN_W = LEVEL_W - 10;

  logic [LEVEL_W-1:0] level [PORTS];
  logic [RATE_W-1:0]  rate  [PORTS];
  logic [LEVEL_W-1:0] burst [PORTS];

  // --------------------------------------------------------------------------
  // Token check
  // --------------------------------------------------------------------------
  // A punt is applied to its bucket one cycle after the decision, so a check
  // on the same port in that cycle asks for two packets' worth.
  logic             punt_pending;
  logic [5:0]       punt_port;
  logic [PORTS-1:0] punt_select;
  logic [PORTS-1:0] check_select;
  logic [PORTS-1:0] one_token;
  logic [PORTS-1:0] two_tokens;
  logic             pending_here;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      one_token[p]  = |level[p][LEVEL_W-1:10];
      two_tokens[p] = |level[p][LEVEL_W-1:11];
    end
  end

  assign pending_here = punt_pending && (punt_port == check_port);
  assign check_token  = pending_here ? two_tokens[check_port] : one_token[check_port];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      check_select[p] = (check_port == 6'(p));
    end
  end

  // The punt port is kept both as a number and as a one-hot select, which
  // steers the wide read of the punt without a decoder.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      punt_pending <= 1'b0;
      punt_port    <= '0;
      punt_select  <= '0;
    end else begin
      punt_pending <= take;
      punt_port    <= check_port;
      punt_select  <= check_select;
    end
  end

  // --------------------------------------------------------------------------
  // Punt, applied one cycle late
  // --------------------------------------------------------------------------
  // The token count stops at zero. A punt can find it there only when a
  // burst size below one packet was written and the refill cut the level
  // between the check and the punt.
  logic [LEVEL_W-1:0] punt_level;
  logic [TOKEN_W-1:0] punt_tokens;
  logic [LEVEL_W-1:0] punt_value;

  always_comb begin
    punt_level = '0;
    for (int p = 0; p < PORTS; p++) begin
      punt_level = punt_level | (level[p] & {LEVEL_W{punt_select[p]}});
    end
  end

  assign punt_tokens = punt_level[LEVEL_W-1:10];
  assign punt_value  = {(punt_tokens == '0) ? punt_tokens : punt_tokens - 1'b1, punt_level[9:0]};

  // --------------------------------------------------------------------------
  // Refill, one bucket a cycle in turn
  // --------------------------------------------------------------------------
  // A refill reads its bucket, computes the new level in the next cycle and
  // writes it in the cycle after. The three punts that can be applied to
  // the bucket meanwhile are taken off the new level, so that both the
  // punts and the refill take effect. The last of them is known only in
  // the write cycle, so the level is prepared with and without it.
  logic [5:0]         refill_port;
  logic [PORTS-1:0]   refill_select;
  logic               refill_valid;
  logic [5:0]         refill_port_q;
  logic [PORTS-1:0]   refill_select_q;
  logic               refill_valid_q;
  logic [LEVEL_W-1:0] refill_level_q;
  logic [RATE_W-1:0]  refill_rate_q;
  logic [LEVEL_W-1:0] refill_burst_q;
  logic               refill_first_punt;
  logic               refill_rate_written;
  logic               refill_burst_written;
  logic [LEVEL_W-1:0] write_data_q;

  // The refill port is kept both as a count and as a one-hot select, which
  // steers the wide read without a decoder. A rate or burst write that lands
  // while the bucket is read is taken from its own register in the next
  // cycle.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      refill_port          <= '0;
      refill_select        <= PORTS'(1);
      refill_valid         <= 1'b0;
      refill_port_q        <= '0;
      refill_select_q      <= '0;
      refill_valid_q       <= 1'b0;
      refill_first_punt    <= 1'b0;
      refill_rate_written  <= 1'b0;
      refill_burst_written <= 1'b0;
    end else begin
      refill_port          <= refill_port + 1'b1;
      refill_select        <= {refill_select[PORTS-2:0], refill_select[PORTS-1]};
      refill_valid         <= 1'b1;
      refill_port_q        <= refill_port;
      refill_select_q      <= refill_select;
      refill_valid_q       <= refill_valid;
      refill_first_punt    <= punt_pending && (punt_port == refill_port);
      refill_rate_written  <= write_valid && !write_burst && (write_port == refill_port);
      refill_burst_written <= write_valid && write_burst && (write_port == refill_port);
    end
  end

  // Read
  logic [LEVEL_W-1:0] refill_level_read;
  logic [RATE_W-1:0]  refill_rate_read;
  logic [LEVEL_W-1:0] refill_burst_read;

  always_comb begin
    refill_level_read = '0;
    refill_rate_read  = '0;
    refill_burst_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      refill_level_read = refill_level_read | (level[p] & {LEVEL_W{refill_select[p]}});
      refill_rate_read  = refill_rate_read  | (rate[p]  & {RATE_W{refill_select[p]}});
      refill_burst_read = refill_burst_read | (burst[p] & {LEVEL_W{refill_select[p]}});
    end
  end

  always_ff @(posedge core_clk) begin
    refill_level_q <= refill_level_read;
    refill_rate_q  <= refill_rate_read;
    refill_burst_q <= refill_burst_read;
    write_data_q   <= write_data;
  end

  // Compute
  logic [RATE_W-1:0]  refill_rate;
  logic [LEVEL_W-1:0] refill_burst;
  logic               refill_second_punt;
  logic [LEVEL_W+1:0] refill_punts;
  logic [LEVEL_W+1:0] refill_sum;
  logic [LEVEL_W+1:0] refill_sum_punt;
  logic [LEVEL_W-1:0] refill_new;
  logic [LEVEL_W-1:0] refill_new_punt;

  assign refill_rate        = refill_rate_written ? write_data_q[RATE_W-1:0] : refill_rate_q;
  assign refill_burst       = refill_burst_written ? write_data_q : refill_burst_q;
  assign refill_second_punt = punt_pending && (punt_port == refill_port_q);
  assign refill_punts       = (LEVEL_W + 2)'({refill_first_punt, 10'd0}) + (LEVEL_W + 2)'({refill_second_punt, 10'd0});
  assign refill_sum         = (LEVEL_W + 2)'(refill_level_q) + (LEVEL_W + 2)'(refill_rate) - refill_punts;
  assign refill_sum_punt    = refill_sum - (LEVEL_W + 2)'(1024);
  assign refill_new         = (refill_sum >= (LEVEL_W + 2)'(refill_burst)) ? refill_burst
                                                                            : refill_sum[LEVEL_W-1:0];
  assign refill_new_punt    = (refill_sum_punt >= (LEVEL_W + 2)'(refill_burst)) ? refill_burst
                                                                                 : refill_sum_punt[LEVEL_W-1:0];

  // Write
  logic [5:0]         write_back_port;
  logic [PORTS-1:0]   write_back_select;
  logic               write_back_valid;
  logic [LEVEL_W-1:0] write_back_new;
  logic [LEVEL_W-1:0] write_back_new_punt;
  logic               refill_third_punt;
  logic [LEVEL_W-1:0] refill_value;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_back_port   <= '0;
      write_back_select <= '0;
      write_back_valid  <= 1'b0;
    end else begin
      write_back_port   <= refill_port_q;
      write_back_select <= refill_select_q;
      write_back_valid  <= refill_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    write_back_new      <= refill_new;
    write_back_new_punt <= refill_new_punt;
  end

  assign refill_third_punt = punt_pending && (punt_port == write_back_port);
  assign refill_value      = refill_third_punt ? write_back_new_punt : write_back_new;

  // --------------------------------------------------------------------------
  // Bucket registers on gated clocks
  // --------------------------------------------------------------------------
  // Every register of a kind loads from one shared bus, which is zero in
  // reset, so a bucket needs only its clock enable and a select.
  logic [LEVEL_W-1:0] refill_bus;
  logic [LEVEL_W-1:0] punt_bus;
  logic [LEVEL_W-1:0] write_bus;

  assign refill_bus = core_reset ? '0 : refill_value;
  assign punt_bus   = core_reset ? '0 : punt_value;
  assign write_bus  = core_reset ? '0 : write_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_bucket
    logic refill_hit;
    logic punt_hit;
    logic write_hit;

    assign refill_hit = write_back_valid && write_back_select[p];
    assign punt_hit   = punt_pending && punt_select[p];
    assign write_hit  = write_valid && (write_port == 6'(p));

    subid_payload_register #(
      .WIDTH (LEVEL_W)
    ) u_level (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (core_reset || refill_hit || punt_hit),
      .d        (refill_hit ? refill_bus : punt_bus),
      .q        (level[p])
    );

    subid_payload_register #(
      .WIDTH (RATE_W)
    ) u_rate (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (core_reset || (write_hit && !write_burst)),
      .d        (write_bus[RATE_W-1:0]),
      .q        (rate[p])
    );

    subid_payload_register #(
      .WIDTH (LEVEL_W)
    ) u_burst (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (core_reset || (write_hit && write_burst)),
      .d        (write_bus),
      .q        (burst[p])
    );
  end

  // --------------------------------------------------------------------------
  // Level read for the registers
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]   read_select;
  logic [LEVEL_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      read_select[p] = (read_port == 6'(p));
      read_value     = read_value | (level[p] & {LEVEL_W{read_select[p]}});
    end
  end

  always_ff @(posedge core_clk) begin
    read_level <= read_value;
  end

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
      assert (!(take && !check_token));
      assert (!(refill_valid_q && refill_sum[LEVEL_W+1]));
    end
  end

endmodule
