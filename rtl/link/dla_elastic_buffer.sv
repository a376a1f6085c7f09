// Link elastic buffer

module dla_elastic_buffer (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         scan_en,
  input  logic [127:0] wr_data,
  input  logic         wr_start,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         arm,
  input  logic         rd_clear,
  input  logic         rd_en,
  input  logic [4:0]   win_lo,
  input  logic [4:0]   win_hi,
  output logic         arm_echo,
  output logic         overflow,
  output logic [4:0]   wr_count_seen,
  output logic         rd_available,
  output logic [4:0]   occupancy,
  output logic         outside_window,
  output logic         head_start,
  output logic [127:0] eb_data,
  output logic         eb_valid,
  output logic         eb_start
);

  localparam int ENTRIES = 16;

  logic         arm_rx;
  logic [4:0]   wr_count;
  logic [4:0]   wr_count_next;
  logic [4:0]   wr_gray;
  logic         writing;
  logic         overflow_rx;
  logic         want_write;
  logic         full;
  logic         write_now;
  logic [4:0]   rd_gray_rx;
  logic [4:0]   rd_count_rx;
  logic [ENTRIES-1:0] entry_write;
  logic [128:0] store [ENTRIES];
  logic [4:0]   wr_gray_core;
  logic [4:0]   wr_count_core;
  logic [4:0]   rd_count;
  logic [4:0]   rd_count_next;
  logic [4:0]   rd_count_hold;
  logic [4:0]   rd_count_step;
  logic [4:0]   occupancy_hold;
  logic [4:0]   occupancy_step;
  logic         outside_hold;
  logic         outside_step;
  logic [4:0]   rd_gray;
  logic [3:0]   rd_index;
  logic [128:0] head;

  // Carry arm to the write side and echo it back
  dla_sync_bit u_arm_sync (
    .clk (rx_clk),
    .d   (arm),
    .q   (arm_rx)
  );

  dla_sync_bit u_arm_echo_sync (
    .clk (core_clk),
    .d   (arm_rx),
    .q   (arm_echo)
  );

  // Bring the read count to the write side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_rd_gray_sync
    dla_sync_bit u_sync (
      .clk (rx_clk),
      .d   (rd_gray[bit_index]),
      .q   (rd_gray_rx[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_rd_count_rx
    assign rd_count_rx[bit_index] = ^rd_gray_rx[4:bit_index];
  end

  // Decide each write
  assign want_write = arm_rx & ~overflow_rx & (writing | wr_start);
  assign full = (wr_count[4] != rd_count_rx[4]) & (wr_count[3:0] == rd_count_rx[3:0]);
  assign write_now = want_write & ~full;
  assign wr_count_next = wr_count + {4'd0, write_now};

  // Count writes while armed
  // The Gray copy is taken from the next count, so it changes on the
  // same edge as the entry it announces and the read side loses no cycle.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !arm_rx) begin
      wr_count <= '0;
      wr_gray <= '0;
      writing <= 1'b0;
      overflow_rx <= 1'b0;
    end else begin
      wr_count <= wr_count_next;
      wr_gray <= wr_count_next ^ (wr_count_next >> 1);
      if (write_now) begin
        writing <= 1'b1;
      end
      if (want_write && full) begin
        overflow_rx <= 1'b1;
      end
    end
  end

  // Store entries behind their own clock gates
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic         entry_clk;
    logic [128:0] word;

    assign entry_write[entry] = write_now & (wr_count[3:0] == 4'(entry));

    dla_clock_gate u_gate (
      .clk     (rx_clk),
      .en      (entry_write[entry]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {wr_start, wr_data};
    end

    assign store[entry] = word;
  end

  // Report overflow to the read side
  dla_sync_bit u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_rx),
    .q   (overflow)
  );

  // Bring the write count to the read side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_wr_gray_sync
    dla_sync_bit u_sync (
      .clk (core_clk),
      .d   (wr_gray[bit_index]),
      .q   (wr_gray_core[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_wr_count_core
    assign wr_count_core[bit_index] = ^wr_gray_core[4:bit_index];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_count_seen <= '0;
    end else begin
      wr_count_seen <= wr_count_core;
    end
  end

  // Count reads
  // Availability, occupancy and the head tag are registered for the count
  // that the next cycle will hold, worked out for both outcomes of rd_en,
  // so that the late rd_en only selects. They use wr_count_seen, a stage
  // after the synchronizer, so an entry that shows as written has been
  // stable for at least two core cycles when its tag is taken. Nothing is
  // available while disarmed, when the write count may be stale.
  assign rd_count_hold = rd_clear ? 5'd0 : rd_count;
  assign rd_count_step = rd_count + 5'd1;
  assign rd_count_next = rd_en ? rd_count_step : rd_count_hold;
  assign occupancy_hold = wr_count_seen - rd_count_hold;
  assign occupancy_step = wr_count_seen - rd_count_step;

  // Compare the next occupancy with the window a cycle ahead, so that the
  // release check reads a register. The window changes only while the
  // write side is held, when no check is made.
  assign outside_hold = (occupancy_hold < win_lo) | (occupancy_hold > win_hi);
  assign outside_step = (occupancy_step < win_lo) | (occupancy_step > win_hi);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
      rd_available <= 1'b0;
      occupancy <= '0;
      outside_window <= 1'b0;
      head_start <= 1'b0;
    end else begin
      rd_count <= rd_count_next;
      rd_gray <= rd_en ? (rd_count_step ^ (rd_count_step >> 1)) : (rd_count_hold ^ (rd_count_hold >> 1));
      rd_available <= rd_en ? (wr_count_seen != rd_count_step) : (~rd_clear & (wr_count_seen != rd_count_hold));
      occupancy <= rd_en ? occupancy_step : occupancy_hold;
      outside_window <= rd_en ? outside_step : outside_hold;
      head_start <= rd_en ? store[rd_count_step[3:0]][128] : store[rd_count_hold[3:0]][128];
    end
  end

  // Examine the head entry
  // The read mux takes its select from a copy of the count, so that the
  // count's arithmetic does not carry the mux's fanout.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_index <= '0;
    end else begin
      rd_index <= rd_count_next[3:0];
    end
  end

  assign head = store[rd_index];

  // Load the read register
  // No reset is needed: rd_en is low throughout reset, which clears it.
  always_ff @(posedge core_clk) begin
    eb_valid <= rd_en;
    eb_start <= rd_en & head[128];
    eb_data <= rd_en ? head[127:0] : '0;
  end

  // Enable the checks once each reset has been seen
  // A synchronized reset holds its start value until the first clock edges,
  // so in a random start it can read inactive over state that no reset has
  // set yet. Synthesis drops this register, which only assertions read.
  logic wr_checks_on;
  initial wr_checks_on = 1'b0;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      wr_checks_on <= 1'b1;
    end
  end

  logic rd_checks_on;
  initial rd_checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_checks_on <= 1'b1;
    end
  end

  // Check counts and reads
  // Each count moves by at most one, so a Gray copy that matches its count
  // changes one bit at a time.
  always_ff @(posedge rx_clk) begin
    if (rx_rst_n && wr_checks_on) begin
      wr_gray_code: assert (wr_gray == (wr_count ^ (wr_count >> 1)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && rd_checks_on) begin
      rd_gray_code: assert (rd_gray == (rd_count ^ (rd_count >> 1)));
      read_written: assert (!rd_en || rd_available);
      empty_zero: assert (eb_valid || eb_data == '0);
      head_view: assert (!rd_available || head_start == head[128]);
    end
  end

endmodule
