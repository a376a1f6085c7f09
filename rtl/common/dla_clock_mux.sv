// Glitch-free rate clock mux

module dla_clock_mux (
  input  logic clk_full,
  input  logic clk_half,
  input  logic clk_scan,
  input  logic sel_half,
  input  logic scan_mode,
  input  logic arst_n,
  output logic clk_out
);

  logic clk_full_n;
  logic clk_half_n;
  logic sel_half_n;
  logic full_want;
  logic half_want;
  logic full_first_n;
  logic half_first_n;
  logic full_on;
  logic half_on;
  logic full_gated;
  logic half_gated;
  logic rate_clk;
  logic scan_mode_n;

  // Invert leg clocks for falling-edge enables
  INVx1_ASAP7_75t_R u_full_clk_inv (
    .A (clk_full),
    .Y (clk_full_n)
  );

  INVx1_ASAP7_75t_R u_half_clk_inv (
    .A (clk_half),
    .Y (clk_half_n)
  );

  // Request a leg only while the other is off
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel_half),
    .Y (sel_half_n)
  );

  NOR2xp33_ASAP7_75t_R u_full_want (
    .A (sel_half),
    .B (half_on),
    .Y (full_want)
  );

  NOR2xp33_ASAP7_75t_R u_half_want (
    .A (sel_half_n),
    .B (full_on),
    .Y (half_want)
  );

  // Synchronize each request on its own clock. The cell stores the
  // complement of D: the first stage holds the request inverted and
  // clears through RESETN (QN high), the second holds it true and
  // clears through SETN (QN low), so both are off while arst_n is low
  // and no inverter sits between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_full_en1 (
    .CLK    (clk_full_n),
    .D      (full_want),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (full_first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_full_en2 (
    .CLK    (clk_full_n),
    .D      (full_first_n),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (full_on)
  );

  DFFASRHQNx1_ASAP7_75t_R u_half_en1 (
    .CLK    (clk_half_n),
    .D      (half_want),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (half_first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_half_en2 (
    .CLK    (clk_half_n),
    .D      (half_first_n),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (half_on)
  );

  // Gate and merge the legs
  AND2x2_ASAP7_75t_R u_full_and (
    .A (clk_full),
    .B (full_on),
    .Y (full_gated)
  );

  AND2x2_ASAP7_75t_R u_half_and (
    .A (clk_half),
    .B (half_on),
    .Y (half_gated)
  );

  OR2x2_ASAP7_75t_R u_rate_or (
    .A (full_gated),
    .B (half_gated),
    .Y (rate_clk)
  );

  // Select the scan clock
  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1 (rate_clk),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
