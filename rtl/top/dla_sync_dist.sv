// Global sync distribution

module dla_sync_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  link_rst_n,
  input  logic        sync_in,
  input  logic [7:0]  frame_k,
  input  logic [3:0]  train_latch,
  output logic [3:0]  link_sync,
  output logic [3:0]  link_pulse,
  output logic [3:0]  latch_pulse,
  output logic [3:0]  track_pulse,
  output logic        sync_pulse,
  output logic [12:0] period,
  output logic [15:0] sync_count,
  output logic        off_period,
  output logic        off_period_event
);

  logic        capture_q;
  logic [3:0]  link_stage_q;
  logic [3:0]  link_sync_q;
  logic [3:0]  link_pulse_q;
  logic [3:0]  latch_pulse_q;
  logic [3:0]  track_pulse_q;
  logic        top_stage_q;
  logic        sync_pulse_q;
  logic [12:0] period_expected_q;
  logic [12:0] period_check_q;
  logic        check_armed_q;
  logic [12:0] period_count_q;
  logic        seen_sync_q;
  logic        off_period_hit;
  logic [15:0] sync_count_q;
  logic        off_period_q;
  logic        off_period_event_q;

  // Capture at the west edge, edge S
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= sync_in;
    end
  end

  // Carry one copy per link and one for the top through the same two
  // stages, so every copy is loaded at edge S + 2. Each link's stage
  // feeds a register for the partition's pin, two for the sequencer and
  // one for the tracker in that link's strip, and takes that link's reset.
  // The sequencer's second copy loads its configuration latch, which keeps
  // that wide load off the fanout of its start decision.
  for (genvar link = 0; link < 4; link++) begin : gen_link
    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        link_stage_q[link] <= 1'b0;
        link_sync_q[link] <= 1'b0;
        link_pulse_q[link] <= 1'b0;
        latch_pulse_q[link] <= 1'b0;
        track_pulse_q[link] <= 1'b0;
      end else begin
        link_stage_q[link] <= capture_q;
        link_sync_q[link] <= link_stage_q[link];
        link_pulse_q[link] <= link_stage_q[link];
        latch_pulse_q[link] <= link_stage_q[link];
        track_pulse_q[link] <= link_stage_q[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_stage_q <= 1'b0;
      sync_pulse_q <= 1'b0;
    end else begin
      top_stage_q <= capture_q;
      sync_pulse_q <= top_stage_q;
    end
  end

  assign link_sync = link_sync_q;
  assign link_pulse = link_pulse_q;
  assign latch_pulse = latch_pulse_q;
  assign track_pulse = track_pulse_q;
  assign sync_pulse = sync_pulse_q;

  // Period of the set that the core domain holds, 17 * K. It is taken
  // from the same configuration as the sequencers' strip copies, so that
  // a sequencer and the tracker latch the same K in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_expected_q <= '0;
    end else begin
      period_expected_q <= {1'b0, frame_k, 4'b0000} + {5'b00000, frame_k};
    end
  end

  assign period = period_expected_q;

  // The sync check uses the period of the last training that started,
  // and checks nothing until a training has started after the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_check_q <= '0;
      check_armed_q <= 1'b0;
    end else if (|train_latch) begin
      period_check_q <= period_expected_q;
      check_armed_q <= 1'b1;
    end
  end

  // Count cycles since the last sync, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count_q <= '0;
    end else if (capture_q) begin
      period_count_q <= 13'd1;
    end else if (period_count_q != '1) begin
      period_count_q <= period_count_q + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_sync_q <= 1'b0;
    end else if (capture_q) begin
      seen_sync_q <= 1'b1;
    end
  end

  // Check each sync after the first against the period
  assign off_period_hit = capture_q & seen_sync_q & check_armed_q & (period_count_q != period_check_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_period_q <= 1'b0;
      off_period_event_q <= 1'b0;
    end else begin
      off_period_q <= off_period_q | off_period_hit;
      off_period_event_q <= off_period_hit;
    end
  end

  assign off_period = off_period_q;
  assign off_period_event = off_period_event_q;

  // Count syncs since core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_count_q <= '0;
    end else if (capture_q) begin
      sync_count_q <= sync_count_q + 16'd1;
    end
  end

  assign sync_count = sync_count_q;

endmodule
