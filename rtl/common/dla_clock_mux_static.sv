// Static scan clock mux

module dla_clock_mux_static (
  input  logic clk,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1 (clk),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
