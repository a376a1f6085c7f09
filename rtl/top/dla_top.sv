// Oronoco-DLA top level

module dla_top
  import dla_top_pkg::*;
(
  input  logic         core_clk,
  input  logic         rx_full_clk_0,
  input  logic         rx_full_clk_1,
  input  logic         rx_full_clk_2,
  input  logic         rx_full_clk_3,
  input  logic         rx_half_clk_0,
  input  logic         rx_half_clk_1,
  input  logic         rx_half_clk_2,
  input  logic         rx_half_clk_3,
  input  logic [127:0] phy_data_0,
  input  logic [127:0] phy_data_1,
  input  logic [127:0] phy_data_2,
  input  logic [127:0] phy_data_3,
  output logic [127:0] mesh_data_0,
  output logic [127:0] mesh_data_1,
  output logic [127:0] mesh_data_2,
  output logic [127:0] mesh_data_3,
  output logic         mesh_valid_0,
  output logic         mesh_valid_1,
  output logic         mesh_valid_2,
  output logic         mesh_valid_3,
  output logic         mesh_start_0,
  output logic         mesh_start_1,
  output logic         mesh_start_2,
  output logic         mesh_start_3,
  input  logic         sync_in,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [29:0]  scan_out
);

  logic                   core_clock;
  logic                   ahb_clock;
  logic                   core_reset_n;
  logic [3:0]             link_reset_n;
  logic [3:0]             line_reset_n;
  logic                   ahb_reset_n;
  logic                   core_reset_ahb_n;
  logic [3:0]             link_sync;
  logic [3:0]             link_pulse;
  logic [3:0]             latch_pulse;
  logic [3:0]             track_pulse;
  logic [3:0]             train_latch;
  logic                   sync_pulse;
  logic [12:0]            sync_period;
  logic [15:0]            sync_count;
  logic                   off_period;
  logic                   off_period_event;
  logic                   config_req;
  dla_config_t            config_hold;
  logic                   config_ack;
  logic                   config_need;
  dla_config_t            config_core;
  logic                   config_valid;
  logic                   status_req;
  dla_status_t            status_hold;
  logic                   status_ack;
  dla_link_status_t [3:0] link_status;
  logic [3:0]             ctl_rate_half;
  logic [3:0]             ctl_wr_reset;
  logic [3:0]             ctl_arm;
  logic [3:0]             ctl_release_en;
  logic [3:0][7:0]        ctl_release_offset;
  logic [3:0][7:0]        ctl_frame_k;
  logic [3:0][4:0]        ctl_win_lo;
  logic [3:0][4:0]        ctl_win_hi;
  logic [3:0][127:0]      eb_data;
  logic [3:0]             eb_valid;
  logic [3:0]             eb_start;
  logic [3:0]             sts_lock;
  logic [3:0][7:0]        sts_arrival;
  logic [3:0]             sts_arrival_valid;
  logic [3:0]             sts_running;
  logic [3:0][4:0]        sts_occupancy;
  logic [3:0][4:0]        sts_flags;
  logic [3:0]             link_open;
  logic [3:0][6:0]        pad;
  logic [3:0]             pad_applied;
  logic [3:0][127:0]      mesh_data;
  logic [3:0]             mesh_valid;
  logic [3:0]             mesh_start;
  logic [3:0]             track_start;
  logic [3:0][3:0]        link_state;
  logic [3:0]             link_lock;
  logic [3:0][7:0]        link_flags;
  logic [3:0][7:0]        link_arrival;
  logic [3:0][4:0]        occupancy_seen;
  logic [3:0][8:0]        mesh_arrival;
  logic [8:0]             spread;
  logic [11:2]            check_addr;
  logic                   check_write;
  logic                   check_error;
  logic                   reg_write_en;
  logic [11:2]            reg_addr;
  logic [31:0]            reg_wdata;
  logic [11:2]            reg_read_addr;
  logic [31:0]            reg_rdata;
  logic [3:0][5:0]        link_scan_out;

  // Select scan_clk at the clock roots
  dla_clock_mux_static u_core_clock_mux (
    .clk       (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  dla_clock_mux_static u_hclk_mux (
    .clk       (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clock)
  );

  // Synchronize the core and AHB resets. The partitions synchronize rx_rst_n.
  dla_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  dla_reset_sync u_hclk_reset_sync (
    .clk       (ahb_clock),
    .arst_n    (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (ahb_reset_n)
  );

  // The AHB side sees the core reset to answer core accesses with ERROR
  dla_reset_sync u_core_reset_hclk_sync (
    .clk       (ahb_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_ahb_n)
  );

  // Distribute the global sync
  dla_sync_dist u_sync_dist (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .link_rst_n       (link_reset_n),
    .sync_in          (sync_in),
    .frame_k          (config_core.frame_k),
    .train_latch      (train_latch),
    .link_sync        (link_sync),
    .link_pulse       (link_pulse),
    .latch_pulse      (latch_pulse),
    .track_pulse      (track_pulse),
    .sync_pulse       (sync_pulse),
    .period           (sync_period),
    .sync_count       (sync_count),
    .off_period       (off_period),
    .off_period_event (off_period_event)
  );

  // Link 0
  // The sequencer and delay line of each link take the core reset from
  // synchronizers of their own in the link's strip, so that no reset net
  // spans the die. The delay line's 130 mesh registers have one to
  // themselves.
  dla_reset_sync u_link_reset_sync0 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_reset_n[0])
  );

  dla_reset_sync u_line_reset_sync0 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (line_reset_n[0])
  );

  dla_link u_link0 (
    .rx_full_clk        (rx_full_clk_0),
    .rx_half_clk        (rx_half_clk_0),
    .lane_data          (phy_data_0),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .ctl_sync           (link_sync[0]),
    .ctl_rate_half      (ctl_rate_half[0]),
    .ctl_wr_reset       (ctl_wr_reset[0]),
    .ctl_arm            (ctl_arm[0]),
    .ctl_release_en     (ctl_release_en[0]),
    .ctl_release_offset (ctl_release_offset[0]),
    .ctl_frame_k        (ctl_frame_k[0]),
    .ctl_win_lo         (ctl_win_lo[0]),
    .ctl_win_hi         (ctl_win_hi[0]),
    .eb_data            (eb_data[0]),
    .eb_valid           (eb_valid[0]),
    .eb_start           (eb_start[0]),
    .sts_lock           (sts_lock[0]),
    .sts_arrival        (sts_arrival[0]),
    .sts_arrival_valid  (sts_arrival_valid[0]),
    .sts_running        (sts_running[0]),
    .sts_occupancy      (sts_occupancy[0]),
    .sts_flags          (sts_flags[0]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:0]),
    .scan_out           (link_scan_out[0])
  );

  dla_retrain_seq u_retrain_seq0 (
    .clk                (core_clock),
    .rst_n              (link_reset_n[0]),
    .sync_pulse         (link_pulse[0]),
    .latch_pulse        (latch_pulse[0]),
    .cfg_valid          (config_valid),
    .cfg_enable         (config_core.enable & config_core.link_en[0]),
    .cfg_rate_half      (config_core.rate_half),
    .cfg_auto_retrain   (config_core.auto_retrain),
    .cfg_frame_k        (config_core.frame_k),
    .cfg_arrival_bound  (config_core.arrival_bound),
    .cfg_target         (config_core.target),
    .cfg_margin         (config_core.margin),
    .cfg_win_lo         (config_core.win_lo),
    .cfg_win_hi         (config_core.win_hi),
    .cfg_open_syncs     (config_core.open_syncs),
    .retrain_request    (config_core.retrain[0]),
    .sts_lock           (sts_lock[0]),
    .sts_arrival        (sts_arrival[0]),
    .sts_arrival_valid  (sts_arrival_valid[0]),
    .sts_running        (sts_running[0]),
    .sts_flags          (sts_flags[0]),
    .ctl_rate_half      (ctl_rate_half[0]),
    .ctl_wr_reset       (ctl_wr_reset[0]),
    .ctl_arm            (ctl_arm[0]),
    .ctl_release_en     (ctl_release_en[0]),
    .ctl_release_offset (ctl_release_offset[0]),
    .ctl_frame_k        (ctl_frame_k[0]),
    .ctl_win_lo         (ctl_win_lo[0]),
    .ctl_win_hi         (ctl_win_hi[0]),
    .pad_applied        (pad_applied[0]),
    .link_open          (link_open[0]),
    .train_latch        (train_latch[0]),
    .pad                (pad[0]),
    .state              (link_state[0]),
    .lock               (link_lock[0]),
    .flags              (link_flags[0]),
    .arrival            (link_arrival[0])
  );

  dla_delay_line u_delay_line0 (
    .clk         (core_clock),
    .rst_n       (line_reset_n[0]),
    .eb_data     (eb_data[0]),
    .eb_valid    (eb_valid[0]),
    .eb_start    (eb_start[0]),
    .link_open   (link_open[0]),
    .pad         (pad[0]),
    .pad_applied (pad_applied[0]),
    .mesh_data   (mesh_data[0]),
    .mesh_valid  (mesh_valid[0]),
    .mesh_start  (mesh_start[0]),
    .track_start (track_start[0])
  );

  // Link 1
  dla_reset_sync u_link_reset_sync1 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_reset_n[1])
  );

  dla_reset_sync u_line_reset_sync1 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (line_reset_n[1])
  );

  dla_link u_link1 (
    .rx_full_clk        (rx_full_clk_1),
    .rx_half_clk        (rx_half_clk_1),
    .lane_data          (phy_data_1),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .ctl_sync           (link_sync[1]),
    .ctl_rate_half      (ctl_rate_half[1]),
    .ctl_wr_reset       (ctl_wr_reset[1]),
    .ctl_arm            (ctl_arm[1]),
    .ctl_release_en     (ctl_release_en[1]),
    .ctl_release_offset (ctl_release_offset[1]),
    .ctl_frame_k        (ctl_frame_k[1]),
    .ctl_win_lo         (ctl_win_lo[1]),
    .ctl_win_hi         (ctl_win_hi[1]),
    .eb_data            (eb_data[1]),
    .eb_valid           (eb_valid[1]),
    .eb_start           (eb_start[1]),
    .sts_lock           (sts_lock[1]),
    .sts_arrival        (sts_arrival[1]),
    .sts_arrival_valid  (sts_arrival_valid[1]),
    .sts_running        (sts_running[1]),
    .sts_occupancy      (sts_occupancy[1]),
    .sts_flags          (sts_flags[1]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:6]),
    .scan_out           (link_scan_out[1])
  );

  dla_retrain_seq u_retrain_seq1 (
    .clk                (core_clock),
    .rst_n              (link_reset_n[1]),
    .sync_pulse         (link_pulse[1]),
    .latch_pulse        (latch_pulse[1]),
    .cfg_valid          (config_valid),
    .cfg_enable         (config_core.enable & config_core.link_en[1]),
    .cfg_rate_half      (config_core.rate_half),
    .cfg_auto_retrain   (config_core.auto_retrain),
    .cfg_frame_k        (config_core.frame_k),
    .cfg_arrival_bound  (config_core.arrival_bound),
    .cfg_target         (config_core.target),
    .cfg_margin         (config_core.margin),
    .cfg_win_lo         (config_core.win_lo),
    .cfg_win_hi         (config_core.win_hi),
    .cfg_open_syncs     (config_core.open_syncs),
    .retrain_request    (config_core.retrain[1]),
    .sts_lock           (sts_lock[1]),
    .sts_arrival        (sts_arrival[1]),
    .sts_arrival_valid  (sts_arrival_valid[1]),
    .sts_running        (sts_running[1]),
    .sts_flags          (sts_flags[1]),
    .ctl_rate_half      (ctl_rate_half[1]),
    .ctl_wr_reset       (ctl_wr_reset[1]),
    .ctl_arm            (ctl_arm[1]),
    .ctl_release_en     (ctl_release_en[1]),
    .ctl_release_offset (ctl_release_offset[1]),
    .ctl_frame_k        (ctl_frame_k[1]),
    .ctl_win_lo         (ctl_win_lo[1]),
    .ctl_win_hi         (ctl_win_hi[1]),
    .pad_applied        (pad_applied[1]),
    .link_open          (link_open[1]),
    .train_latch        (train_latch[1]),
    .pad                (pad[1]),
    .state              (link_state[1]),
    .lock               (link_lock[1]),
    .flags              (link_flags[1]),
    .arrival            (link_arrival[1])
  );

  dla_delay_line u_delay_line1 (
    .clk         (core_clock),
    .rst_n       (line_reset_n[1]),
    .eb_data     (eb_data[1]),
    .eb_valid    (eb_valid[1]),
    .eb_start    (eb_start[1]),
    .link_open   (link_open[1]),
    .pad         (pad[1]),
    .pad_applied (pad_applied[1]),
    .mesh_data   (mesh_data[1]),
    .mesh_valid  (mesh_valid[1]),
    .mesh_start  (mesh_start[1]),
    .track_start (track_start[1])
  );

  // Link 2
  dla_reset_sync u_link_reset_sync2 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_reset_n[2])
  );

  dla_reset_sync u_line_reset_sync2 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (line_reset_n[2])
  );

  dla_link u_link2 (
    .rx_full_clk        (rx_full_clk_2),
    .rx_half_clk        (rx_half_clk_2),
    .lane_data          (phy_data_2),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .ctl_sync           (link_sync[2]),
    .ctl_rate_half      (ctl_rate_half[2]),
    .ctl_wr_reset       (ctl_wr_reset[2]),
    .ctl_arm            (ctl_arm[2]),
    .ctl_release_en     (ctl_release_en[2]),
    .ctl_release_offset (ctl_release_offset[2]),
    .ctl_frame_k        (ctl_frame_k[2]),
    .ctl_win_lo         (ctl_win_lo[2]),
    .ctl_win_hi         (ctl_win_hi[2]),
    .eb_data            (eb_data[2]),
    .eb_valid           (eb_valid[2]),
    .eb_start           (eb_start[2]),
    .sts_lock           (sts_lock[2]),
    .sts_arrival        (sts_arrival[2]),
    .sts_arrival_valid  (sts_arrival_valid[2]),
    .sts_running        (sts_running[2]),
    .sts_occupancy      (sts_occupancy[2]),
    .sts_flags          (sts_flags[2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[17:12]),
    .scan_out           (link_scan_out[2])
  );

  dla_retrain_seq u_retrain_seq2 (
    .clk                (core_clock),
    .rst_n              (link_reset_n[2]),
    .sync_pulse         (link_pulse[2]),
    .latch_pulse        (latch_pulse[2]),
    .cfg_valid          (config_valid),
    .cfg_enable         (config_core.enable & config_core.link_en[2]),
    .cfg_rate_half      (config_core.rate_half),
    .cfg_auto_retrain   (config_core.auto_retrain),
    .cfg_frame_k        (config_core.frame_k),
    .cfg_arrival_bound  (config_core.arrival_bound),
    .cfg_target         (config_core.target),
    .cfg_margin         (config_core.margin),
    .cfg_win_lo         (config_core.win_lo),
    .cfg_win_hi         (config_core.win_hi),
    .cfg_open_syncs     (config_core.open_syncs),
    .retrain_request    (config_core.retrain[2]),
    .sts_lock           (sts_lock[2]),
    .sts_arrival        (sts_arrival[2]),
    .sts_arrival_valid  (sts_arrival_valid[2]),
    .sts_running        (sts_running[2]),
    .sts_flags          (sts_flags[2]),
    .ctl_rate_half      (ctl_rate_half[2]),
    .ctl_wr_reset       (ctl_wr_reset[2]),
    .ctl_arm            (ctl_arm[2]),
    .ctl_release_en     (ctl_release_en[2]),
    .ctl_release_offset (ctl_release_offset[2]),
    .ctl_frame_k        (ctl_frame_k[2]),
    .ctl_win_lo         (ctl_win_lo[2]),
    .ctl_win_hi         (ctl_win_hi[2]),
    .pad_applied        (pad_applied[2]),
    .link_open          (link_open[2]),
    .train_latch        (train_latch[2]),
    .pad                (pad[2]),
    .state              (link_state[2]),
    .lock               (link_lock[2]),
    .flags              (link_flags[2]),
    .arrival            (link_arrival[2])
  );

  dla_delay_line u_delay_line2 (
    .clk         (core_clock),
    .rst_n       (line_reset_n[2]),
    .eb_data     (eb_data[2]),
    .eb_valid    (eb_valid[2]),
    .eb_start    (eb_start[2]),
    .link_open   (link_open[2]),
    .pad         (pad[2]),
    .pad_applied (pad_applied[2]),
    .mesh_data   (mesh_data[2]),
    .mesh_valid  (mesh_valid[2]),
    .mesh_start  (mesh_start[2]),
    .track_start (track_start[2])
  );

  // Link 3
  dla_reset_sync u_link_reset_sync3 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (link_reset_n[3])
  );

  dla_reset_sync u_line_reset_sync3 (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (line_reset_n[3])
  );

  dla_link u_link3 (
    .rx_full_clk        (rx_full_clk_3),
    .rx_half_clk        (rx_half_clk_3),
    .lane_data          (phy_data_3),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n),
    .ctl_sync           (link_sync[3]),
    .ctl_rate_half      (ctl_rate_half[3]),
    .ctl_wr_reset       (ctl_wr_reset[3]),
    .ctl_arm            (ctl_arm[3]),
    .ctl_release_en     (ctl_release_en[3]),
    .ctl_release_offset (ctl_release_offset[3]),
    .ctl_frame_k        (ctl_frame_k[3]),
    .ctl_win_lo         (ctl_win_lo[3]),
    .ctl_win_hi         (ctl_win_hi[3]),
    .eb_data            (eb_data[3]),
    .eb_valid           (eb_valid[3]),
    .eb_start           (eb_start[3]),
    .sts_lock           (sts_lock[3]),
    .sts_arrival        (sts_arrival[3]),
    .sts_arrival_valid  (sts_arrival_valid[3]),
    .sts_running        (sts_running[3]),
    .sts_occupancy      (sts_occupancy[3]),
    .sts_flags          (sts_flags[3]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:18]),
    .scan_out           (link_scan_out[3])
  );

  dla_retrain_seq u_retrain_seq3 (
    .clk                (core_clock),
    .rst_n              (link_reset_n[3]),
    .sync_pulse         (link_pulse[3]),
    .latch_pulse        (latch_pulse[3]),
    .cfg_valid          (config_valid),
    .cfg_enable         (config_core.enable & config_core.link_en[3]),
    .cfg_rate_half      (config_core.rate_half),
    .cfg_auto_retrain   (config_core.auto_retrain),
    .cfg_frame_k        (config_core.frame_k),
    .cfg_arrival_bound  (config_core.arrival_bound),
    .cfg_target         (config_core.target),
    .cfg_margin         (config_core.margin),
    .cfg_win_lo         (config_core.win_lo),
    .cfg_win_hi         (config_core.win_hi),
    .cfg_open_syncs     (config_core.open_syncs),
    .retrain_request    (config_core.retrain[3]),
    .sts_lock           (sts_lock[3]),
    .sts_arrival        (sts_arrival[3]),
    .sts_arrival_valid  (sts_arrival_valid[3]),
    .sts_running        (sts_running[3]),
    .sts_flags          (sts_flags[3]),
    .ctl_rate_half      (ctl_rate_half[3]),
    .ctl_wr_reset       (ctl_wr_reset[3]),
    .ctl_arm            (ctl_arm[3]),
    .ctl_release_en     (ctl_release_en[3]),
    .ctl_release_offset (ctl_release_offset[3]),
    .ctl_frame_k        (ctl_frame_k[3]),
    .ctl_win_lo         (ctl_win_lo[3]),
    .ctl_win_hi         (ctl_win_hi[3]),
    .pad_applied        (pad_applied[3]),
    .link_open          (link_open[3]),
    .train_latch        (train_latch[3]),
    .pad                (pad[3]),
    .state              (link_state[3]),
    .lock               (link_lock[3]),
    .flags              (link_flags[3]),
    .arrival            (link_arrival[3])
  );

  dla_delay_line u_delay_line3 (
    .clk         (core_clock),
    .rst_n       (line_reset_n[3]),
    .eb_data     (eb_data[3]),
    .eb_valid    (eb_valid[3]),
    .eb_start    (eb_start[3]),
    .link_open   (link_open[3]),
    .pad         (pad[3]),
    .pad_applied (pad_applied[3]),
    .mesh_data   (mesh_data[3]),
    .mesh_valid  (mesh_valid[3]),
    .mesh_start  (mesh_start[3]),
    .track_start (track_start[3])
  );

  // Mesh ports
  assign mesh_data_0 = mesh_data[0];
  assign mesh_data_1 = mesh_data[1];
  assign mesh_data_2 = mesh_data[2];
  assign mesh_data_3 = mesh_data[3];
  assign mesh_valid_0 = mesh_valid[0];
  assign mesh_valid_1 = mesh_valid[1];
  assign mesh_valid_2 = mesh_valid[2];
  assign mesh_valid_3 = mesh_valid[3];
  assign mesh_start_0 = mesh_start[0];
  assign mesh_start_1 = mesh_start[1];
  assign mesh_start_2 = mesh_start[2];
  assign mesh_start_3 = mesh_start[3];

  // Track arrival and occupancy at every sync
  dla_skew_tracker u_skew_tracker (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .link_rst_n     (link_reset_n),
    .sync_pulse     (sync_pulse),
    .link_pulse     (track_pulse),
    .period         (sync_period),
    .period_load    (train_latch),
    .release_offset (ctl_release_offset),
    .mesh_start     (track_start),
    .link_open      (link_open),
    .occupancy      (sts_occupancy),
    .occupancy_seen (occupancy_seen),
    .mesh_arrival   (mesh_arrival),
    .spread         (spread)
  );

  // Gather the link status for the registers
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_status[link].mesh_arrival = mesh_arrival[link];
      link_status[link].occupancy = occupancy_seen[link];
      link_status[link].pad = pad[link];
      link_status[link].release_offset = ctl_release_offset[link];
      link_status[link].arrival = link_arrival[link];
      link_status[link].flags = link_flags[link];
      link_status[link].open = link_open[link];
      link_status[link].lock = link_lock[link];
      link_status[link].state = link_state[link];
    end
  end

  // Core end of the register crossings
  dla_regs_core u_regs_core (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .config_req       (config_req),
    .config_hold      (config_hold),
    .config_ack       (config_ack),
    .config_need      (config_need),
    .config_core      (config_core),
    .config_valid     (config_valid),
    .status_ack       (status_ack),
    .status_req       (status_req),
    .status_hold      (status_hold),
    .link_status      (link_status),
    .spread           (spread),
    .sync_count       (sync_count),
    .off_period       (off_period),
    .off_period_event (off_period_event)
  );

  // AHB slave and registers
  dla_ahb_slave u_ahb_slave (
    .clk           (ahb_clock),
    .hresetn       (hresetn),
    .rst_n         (ahb_reset_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .check_addr    (check_addr),
    .check_write   (check_write),
    .check_error   (check_error),
    .reg_write_en  (reg_write_en),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_read_addr (reg_read_addr),
    .reg_rdata     (reg_rdata)
  );

  dla_regs u_regs (
    .clk         (ahb_clock),
    .rst_n       (ahb_reset_n),
    .core_rst_n  (core_reset_ahb_n),
    .check_addr  (check_addr),
    .check_write (check_write),
    .check_error (check_error),
    .write_en    (reg_write_en),
    .addr        (reg_addr),
    .wdata       (reg_wdata),
    .read_addr   (reg_read_addr),
    .rdata       (reg_rdata),
    .config_req  (config_req),
    .config_hold (config_hold),
    .config_ack  (config_ack),
    .config_need (config_need),
    .status_req  (status_req),
    .status_hold (status_hold),
    .status_ack  (status_ack),
    .irq         (irq)
  );

  // Pass the partition chains through. The top's own chains 24 to 29 are
  // stitched in layout and read 0 here.
  assign scan_out = {6'b000000, link_scan_out[3], link_scan_out[2], link_scan_out[1], link_scan_out[0]};

endmodule
