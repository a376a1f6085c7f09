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
  output logic        reg_read_en,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        data_valid_q;
  logic [11:0] data_addr_q;
  logic        data_write_q;
  logic [2:0]  data_size_q;
  logic        boot_q;
  logic        ready_q;
  logic        ready_next;
  logic        ready_d_n;
  logic        hresp_q;
  logic        error_first;
  logic        live_accept;
  logic        live_error;
  logic        held_error;
  logic        respond_ok;

  // Hold the address phase of the transfer in its data phase. These flops
  // have no reset, so a transfer presented in the first cycle after hresetn
  // is kept while the synchronized reset still holds the rest.
  always_ff @(posedge clk) begin
    if (hready) begin
      data_valid_q <= hsel & htrans[1];
      data_addr_q <= haddr;
      data_write_q <= hwrite;
      data_size_q <= hsize;
    end
  end

  // Check the live transfer, or the held one on the first edge out of reset
  assign check_addr = boot_q ? data_addr_q[11:2] : haddr[11:2];
  assign check_write = boot_q ? data_write_q : hwrite;
  assign live_accept = hsel & hready & htrans[1];
  assign live_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | check_error;
  assign held_error = data_valid_q & ((data_size_q != 3'b010) | (data_addr_q[1:0] != 2'b00) | check_error);
  assign error_first = hresp_q & !ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boot_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (error_first) begin
      hresp_q <= 1'b1;
    end else if (boot_q) begin
      boot_q <= 1'b0;
      hresp_q <= held_error;
    end else begin
      hresp_q <= live_accept & live_error;
    end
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
  assign reg_read_en = respond_ok & !data_write_q;
  assign reg_addr = data_addr_q[11:2];
  assign reg_wdata = hwdata;
  assign hrdata = reg_rdata;

endmodule
