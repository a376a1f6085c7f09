// Control outputs after reset, in four states

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_HCLK_CYCLES = 16;
  localparam int RUN_CORE_CYCLES = 600;
  localparam int SYNC_PERIOD = 68;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] rx_full_clk = '0;
  logic [3:0] rx_half_clk = '0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic sync_in = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic checking = 1'b0;

  wire [127:0] mesh_data [4];
  wire [3:0] mesh_valid;
  wire [3:0] mesh_start;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [29:0] scan_out;

  dla_top dut (
    .core_clk      (core_clk),
    .rx_full_clk_0 (rx_full_clk[0]),
    .rx_full_clk_1 (rx_full_clk[1]),
    .rx_full_clk_2 (rx_full_clk[2]),
    .rx_full_clk_3 (rx_full_clk[3]),
    .rx_half_clk_0 (rx_half_clk[0]),
    .rx_half_clk_1 (rx_half_clk[1]),
    .rx_half_clk_2 (rx_half_clk[2]),
    .rx_half_clk_3 (rx_half_clk[3]),
    .phy_data_0    ('0),
    .phy_data_1    ('0),
    .phy_data_2    ('0),
    .phy_data_3    ('0),
    .mesh_data_0   (mesh_data[0]),
    .mesh_data_1   (mesh_data[1]),
    .mesh_data_2   (mesh_data[2]),
    .mesh_data_3   (mesh_data[3]),
    .mesh_valid_0  (mesh_valid[0]),
    .mesh_valid_1  (mesh_valid[1]),
    .mesh_valid_2  (mesh_valid[2]),
    .mesh_valid_3  (mesh_valid[3]),
    .mesh_start_0  (mesh_start[0]),
    .mesh_start_1  (mesh_start[1]),
    .mesh_start_2  (mesh_start[2]),
    .mesh_start_3  (mesh_start[3]),
    .sync_in       (sync_in),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'b010),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Run every clock from time zero
  always #0.4705 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;
  always #0.5 rx_full_clk = ~rx_full_clk;
  always #1.0 rx_half_clk = ~rx_half_clk;

  // Count unknown samples of each control output
  // The top's outputs are sampled on their own clock, the partitions'
  // elastic-buffer outputs on core_clk.
  string names [$];
  int unknown [string];
  int samples [string];
  time first_unknown [string];

  function automatic void sample(string name, logic value);
    if (!samples.exists(name)) begin
      names.push_back(name);
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $time;
      end
      unknown[name]++;
    end
  endfunction

  always @(posedge hclk) begin
    if (checking) begin
      sample("hreadyout", hreadyout);
      sample("hresp", hresp);
      sample("irq", irq);
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      for (int link = 0; link < 4; link++) begin
        sample($sformatf("mesh_valid_%0d", link), mesh_valid[link]);
        sample($sformatf("mesh_start_%0d", link), mesh_start[link]);
      end
      sample("u_link0 eb_valid", dut.u_link0.eb_valid);
      sample("u_link0 eb_start", dut.u_link0.eb_start);
      sample("u_link1 eb_valid", dut.u_link1.eb_valid);
      sample("u_link1 eb_start", dut.u_link1.eb_start);
      sample("u_link2 eb_valid", dut.u_link2.eb_valid);
      sample("u_link2 eb_start", dut.u_link2.eb_start);
      sample("u_link3 eb_valid", dut.u_link3.eb_valid);
      sample("u_link3 eb_start", dut.u_link3.eb_start);
    end
  end

  // Send one sync every SYNC_PERIOD core cycles after reset
  initial begin
    wait (core_rst_n);
    forever begin
      repeat (SYNC_PERIOD - 1) @(posedge core_clk);
      #0.1 sync_in = 1'b1;
      @(posedge core_clk);
      #0.1 sync_in = 1'b0;
    end
  end

  // One AHB transfer, address phase then data phase
  logic [31:0] read_data;
  logic read_error;

  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    read_data = hrdata;
    read_error = hresp;
  endtask

  logic [31:0] identity;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("reset x check: every reset low from time zero for %0d hclk cycles", RESET_HCLK_CYCLES);

    // Hold every reset, and start checking once it has acted
    repeat (RESET_HCLK_CYCLES - 4) @(posedge hclk);
    checking = 1'b1;
    repeat (4) @(posedge hclk);
    #0.2;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("reset x check: resets released at %0t", $time);

    // Access the registers at once, then run
    transfer(1'b0, 12'h000, '0);
    identity = read_data;
    transfer(1'b1, 12'h024, 32'h0000_01FF);
    transfer(1'b0, 12'h01C, '0);
    transfer(1'b0, 12'hFFC, '0);
    transfer(1'b1, 12'h004, 32'h0000_00F1);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    // Report each output
    begin
      int failed;
      failed = 0;
      foreach (names[index]) begin
        string name;
        name = names[index];
        if (unknown[name] == 0) begin
          $display("PASS reset x %s: known in all %0d samples", name, samples[name]);
        end else begin
          failed++;
          $display("FAIL reset x %s: unknown in %0d of %0d samples, first at %0t",
                   name, unknown[name], samples[name], first_unknown[name]);
        end
      end
      if (identity === 32'h444C_4131) begin
        $display("PASS reset x ID register: read %h in the first transfer after reset", identity);
      end else begin
        failed++;
        $display("FAIL reset x ID register: read %h in the first transfer after reset, not 444c4131", identity);
      end
      if (names.size() == 0) begin
        failed++;
        $display("FAIL reset x: no samples taken");
      end
      if (failed == 0) begin
        $display("reset x check: PASS, %0d outputs", names.size());
      end else begin
        $display("reset x check: FAIL, %0d of %0d outputs unknown after reset", failed, names.size());
        $error("control outputs unknown after reset");
      end
    end
    $finish;
  end

endmodule
