// AHB-Lite slave

module dla_ahb_slave (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [11:2] check_addr,
  output logic        check_write,
  input  logic        check_error,
  output logic        reg_write_en,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [11:2] reg_read_addr,
  input  logic [31:0] reg_rdata
);

  logic        data_valid_q;
  logic [11:0] data_addr_q;
  logic        data_write_q;
  logic [2:0]  data_size_q;
  logic        data_valid_next;
  logic [11:0] data_addr_next;
  logic        data_write_next;
  logic [2:0]  data_size_next;
  logic        boot_q;
  logic        boot_next;
  logic        ready_q;
  logic        ready_next;
  logic        ready_d_n;
  logic        hresp_q;
  logic        hresp_next;
  logic        read_next;
  logic [31:0] hrdata_q;
  logic        error_first;
  logic        live_accept;
  logic        live_error;
  logic        held_error;
  logic        size_error_live;
  logic        size_error_held;
  logic        format_error_next;
  logic        respond_ok;

  // Hold the address phase of the transfer in its data phase. These flops
  // have no reset, so a transfer presented in the first cycle after hresetn
  // is kept while the synchronized reset still holds the rest.
  assign data_valid_next = hready ? (hsel & htrans[1]) : data_valid_q;
  assign data_addr_next = hready ? haddr : data_addr_q;
  assign data_write_next = hready ? hwrite : data_write_q;
  assign data_size_next = hready ? hsize : data_size_q;

  always_ff @(posedge clk) begin
    data_valid_q <= data_valid_next;
    data_addr_q <= data_addr_next;
    data_write_q <= data_write_next;
    data_size_q <= data_size_next;
  end

  // Check the live transfer, or the held one on the first edge out of reset
  assign check_addr = boot_q ? data_addr_q[11:2] : haddr[11:2];
  assign check_write = boot_q ? data_write_q : hwrite;
  assign live_accept = hsel & hready & htrans[1];
  assign size_error_live = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign size_error_held = (data_size_q != 3'b010) | (data_addr_q[1:0] != 2'b00);
  assign live_error = size_error_live | check_error;
  assign held_error = data_valid_q & (size_error_held | check_error);
  assign error_first = hresp_q & !ready_q;

  always_comb begin
    if (!rst_n) begin
      boot_next = 1'b1;
      hresp_next = 1'b0;
    end else if (error_first) begin
      boot_next = boot_q;
      hresp_next = 1'b1;
    end else if (boot_q) begin
      boot_next = 1'b0;
      hresp_next = held_error;
    end else begin
      boot_next = 1'b0;
      hresp_next = live_accept & live_error;
    end
  end

  always_ff @(posedge clk) begin
    boot_q <= boot_next;
    hresp_q <= hresp_next;
  end

  always_comb begin
    if (error_first) begin
      ready_next = 1'b1;
    end else if (boot_q) begin
      ready_next = !held_error;
    end else begin
      ready_next = !(live_accept & live_error);
    end
  end

  // Preset high through RESETN while hresetn is low (non-scan cell, QN holds the complement of D)
  assign ready_d_n = !(rst_n & ready_next);

  DFFASRHQNx1_ASAP7_75t_R u_ready (
    .CLK    (clk),
    .D      (ready_d_n),
    .RESETN (hresetn),
    .SETN   (1'b1),
    .QN     (ready_q)
  );

  assign hreadyout = ready_q;
  assign hresp = hresp_q;

  // Complete an OKAY data phase
  assign respond_ok = ready_q & !hresp_q & !boot_q & data_valid_q;
  assign reg_write_en = respond_ok & data_write_q;
  assign reg_addr = data_addr_q[11:2];
  assign reg_wdata = hwdata;

  // Register the read data at the edge that starts an OKAY read data phase
  // ready_q is left out: it is low only with hresp_q or boot_q high. The
  // map check is left out too, because it is slow: an unmapped address
  // reads 0, and the core registers read 0 until the core domain is ready,
  // so every ERROR response still carries 0.
  assign format_error_next = error_first | (boot_q ? (data_valid_q & size_error_held) : (live_accept & size_error_live));
  assign read_next = !format_error_next & !boot_next & data_valid_next & !data_write_next;

  // Read at the held address only for a transfer held through the reset.
  // Every other read is in its address phase now, because hready is low in
  // a data phase of this slave only while it answers ERROR or is held.
  // This keeps hready out of the address decode.
  assign reg_read_addr = (boot_q & data_valid_q) ? data_addr_q[11:2] : haddr[11:2];

  always_ff @(posedge clk) begin
    hrdata_q <= read_next ? reg_rdata : 32'd0;
  end

  assign hrdata = hrdata_q;

endmodule
