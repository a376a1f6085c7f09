// AHB register file

module dla_regs
  import dla_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [11:2] check_addr,
  input  logic        check_write,
  output logic        check_error,
  input  logic        write_en,
  input  logic [11:2] addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:2] read_addr,
  output logic [31:0] rdata,
  output logic        config_req,
  output dla_config_t config_hold,
  input  logic        config_ack,
  input  logic        config_need,
  input  logic        status_req,
  input  dla_status_t status_hold,
  output logic        status_ack,
  output logic        irq
);

  localparam logic [31:0] IdValue = 32'h444C_4131;

  // Word offsets
  localparam logic [9:0] IdIndex = 10'd0;
  localparam logic [9:0] CtrlIndex = 10'd1;
  localparam logic [9:0] FrameIndex = 10'd2;
  localparam logic [9:0] LatencyIndex = 10'd3;
  localparam logic [9:0] WindowIndex = 10'd4;
  localparam logic [9:0] OpenIndex = 10'd5;
  localparam logic [9:0] RetrainIndex = 10'd6;
  localparam logic [9:0] ConfigStatusIndex = 10'd7;
  localparam logic [9:0] IrqStatusIndex = 10'd8;
  localparam logic [9:0] IrqEnableIndex = 10'd9;
  localparam logic [9:0] SyncIndex = 10'd10;
  localparam logic [9:0] SkewIndex = 10'd11;

  logic [9:0]  check_index;
  logic        check_link;
  logic        check_mapped;
  logic        check_core;
  logic        check_retrain;
  logic [9:0]  index;
  logic [9:0]  read_index;
  logic [1:0]  link_select;
  logic        ctrl_enable_q;
  logic [3:0]  ctrl_link_en_q;
  logic        ctrl_rate_half_q;
  logic        ctrl_auto_retrain_q;
  logic [7:0]  frame_k_q;
  logic [7:0]  arrival_bound_q;
  logic [8:0]  target_q;
  logic [3:0]  margin_q;
  logic [4:0]  win_lo_q;
  logic [4:0]  win_hi_q;
  logic [7:0]  open_syncs_q;
  logic        ctrl_enable_next;
  logic [3:0]  ctrl_link_en_next;
  logic        ctrl_rate_half_next;
  logic        ctrl_auto_retrain_next;
  logic [7:0]  frame_k_next;
  logic [7:0]  arrival_bound_next;
  logic [8:0]  target_next;
  logic [3:0]  margin_next;
  logic [4:0]  win_lo_next;
  logic [4:0]  win_hi_next;
  logic [7:0]  open_syncs_next;
  logic [12:0] irq_enable_next;
  logic [3:0]  retrain_q;
  logic [12:0] irq_status_q;
  logic [12:0] irq_status_next;
  logic [12:0] irq_enable_q;
  logic        irq_q;
  logic        config_write;
  logic [3:0]  retrain_write;
  logic        config_ack_sync;
  logic        config_need_sync;
  logic        config_start;
  logic        config_load_q;
  logic        config_req_q;
  logic        config_pending_q;
  logic        config_pending_next;
  logic        config_req_next;
  dla_config_t config_hold_q;
  dla_config_t config_now;
  logic        status_req_sync;
  logic        status_ack_q;
  logic        status_capture;
  logic        status_armed_q;
  logic        core_ready_q;
  dla_link_status_t [3:0] link_q;
  logic [8:0]  spread_q;
  logic        off_period_q;
  logic [15:0] sync_count_q;
  logic [3:0]  link_open_now;
  logic [3:0]  link_open_last;
  logic [3:0]  link_watched;
  logic [12:0] irq_cause;
  logic [12:0] irq_clear;
  logic        pending_next;
  dla_link_status_t link_view;
  logic [31:0] read_value;

  // Check an access against the map and the core domain's state
  assign check_index = check_addr;
  assign check_link = (check_index[9:4] == 6'd1) & (check_index[1:0] != 2'd3);
  assign check_mapped = (check_index <= SkewIndex) | check_link;
  assign check_core = (check_index == SyncIndex) | (check_index == SkewIndex) | check_link;
  assign check_retrain = check_write & (check_index == RetrainIndex);
  assign check_error = !check_mapped | ((check_core | check_retrain) & !core_ready_q);

  // Decode a committed write
  assign index = addr;
  assign config_write = write_en & (index >= CtrlIndex) & (index <= RetrainIndex);
  assign retrain_write = (write_en & (index == RetrainIndex)) ? wdata[3:0] : 4'd0;
  assign irq_clear = (write_en & (index == IrqStatusIndex)) ? wdata[12:0] : 13'd0;

  // Configuration registers
  // The next values also feed the read path, so a read sees a write made
  // in the data phase just before it.
  always_comb begin
    ctrl_enable_next = ctrl_enable_q;
    ctrl_link_en_next = ctrl_link_en_q;
    ctrl_rate_half_next = ctrl_rate_half_q;
    ctrl_auto_retrain_next = ctrl_auto_retrain_q;
    frame_k_next = frame_k_q;
    arrival_bound_next = arrival_bound_q;
    target_next = target_q;
    margin_next = margin_q;
    win_lo_next = win_lo_q;
    win_hi_next = win_hi_q;
    open_syncs_next = open_syncs_q;
    irq_enable_next = irq_enable_q;
    if (write_en) begin
      unique case (index)
        CtrlIndex: begin
          ctrl_enable_next = wdata[0];
          ctrl_link_en_next = wdata[7:4];
          ctrl_rate_half_next = wdata[8];
          ctrl_auto_retrain_next = wdata[9];
        end
        FrameIndex: begin
          frame_k_next = wdata[7:0];
          arrival_bound_next = wdata[15:8];
        end
        LatencyIndex: begin
          target_next = wdata[8:0];
          margin_next = wdata[19:16];
        end
        WindowIndex: begin
          win_lo_next = wdata[4:0];
          win_hi_next = wdata[12:8];
        end
        OpenIndex: begin
          open_syncs_next = wdata[7:0];
        end
        IrqEnableIndex: begin
          irq_enable_next = wdata[12:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable_q <= 1'b0;
      ctrl_link_en_q <= 4'hf;
      ctrl_rate_half_q <= 1'b0;
      ctrl_auto_retrain_q <= 1'b0;
      frame_k_q <= 8'd4;
      arrival_bound_q <= 8'h30;
      target_q <= 9'd100;
      margin_q <= 4'd3;
      win_lo_q <= 5'd1;
      win_hi_q <= 5'd12;
      open_syncs_q <= 8'h18;
      irq_enable_q <= '0;
    end else begin
      ctrl_enable_q <= ctrl_enable_next;
      ctrl_link_en_q <= ctrl_link_en_next;
      ctrl_rate_half_q <= ctrl_rate_half_next;
      ctrl_auto_retrain_q <= ctrl_auto_retrain_next;
      frame_k_q <= frame_k_next;
      arrival_bound_q <= arrival_bound_next;
      target_q <= target_next;
      margin_q <= margin_next;
      win_lo_q <= win_lo_next;
      win_hi_q <= win_hi_next;
      open_syncs_q <= open_syncs_next;
      irq_enable_q <= irq_enable_next;
    end
  end

  // Send the whole set after any configuration write, and whenever the
  // core domain asks for it after its reset. The first request after
  // either reset waits for the acknowledge to be low. No transfer starts
  // while the core domain is in reset, and one in flight when it enters
  // reset is dropped, so the first set that the core domain takes after
  // its reset holds every write accepted before the reset ended.
  dla_sync_bit u_config_ack_sync (
    .clk (clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  dla_sync_bit u_config_need_sync (
    .clk (clk),
    .d   (config_need),
    .q   (config_need_sync)
  );

  assign config_start = core_rst_n & !config_req_q & !config_load_q & !config_ack_sync & (config_pending_q | config_need_sync);

  assign config_pending_next = config_start ? config_write : (config_pending_q | config_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending_q <= 1'b0;
      retrain_q <= '0;
    end else begin
      config_pending_q <= config_pending_next;
      retrain_q <= config_start ? retrain_write : (retrain_q | retrain_write);
    end
  end

  always_comb begin
    config_now.retrain = retrain_q;
    config_now.open_syncs = open_syncs_q;
    config_now.win_hi = win_hi_q;
    config_now.win_lo = win_lo_q;
    config_now.margin = margin_q;
    config_now.target = target_q;
    config_now.arrival_bound = arrival_bound_q;
    config_now.frame_k = frame_k_q;
    config_now.auto_retrain = ctrl_auto_retrain_q;
    config_now.rate_half = ctrl_rate_half_q;
    config_now.link_en = ctrl_link_en_q;
    config_now.enable = ctrl_enable_q;
  end

  // The holding register has no reset, so an hresetn during a transfer
  // leaves the core domain either the old set or the whole new one
  always_ff @(posedge clk) begin
    if (config_start) begin
      config_hold_q <= config_now;
    end
  end

  assign config_req_next = config_load_q | (config_req_q & !config_ack_sync);

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      config_load_q <= 1'b0;
      config_req_q <= 1'b0;
    end else begin
      config_load_q <= config_start;
      config_req_q <= config_req_next;
    end
  end

  assign config_req = config_req_q;
  assign config_hold = config_hold_q;

  // The synchronized acknowledge and request are taken as they stand
  // before the edge, because they move asynchronously to hclk anyway.
  assign pending_next = config_pending_next | config_need_sync | config_start | config_req_next | config_ack_sync;

  // Take each status snapshot once
  dla_sync_bit u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_capture = status_req_sync & !status_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= '0;
      spread_q <= '0;
      off_period_q <= 1'b0;
      sync_count_q <= '0;
    end else if (status_capture) begin
      link_q <= status_hold.link;
      spread_q <= status_hold.spread;
      off_period_q <= status_hold.off_period;
      sync_count_q <= status_hold.sync_count;
    end
  end

  assign status_ack = status_ack_q;

  // Trust snapshots again only after the request was seen low out of
  // core reset, because a request raised just before the reset can still
  // be in the synchronizer and would carry state from before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_armed_q <= 1'b1;
    end else if (!core_rst_n) begin
      status_armed_q <= 1'b0;
    end else if (!status_req_sync) begin
      status_armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else if (status_capture & status_armed_q) begin
      core_ready_q <= status_hold.config_valid;
    end
  end

  // Compare each link's open bit with the last snapshot's. A drop counts
  // only while software keeps the link enabled: CTRL.EN and the link's
  // CTRL.LINK_EN as they stand in the cycle of the snapshot, so that a
  // commanded stop sets no LINK_DOWN bit.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_open_now[link] = status_hold.link[link].open;
      link_open_last[link] = link_q[link].open;
      link_watched[link] = ctrl_enable_q & ctrl_link_en_q[link];
    end
  end

  // Interrupt status, write 1 to clear. A new cause wins over the clear.
  assign irq_cause = status_capture ? {link_open_last & ~link_open_now & link_watched, status_hold.sync_err_event, status_hold.link_up_event, status_hold.link_err_event} : 13'd0;

  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= irq_status_next;
    end
  end

  // Drive irq from a register, loaded from the next status and enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  // Read multiplexer
  // The slave registers the read data at the edge that starts the data
  // phase, so the read takes the address of that phase and the registers'
  // next values. The core snapshot is taken as held before that edge,
  // since snapshots arrive asynchronously to hclk. Core registers read 0
  // while the core domain is not ready, as the ERROR response requires.
  assign read_index = read_addr;
  assign link_select = read_index[3:2];
  assign link_view = link_q[link_select];

  always_comb begin
    read_value = 32'd0;
    if (read_index[9:4] == 6'd1) begin
      if (core_ready_q) begin
        unique case (read_index[1:0])
          2'd0: read_value = {16'd0, link_view.flags, 2'd0, link_view.open, link_view.lock, link_view.state};
          2'd1: read_value = {9'd0, link_view.pad, link_view.release_offset, link_view.arrival};
          2'd2: read_value = {7'd0, link_view.mesh_arrival, 11'd0, link_view.occupancy};
          default: read_value = 32'd0;
        endcase
      end
    end else begin
      unique case (read_index)
        IdIndex: read_value = IdValue;
        CtrlIndex: read_value = {22'd0, ctrl_auto_retrain_next, ctrl_rate_half_next, ctrl_link_en_next, 3'd0, ctrl_enable_next};
        FrameIndex: read_value = {16'd0, arrival_bound_next, frame_k_next};
        LatencyIndex: read_value = {12'd0, margin_next, 7'd0, target_next};
        WindowIndex: read_value = {19'd0, win_hi_next, 3'd0, win_lo_next};
        OpenIndex: read_value = {24'd0, open_syncs_next};
        ConfigStatusIndex: read_value = {30'd0, core_ready_q, pending_next};
        IrqStatusIndex: read_value = {19'd0, irq_status_next};
        IrqEnableIndex: read_value = {19'd0, irq_enable_next};
        SyncIndex: read_value = core_ready_q ? {15'd0, off_period_q, sync_count_q} : 32'd0;
        SkewIndex: read_value = core_ready_q ? {23'd0, spread_q} : 32'd0;
        default: read_value = 32'd0;
      endcase
    end
  end

  assign rdata = read_value;

endmodule
