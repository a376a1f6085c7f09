// Link training sequencer

module dla_retrain_seq
  import dla_top_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sync_pulse,
  input  logic       latch_pulse,
  input  logic       cfg_valid,
  input  logic       cfg_enable,
  input  logic       cfg_rate_half,
  input  logic       cfg_auto_retrain,
  input  logic [7:0] cfg_frame_k,
  input  logic [7:0] cfg_arrival_bound,
  input  logic [8:0] cfg_target,
  input  logic [3:0] cfg_margin,
  input  logic [4:0] cfg_win_lo,
  input  logic [4:0] cfg_win_hi,
  input  logic [7:0] cfg_open_syncs,
  input  logic       retrain_request,
  input  logic       sts_lock,
  input  logic [7:0] sts_arrival,
  input  logic       sts_arrival_valid,
  input  logic       sts_running,
  input  logic [4:0] sts_flags,
  output logic       ctl_rate_half,
  output logic       ctl_wr_reset,
  output logic       ctl_arm,
  output logic       ctl_release_en,
  output logic [7:0] ctl_release_offset,
  output logic [7:0] ctl_frame_k,
  output logic [4:0] ctl_win_lo,
  output logic [4:0] ctl_win_hi,
  input  logic       pad_applied,
  output logic       link_open,
  output logic       train_latch,
  output logic [6:0] pad,
  output logic [3:0] state,
  output logic       lock,
  output logic [7:0] flags,
  output logic [7:0] arrival
);

  // The write side is held for 32 cycles and the rate is set at cycle 8,
  // so the hold covers the partition's reset synchronizers before the
  // switch and at least 16 cycles after it. The disarm also lasts 32.
  localparam logic [5:0] SetRateStep = 6'd8;
  localparam logic [5:0] HoldLastStep = 6'd31;
  localparam logic [5:0] DisarmLastStep = 6'd31;
  localparam logic [5:0] MeasureCheckStep = 6'd3;

  dla_link_state_t state_q;
  dla_link_state_t state_next;
  logic [5:0]  step_q;
  logic        step_advance;
  logic        lock_q;
  logic [7:0]  arrival_in_q;
  logic        arrival_valid_q;
  logic        running_q;
  logic [4:0]  link_flags_q;
  logic        enabled;
  logic        retrain_seen;
  logic        rate_change;
  logic        start_wanted;
  logic        start_training;
  logic        start_latch;
  logic        training;
  logic        checking_flags;
  logic        flag_hit;
  logic        open_sync_due;
  logic        fail_pad;
  logic        fail_alias;
  logic        fail_late;
  logic        pad_bad;
  logic        retrain_pending_q;
  logic [7:0]  syncs_seen_q;
  logic        sync_count_step;
  logic        open_sync_due_q;
  logic        measure_pass;
  logic        trained_load;
  logic        lock_dropped_q;
  logic        trained_rate_q;
  logic [7:0]  frame_k_q;
  logic [4:0]  win_lo_q;
  logic [4:0]  win_hi_q;
  logic [7:0]  arrival_bound_q;
  logic [8:0]  target_q;
  logic [3:0]  margin_q;
  logic [7:0]  open_syncs_q;
  logic [7:0]  arrival_q;
  logic [8:0]  release_sum_q;
  logic        alias_hit_q;
  logic [10:0] pad_diff_q;
  logic [6:0]  pad_q;
  logic        pad_err_q;
  logic        alias_q;
  logic        late_q;
  logic        rate_half_q;
  logic        wr_reset_q;
  logic        arm_q;
  logic        release_en_q;
  logic [7:0]  release_offset_q;
  logic [7:0]  frame_k_out_q;
  logic [4:0]  win_lo_out_q;
  logic [4:0]  win_hi_out_q;
  logic        link_open_q;
  logic        cfg_valid_q;
  logic        cfg_enable_q;
  logic        cfg_rate_half_q;
  logic        cfg_auto_retrain_q;
  logic [7:0]  cfg_frame_k_q;
  logic [7:0]  cfg_arrival_bound_q;
  logic [8:0]  cfg_target_q;
  logic [3:0]  cfg_margin_q;
  logic [4:0]  cfg_win_lo_q;
  logic [4:0]  cfg_win_hi_q;
  logic [7:0]  cfg_open_syncs_q;
  logic        retrain_request_q;

  // Register the configuration at the link's strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_rate_half_q <= 1'b0;
      cfg_auto_retrain_q <= 1'b0;
      cfg_frame_k_q <= '0;
      cfg_arrival_bound_q <= '0;
      cfg_target_q <= '0;
      cfg_margin_q <= '0;
      cfg_win_lo_q <= '0;
      cfg_win_hi_q <= '0;
      cfg_open_syncs_q <= '0;
      retrain_request_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_enable_q <= cfg_enable;
      cfg_rate_half_q <= cfg_rate_half;
      cfg_auto_retrain_q <= cfg_auto_retrain;
      cfg_frame_k_q <= cfg_frame_k;
      cfg_arrival_bound_q <= cfg_arrival_bound;
      cfg_target_q <= cfg_target;
      cfg_margin_q <= cfg_margin;
      cfg_win_lo_q <= cfg_win_lo;
      cfg_win_hi_q <= cfg_win_hi;
      cfg_open_syncs_q <= cfg_open_syncs;
      retrain_request_q <= retrain_request;
    end
  end

  // Register the partition's status at the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
      arrival_in_q <= '0;
      arrival_valid_q <= 1'b0;
      running_q <= 1'b0;
      link_flags_q <= '0;
    end else begin
      lock_q <= sts_lock;
      arrival_in_q <= sts_arrival;
      arrival_valid_q <= sts_arrival_valid;
      running_q <= sts_running;
      link_flags_q <= sts_flags;
    end
  end

  // Decide whether a training starts at this sync
  assign enabled = cfg_valid_q & cfg_enable_q;
  assign retrain_seen = retrain_pending_q | retrain_request_q;
  assign rate_change = cfg_rate_half_q != trained_rate_q;
  assign start_wanted = enabled & ((state_q == STATE_IDLE) | retrain_seen | rate_change | (cfg_auto_retrain_q & (state_q == STATE_FAIL)));
  assign start_training = sync_pulse & start_wanted;
  assign start_latch = latch_pulse & start_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_pending_q <= 1'b0;
    end else if (sync_pulse) begin
      retrain_pending_q <= 1'b0;
    end else if (retrain_request_q) begin
      retrain_pending_q <= 1'b1;
    end
  end

  // Classify the current state
  assign training = (state_q == STATE_RESET) | (state_q == STATE_LOCK_WAIT) | (state_q == STATE_MEASURE) | (state_q == STATE_REARM) | (state_q == STATE_RELEASE_WAIT) | (state_q == STATE_OPEN_WAIT);
  assign checking_flags = (state_q == STATE_MEASURE) | (state_q == STATE_REARM) | (state_q == STATE_RELEASE_WAIT) | (state_q == STATE_OPEN_WAIT) | (state_q == STATE_RUN);
  assign flag_hit = checking_flags & (|link_flags_q);
  assign open_sync_due = open_sync_due_q;
  assign pad_bad = pad_diff_q[10] | (pad_diff_q[9:7] != 3'b000) | release_sum_q[8];

  // Next state
  always_comb begin
    state_next = state_q;
    fail_pad = 1'b0;
    fail_alias = 1'b0;
    fail_late = 1'b0;
    if (!enabled) begin
      state_next = STATE_IDLE;
    end else if (start_training) begin
      state_next = STATE_RESET;
    end else begin
      unique case (state_q)
        STATE_RESET: begin
          if (step_q == HoldLastStep) begin
            state_next = STATE_LOCK_WAIT;
          end
        end
        STATE_LOCK_WAIT: begin
          if (lock_dropped_q & lock_q) begin
            state_next = STATE_MEASURE;
          end
        end
        STATE_MEASURE: begin
          if (step_q == MeasureCheckStep) begin
            fail_alias = alias_hit_q;
            fail_pad = pad_bad;
            state_next = (alias_hit_q | pad_bad) ? STATE_FAIL : STATE_REARM;
          end
        end
        STATE_REARM: begin
          if (step_q == DisarmLastStep) begin
            state_next = STATE_RELEASE_WAIT;
          end
        end
        STATE_RELEASE_WAIT: begin
          if (running_q) begin
            state_next = STATE_OPEN_WAIT;
          end
        end
        default: begin
        end
      endcase

      // Open at the open sync, or fail late
      if (training & sync_pulse & open_sync_due) begin
        if ((state_q == STATE_OPEN_WAIT) & pad_applied) begin
          state_next = STATE_RUN;
        end else begin
          state_next = STATE_FAIL;
          fail_late = 1'b1;
        end
      end

      // A partition flag wins over the open
      if (flag_hit) begin
        state_next = STATE_FAIL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Count steps within a state. Measurement waits for the arrival.
  assign step_advance = (state_q != STATE_MEASURE) | (step_q != 6'd0) | arrival_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (state_next != state_q) begin
      step_q <= '0;
    end else if (step_advance & (step_q != '1)) begin
      step_q <= step_q + 6'd1;
    end
  end

  // Count syncs since the start sync
  // The open-sync compare is registered for the count and bound of the
  // next cycle, worked out for a start and for a counted sync, so the
  // state logic reads it from a flop.
  assign sync_count_step = sync_pulse & (syncs_seen_q != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syncs_seen_q <= '0;
      open_sync_due_q <= 1'b1;
    end else if (start_training) begin
      syncs_seen_q <= '0;
      open_sync_due_q <= (cfg_open_syncs_q <= 8'd1);
    end else if (sync_count_step) begin
      syncs_seen_q <= syncs_seen_q + 8'd1;
      open_sync_due_q <= ({1'b0, syncs_seen_q} + 9'd2) >= {1'b0, open_syncs_q};
    end
  end

  // Require a fresh lock after the write side was held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_dropped_q <= 1'b0;
    end else if (start_training) begin
      lock_dropped_q <= 1'b0;
    end else if (!lock_q) begin
      lock_dropped_q <= 1'b1;
    end
  end

  // Latch the configuration for this training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_rate_q <= 1'b0;
      frame_k_q <= '0;
      win_lo_q <= '0;
      win_hi_q <= '0;
      arrival_bound_q <= '0;
      target_q <= '0;
      margin_q <= '0;
      open_syncs_q <= '0;
    end else if (start_latch) begin
      trained_rate_q <= cfg_rate_half_q;
      frame_k_q <= cfg_frame_k_q;
      win_lo_q <= cfg_win_lo_q;
      win_hi_q <= cfg_win_hi_q;
      arrival_bound_q <= cfg_arrival_bound_q;
      target_q <= cfg_target_q;
      margin_q <= cfg_margin_q;
      open_syncs_q <= cfg_open_syncs_q;
    end
  end

  // Compute RELEASE and PAD over three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= '0;
      release_sum_q <= '0;
      alias_hit_q <= 1'b0;
      pad_diff_q <= '0;
    end else if (state_q == STATE_MEASURE) begin
      if ((step_q == 6'd0) & arrival_valid_q) begin
        arrival_q <= arrival_in_q;
      end
      if (step_q == 6'd1) begin
        release_sum_q <= {1'b0, arrival_q} + {5'b00000, margin_q};
        alias_hit_q <= arrival_q > arrival_bound_q;
      end
      if (step_q == 6'd2) begin
        pad_diff_q <= {2'b00, target_q} - {2'b00, release_sum_q} - 11'd8;
      end
    end
  end

  // Keep the trained values of a passing measurement
  // The load is the MEASURE to REARM step of the next-state logic, written
  // out from registers to keep it short.
  assign measure_pass = (state_q == STATE_MEASURE) & (step_q == MeasureCheckStep) & ~alias_hit_q & ~pad_bad;
  assign trained_load = measure_pass & enabled & ~(|link_flags_q) & ~(sync_pulse & (open_sync_due_q | retrain_seen | rate_change));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_q <= '0;
      release_offset_q <= '0;
    end else if (trained_load) begin
      pad_q <= pad_diff_q[6:0];
      release_offset_q <= release_sum_q[7:0];
    end
  end

  // Own flags, cleared when a training starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_err_q <= 1'b0;
      alias_q <= 1'b0;
      late_q <= 1'b0;
    end else if (start_training) begin
      pad_err_q <= 1'b0;
      alias_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      pad_err_q <= pad_err_q | fail_pad;
      alias_q <= alias_q | fail_alias;
      late_q <= late_q | fail_late;
    end
  end

  // Set the rate, K and window while the write side is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_half_q <= 1'b0;
      frame_k_out_q <= '0;
      win_lo_out_q <= '0;
      win_hi_out_q <= '0;
    end else if ((state_q == STATE_RESET) & (step_q == SetRateStep)) begin
      rate_half_q <= trained_rate_q;
      frame_k_out_q <= frame_k_q;
      win_lo_out_q <= win_lo_q;
      win_hi_out_q <= win_hi_q;
    end
  end

  // Partition controls follow the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_reset_q <= 1'b1;
      arm_q <= 1'b0;
      release_en_q <= 1'b0;
      link_open_q <= 1'b0;
    end else begin
      wr_reset_q <= (state_next == STATE_IDLE) | (state_next == STATE_RESET);
      arm_q <= (state_next == STATE_MEASURE) | (state_next == STATE_RELEASE_WAIT) | (state_next == STATE_OPEN_WAIT) | (state_next == STATE_RUN);
      release_en_q <= (state_next == STATE_RELEASE_WAIT) | (state_next == STATE_OPEN_WAIT) | (state_next == STATE_RUN);
      link_open_q <= state_next == STATE_RUN;
    end
  end

  assign ctl_rate_half = rate_half_q;
  assign ctl_wr_reset = wr_reset_q;
  assign ctl_arm = arm_q;
  assign ctl_release_en = release_en_q;
  assign ctl_release_offset = release_offset_q;
  assign ctl_frame_k = frame_k_out_q;
  assign ctl_win_lo = win_lo_out_q;
  assign ctl_win_hi = win_hi_out_q;
  assign link_open = link_open_q;
  assign train_latch = start_latch;
  assign pad = pad_q;
  assign state = state_q;
  assign lock = lock_q;
  assign flags = {late_q, alias_q, pad_err_q, link_flags_q};
  assign arrival = arrival_q;

  // Enable the checks once reset has been seen
  // A synchronized reset holds its start value until the first clock edges,
  // so in a random start it can read inactive over state that no reset has
  // set yet. Synthesis drops this register, which only assertions read.
  logic checks_on;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Release only an armed buffer, and open only a released one
  release_needs_arm: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !release_en_q || arm_q);

  open_needs_release: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !link_open_q || release_en_q);

  // Enter RUN only from OPEN_WAIT
  run_from_open_wait: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !((state_next == STATE_RUN) && (state_q != STATE_RUN)) || (state_q == STATE_OPEN_WAIT));

endmodule
