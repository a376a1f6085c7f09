// Register-file macro model

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];

  // Time and address of the last access on each port, updated at once so
  // that the other port's process sees them on the same edge
  /* verilator lint_off BLKSEQ */
  realtime write_time;
  realtime read_time;
  reg [6:0] write_addr_seen;
  reg [6:0] read_addr_seen;

  // A read and a write of one address on one edge leave the read data
  // unknown, so a delay line that collides delivers wrong words. An error
  // here would also fire on the random state before reset acts.

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_addr_seen = waddr_in;
      if (read_time == write_time && read_addr_seen == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end
    end
  end

  // Read into the output register
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_time = $realtime;
      read_addr_seen = raddr_in;
      if (read_time == write_time && write_addr_seen == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end
    end
  end

  /* verilator lint_on BLKSEQ */

endmodule
