// Delay-line SRAM wrapper

module dla_sram_128x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // Write whole words on both ports of one clock
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
