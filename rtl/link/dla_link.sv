// Link partition

module dla_link #(
  parameter int DESKEW_DEPTH = 12
) (
  input  logic         rx_full_clk,
  input  logic         rx_half_clk,
  input  logic [127:0] lane_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         ctl_sync,
  input  logic         ctl_rate_half,
  input  logic         ctl_wr_reset,
  input  logic         ctl_arm,
  input  logic         ctl_release_en,
  input  logic [7:0]   ctl_release_offset,
  input  logic [7:0]   ctl_frame_k,
  input  logic [4:0]   ctl_win_lo,
  input  logic [4:0]   ctl_win_hi,
  output logic [127:0] eb_data,
  output logic         eb_valid,
  output logic         eb_start,
  output logic         sts_lock,
  output logic [7:0]   sts_arrival,
  output logic         sts_arrival_valid,
  output logic         sts_running,
  output logic [4:0]   sts_occupancy,
  output logic [4:0]   sts_flags,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  logic         core_reset_n;
  logic         rx_reset_seen_n;
  logic         sync_q;
  logic         rate_half_q;
  logic         wr_run_q;
  logic         arm_q;
  logic         release_en_q;
  logic [7:0]   release_offset_q;
  logic [7:0]   frame_k_q;
  logic [4:0]   win_lo_q;
  logic [4:0]   win_hi_q;
  logic         wr_arst_n;
  logic         rx_clk;
  logic         rx_reset_n;
  logic [11:0]  frame_penultimate;
  logic [127:0] aligned_word;
  logic [3:0]   aligned_marker;
  logic [3:0]   lane_lock;
  logic [127:0] link_word;
  logic         link_start;
  logic         link_lock_rx;
  logic         link_lock;
  logic         armed;
  logic         rd_clear;
  logic         rd_en;
  logic         arm_echo;
  logic         overflow;
  logic [4:0]   wr_count_seen;
  logic         rd_available;
  logic [4:0]   occupancy;
  logic         outside_window;
  logic         head_start;

  // Synchronize the core reset
  dla_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  // See rx_rst_n in the core domain
  // Assertion reaches the read side at the next core edge, long before the
  // write side can restart and move its count.
  dla_reset_sync u_rx_reset_core_sync (
    .clk       (core_clk),
    .arst_n    (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_reset_seen_n)
  );

  // Register control pins
  // wr_run_q resets to 1, so that the write side's reset net, low through
  // a core reset, rises and falls again when the sequencer holds it, while
  // rx_rst_n is high. A simulation model whose set and reset act only on a
  // falling edge then sees one after every such core reset. The rx side
  // stays in reset throughout.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sync_q <= 1'b0;
      rate_half_q <= 1'b0;
      wr_run_q <= 1'b1;
      arm_q <= 1'b0;
      release_en_q <= 1'b0;
    end else begin
      sync_q <= ctl_sync;
      rate_half_q <= ctl_rate_half;
      wr_run_q <= ~ctl_wr_reset;
      arm_q <= ctl_arm;
      release_en_q <= ctl_release_en;
    end
  end

  always_ff @(posedge core_clk) begin
    release_offset_q <= ctl_release_offset;
    frame_k_q <= ctl_frame_k;
    win_lo_q <= ctl_win_lo;
    win_hi_q <= ctl_win_hi;
  end

  // Combine the write side resets
  AND3x1_ASAP7_75t_R u_wr_reset_and (
    .A (rx_rst_n),
    .B (core_rst_n),
    .C (wr_run_q),
    .Y (wr_arst_n)
  );

  // Select the rx clock
  dla_clock_mux u_rx_clock_mux (
    .clk_full  (rx_full_clk),
    .clk_half  (rx_half_clk),
    .clk_scan  (scan_clk),
    .sel_half  (rate_half_q),
    .scan_mode (scan_mode),
    .arst_n    (wr_arst_n),
    .clk_out   (rx_clk)
  );

  dla_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .arst_n    (wr_arst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_reset_n)
  );

  // Derive the penultimate word of a frame
  // frame_k_q and rate_half_q change only while the write side is held in
  // reset, when the rx tree is stopped, so they are taken without a
  // synchronizer.
  always_ff @(posedge rx_clk) begin
    frame_penultimate <= rate_half_q ? {1'b0, frame_k_q, 3'd0} - 12'd2 : {frame_k_q, 4'd0} - 12'd2;
  end

  // Align each lane
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    dla_lane_align u_lane_align (
      .clk               (rx_clk),
      .rst_n             (rx_reset_n),
      .lane_data         (lane_data[32*lane +: 32]),
      .frame_penultimate (frame_penultimate),
      .word              (aligned_word[32*lane +: 32]),
      .marker            (aligned_marker[lane]),
      .lock              (lane_lock[lane])
    );
  end

  // Deskew the lanes
  dla_lane_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_lane_deskew (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .scan_en     (scan_en),
    .lane_word   (aligned_word),
    .lane_marker (aligned_marker),
    .lane_lock   (lane_lock),
    .word        (link_word),
    .start       (link_start),
    .lock        (link_lock_rx)
  );

  dla_sync_bit u_lock_sync (
    .clk (core_clk),
    .d   (link_lock_rx),
    .q   (link_lock)
  );

  // Cross into the core clock
  dla_elastic_buffer u_elastic_buffer (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_reset_n),
    .scan_en        (scan_en),
    .wr_data        (link_word),
    .wr_start       (link_start),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .arm            (armed),
    .rd_clear       (rd_clear),
    .rd_en          (rd_en),
    .win_lo         (win_lo_q),
    .win_hi         (win_hi_q),
    .arm_echo       (arm_echo),
    .overflow       (overflow),
    .wr_count_seen  (wr_count_seen),
    .rd_available   (rd_available),
    .occupancy      (occupancy),
    .outside_window (outside_window),
    .head_start     (head_start),
    .eb_data        (eb_data),
    .eb_valid       (eb_valid),
    .eb_start       (eb_start)
  );

  // Control the read side
  dla_link_ctrl u_link_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .rx_reset          (~rx_reset_seen_n),
    .sync              (sync_q),
    .rate_half         (rate_half_q),
    .wr_reset          (~wr_run_q),
    .arm_request       (arm_q),
    .release_en        (release_en_q),
    .release_offset    (release_offset_q),
    .link_lock         (link_lock),
    .arm_echo          (arm_echo),
    .overflow          (overflow),
    .wr_count_seen     (wr_count_seen),
    .rd_available      (rd_available),
    .occupancy         (occupancy),
    .outside_window    (outside_window),
    .head_start        (head_start),
    .armed             (armed),
    .rd_clear          (rd_clear),
    .rd_en             (rd_en),
    .sts_lock          (sts_lock),
    .sts_arrival       (sts_arrival),
    .sts_arrival_valid (sts_arrival_valid),
    .sts_running       (sts_running),
    .sts_occupancy     (sts_occupancy),
    .sts_flags         (sts_flags)
  );

  // Leave the chains to layout
  assign scan_out = '0;

endmodule
