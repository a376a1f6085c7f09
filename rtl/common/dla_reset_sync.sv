// Reset synchronizer

module dla_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_reset;
  logic second_reset;

  // Preset the first stage while arst_n is low. The cell stores the
  // complement of D, so D is tied high and QN reads 1 in reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  always_ff @(posedge clk) begin
    second_reset <= first_reset;
  end

  // Hold inactive in scan mode
  assign rst_n = ~second_reset | scan_mode;

endmodule
