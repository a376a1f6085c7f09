// Scan flush harness

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 30;
`else
  localparam int CHAINS = 6;
`endif
  localparam int CYCLES = 1300;
  localparam real PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [30:0] lfsr [CHAINS];

  // Shift mode with every functional clock held low
`ifdef SCAN_TOP
  dla_top dut (
    .core_clk      (1'b0),
    .rx_full_clk_0 (1'b0),
    .rx_full_clk_1 (1'b0),
    .rx_full_clk_2 (1'b0),
    .rx_full_clk_3 (1'b0),
    .rx_half_clk_0 (1'b0),
    .rx_half_clk_1 (1'b0),
    .rx_half_clk_2 (1'b0),
    .rx_half_clk_3 (1'b0),
    .phy_data_0    ('0),
    .phy_data_1    ('0),
    .phy_data_2    ('0),
    .phy_data_3    ('0),
    .sync_in       (1'b0),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         ('0),
    .htrans        ('0),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        ('0),
    .hready        (1'b1),
    .core_rst_n    (1'b1),
    .rx_rst_n      (1'b1),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  dla_link dut (
    .rx_full_clk        (1'b0),
    .rx_half_clk        (1'b0),
    .lane_data          ('0),
    .core_clk           (scan_clk),
    .core_rst_n         (1'b1),
    .rx_rst_n           (1'b1),
    .ctl_sync           (1'b0),
    .ctl_rate_half      (1'b0),
    .ctl_wr_reset       (1'b0),
    .ctl_arm            (1'b0),
    .ctl_release_en     (1'b0),
    .ctl_release_offset ('0),
    .ctl_frame_k        ('0),
    .ctl_win_lo         ('0),
    .ctl_win_hi         ('0),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // Run the shift clock at 100 MHz
  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Seed one pseudo-random sequence per chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0101_0AB5;
    end
  end

  // Drive each cycle's bit 2 ns after its rising edge and sample the
  // outputs 1 ns before the next one, as a tester does
  initial begin
    $display("scan flush: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clk);
      #2.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      driven[cycle] = scan_in;
      #(PERIOD - 3.0);
      seen[cycle] = scan_out;
    end

    // Print every chain's bits for the checker
    for (int chain = 0; chain < CHAINS; chain++) begin
      string in_bits;
      string out_bits;
      in_bits = "";
      out_bits = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        in_bits = {in_bits, $sformatf("%b", driven[cycle][chain])};
        out_bits = {out_bits, $sformatf("%b", seen[cycle][chain])};
      end
      $display("CHAIN %0d IN %s", chain, in_bits);
      $display("CHAIN %0d OUT %s", chain, out_bits);
    end
    $display("scan flush: done");
    $finish;
  end

endmodule
