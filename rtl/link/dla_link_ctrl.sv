// Link read control

module dla_link_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       rx_reset,
  input  logic       sync,
  input  logic       rate_half,
  input  logic       wr_reset,
  input  logic       arm_request,
  input  logic       release_en,
  input  logic [7:0] release_offset,
  input  logic       link_lock,
  input  logic       arm_echo,
  input  logic       overflow,
  input  logic [4:0] wr_count_seen,
  input  logic       rd_available,
  input  logic [4:0] occupancy,
  input  logic       outside_window,
  input  logic       head_start,
  output logic       armed,
  output logic       rd_clear,
  output logic       rd_en,
  output logic       sts_lock,
  output logic [7:0] sts_arrival,
  output logic       sts_arrival_valid,
  output logic       sts_running,
  output logic [4:0] sts_occupancy,
  output logic [4:0] sts_flags
);

  localparam logic [4:0] LAST_SLOT = 5'd16;

  logic       write_reset;
  logic [4:0] settle;
  logic       fresh;
  logic       lock_ok;
  logic       lock_bad;
  logic       clean;
  logic [7:0] cycle;
  logic [7:0] cycle_next;
  logic       at_offset;
  logic       release_at_sync;
  logic       release_point;
  logic [7:0] since_sync;
  logic       running;
  logic       running_next;
  logic [4:0] slot;
  logic [4:0] slot_now;
  logic [4:0] slot_next;
  logic       slot_read;
  logic       slot_read_next;
  logic       go;
  logic       release_cand;
  logic       active;
  logic       check_now;
  logic       request;
  logic       overflow_now;
  logic       underflow_now;
  logic       window_now;
  logic       start_miss_now;
  logic       lock_loss_now;
  logic       stop_now;
  logic [4:0] flags;
  logic [4:0] flags_next;
  logic       flagged;

  assign write_reset = wr_reset | rx_reset;

  // Distrust lock until the write side has restarted
  // The rx tree stops while the write side is reset, so its lock flop keeps
  // the old value until the clock returns. Lock counts again only after it
  // has read low once the settle time (31 cycles, longer than the mux and
  // synchronizer restart at half rate) has passed.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || write_reset) begin
      settle <= '1;
      fresh <= 1'b0;
    end else begin
      if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
      if (settle == 5'd0 && !link_lock) begin
        fresh <= 1'b1;
      end
    end
  end

  assign lock_ok = link_lock & fresh;
  assign lock_bad = ~lock_ok | rx_reset;

  // Arm once the write side shows it was disarmed
  assign clean = ~arm_echo & ~overflow & (wr_count_seen == 5'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || write_reset || !arm_request) begin
      armed <= 1'b0;
    end else if (clean && lock_ok) begin
      armed <= 1'b1;
    end
  end

  assign rd_clear = ~armed;

  // Count cycles from the sync
  // cycle reads k in the cycle after edge S+3+k and saturates at 255.
  assign cycle_next = sync ? 8'd1 : (cycle == 8'hff) ? 8'hff : cycle + 8'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle <= 8'hff;
      at_offset <= 1'b0;
      release_at_sync <= 1'b0;
    end else begin
      cycle <= cycle_next;
      at_offset <= (release_offset != 8'd0) & (cycle_next == release_offset) & (sync | (cycle != 8'hff));
      release_at_sync <= release_offset == 8'd0;
    end
  end

  assign since_sync = sync ? 8'd0 : cycle;
  assign release_point = sync ? release_at_sync : at_offset;

  // Measure the arrival
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      sts_arrival_valid <= 1'b0;
    end else if (rd_available) begin
      sts_arrival_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_arrival <= '0;
    end else if (armed && rd_available && !sts_arrival_valid) begin
      sts_arrival <= since_sync;
    end
  end

  // Step the read pattern
  // slot_read is registered for the slot that the next cycle holds.
  assign slot_now = running ? slot : 5'd0;
  assign slot_next = (slot_now == LAST_SLOT) ? 5'd0 : slot_now + 5'd1;
  assign slot_read_next = (slot_next != LAST_SLOT) & (~rate_half | ~slot_next[0]);

  // Release and check
  // core_rst_n also gates reads, so the read register, which has no reset,
  // clears at the same edge as the registers that have one.
  assign go = armed & release_en & ~wr_reset & core_rst_n;
  assign release_cand = release_point & go & ~running & ~flagged & rd_available;
  assign active = running | release_cand;
  assign check_now = release_point & active;
  assign request = release_cand | (running & slot_read);

  assign overflow_now = active & overflow;
  assign underflow_now = running & slot_read & ~rd_available;
  assign window_now = check_now & outside_window;
  assign start_miss_now = check_now & ((slot_now != 5'd0) | (rd_available & ~head_start));
  assign lock_loss_now = (armed | running) & lock_bad;
  assign stop_now = (active & lock_bad) | overflow_now | underflow_now | window_now | start_miss_now;

  assign rd_en = request & go & ~stop_now;
  assign running_next = active & go & ~stop_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      slot <= '0;
      slot_read <= 1'b0;
    end else begin
      running <= running_next;
      slot <= slot_next;
      slot_read <= slot_read_next;
    end
  end

  // Record flags
  assign flags_next = flags | {lock_loss_now, start_miss_now, window_now, underflow_now, overflow_now};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || wr_reset) begin
      flags <= '0;
      flagged <= 1'b0;
    end else begin
      flags <= flags_next;
      flagged <= |flags_next;
    end
  end

  // Drive status pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_lock <= 1'b0;
      sts_running <= 1'b0;
      sts_occupancy <= '0;
      sts_flags <= '0;
    end else begin
      sts_lock <= lock_ok;
      sts_running <= running_next;
      if (check_now) begin
        sts_occupancy <= occupancy;
      end
      sts_flags <= wr_reset ? 5'd0 : flags_next;
    end
  end

  // Enable the checks once reset has been seen
  // A synchronized reset holds its start value until the first clock edges,
  // so in a random start it can read inactive over state that no reset has
  // set yet. Synthesis drops this register, which only assertions read.
  logic checks_on;
  initial checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the read side
  always_ff @(posedge core_clk) begin
    if (core_rst_n && checks_on) begin
      read_armed: assert (!rd_en || (armed && lock_ok));
      slot_range: assert (slot <= LAST_SLOT);
    end
  end

endmodule
