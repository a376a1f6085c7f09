// Core end of the register crossings

module dla_regs_core
  import dla_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   config_req,
  input  dla_config_t            config_hold,
  output logic                   config_ack,
  output logic                   config_need,
  output dla_config_t            config_core,
  output logic                   config_valid,
  input  logic                   status_ack,
  output logic                   status_req,
  output dla_status_t            status_hold,
  input  dla_link_status_t [3:0] link_status,
  input  logic [8:0]             spread,
  input  logic [15:0]            sync_count,
  input  logic                   off_period,
  input  logic                   off_period_event
);

  logic             config_req_sync;
  logic             config_ack_q;
  logic             config_capture;
  dla_config_t      config_q;
  logic             config_valid_q;
  logic             config_need_q;
  logic             status_ack_sync;
  logic             status_start;
  logic [4:0]       status_load_q;
  logic             status_loaded_q;
  logic             status_req_q;
  dla_status_t      status_hold_q;
  dla_status_t      snapshot;
  logic [3:0]       flags_set;
  logic [3:0]       flags_set_q;
  logic [3:0]       open_q;
  logic [3:0]       link_err_new;
  logic [3:0]       link_up_new;
  logic [3:0]       link_err_event_q;
  logic [3:0]       link_up_event_q;
  logic             sync_err_event_q;

  // Receive the configuration bundle
  dla_sync_bit u_config_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_sync)
  );

  assign config_capture = config_req_sync & !config_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack_q <= 1'b0;
    end else begin
      config_ack_q <= config_req_sync;
    end
  end

  // Keep the retrain bits for one cycle only, as requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_q <= '0;
      config_valid_q <= 1'b0;
    end else if (config_capture) begin
      config_q <= config_hold;
      config_valid_q <= 1'b1;
    end else begin
      config_q.retrain <= '0;
    end
  end

  // Ask for the bundle again after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_need_q <= 1'b1;
    end else if (config_capture) begin
      config_need_q <= 1'b0;
    end
  end

  assign config_ack = config_ack_q;
  assign config_need = config_need_q;
  assign config_core = config_q;
  assign config_valid = config_valid_q;

  // Detect interrupt causes as they rise
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      flags_set[link] = |link_status[link].flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_set_q <= '0;
      open_q <= '0;
    end else begin
      flags_set_q <= flags_set;
      for (int link = 0; link < 4; link++) begin
        open_q[link] <= link_status[link].open;
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_err_new[link] = flags_set[link] & !flags_set_q[link];
      link_up_new[link] = link_status[link].open & !open_q[link];
    end
  end

  // Keep each cause until a snapshot carries it, so every one is sent once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_err_event_q <= '0;
      link_up_event_q <= '0;
      sync_err_event_q <= 1'b0;
    end else if (status_load_q[4]) begin
      link_err_event_q <= link_err_new;
      link_up_event_q <= link_up_new;
      sync_err_event_q <= off_period_event;
    end else begin
      link_err_event_q <= link_err_event_q | link_err_new;
      link_up_event_q <= link_up_event_q | link_up_new;
      sync_err_event_q <= sync_err_event_q | off_period_event;
    end
  end

  // Assemble the snapshot
  always_comb begin
    snapshot.link = link_status;
    snapshot.spread = spread;
    snapshot.off_period = off_period;
    snapshot.sync_count = sync_count;
    snapshot.sync_err_event = sync_err_event_q;
    snapshot.link_up_event = link_up_event_q;
    snapshot.link_err_event = link_err_event_q;
    snapshot.config_valid = config_valid_q;
  end

  // Send snapshots back to back. The holding register has no reset and
  // loads only while request and acknowledge are both low. The load is
  // decided a cycle ahead and registered once for each link's part and
  // once for the rest, so the wide load runs from flops near its bits.
  dla_sync_bit u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_start = !status_req_q & !(|status_load_q) & !status_loaded_q & !status_ack_sync;

  for (genvar link = 0; link < 4; link++) begin : gen_link_hold
    always_ff @(posedge clk) begin
      if (status_load_q[link]) begin
        status_hold_q.link[link] <= snapshot.link[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_load_q[4]) begin
      status_hold_q.spread <= snapshot.spread;
      status_hold_q.off_period <= snapshot.off_period;
      status_hold_q.sync_count <= snapshot.sync_count;
      status_hold_q.sync_err_event <= snapshot.sync_err_event;
      status_hold_q.link_up_event <= snapshot.link_up_event;
      status_hold_q.link_err_event <= snapshot.link_err_event;
      status_hold_q.config_valid <= snapshot.config_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_load_q <= '0;
      status_loaded_q <= 1'b0;
      status_req_q <= 1'b0;
    end else begin
      status_load_q <= {5{status_start}};
      status_loaded_q <= status_load_q[4];
      if (status_loaded_q) begin
        status_req_q <= 1'b1;
      end else if (status_ack_sync) begin
        status_req_q <= 1'b0;
      end
    end
  end

  assign status_req = status_req_q;
  assign status_hold = status_hold_q;

endmodule
