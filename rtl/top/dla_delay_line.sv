// Link delay line

module dla_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] eb_data,
  input  logic         eb_valid,
  input  logic         eb_start,
  input  logic         link_open,
  input  logic [6:0]   pad,
  output logic         pad_applied,
  output logic [127:0] mesh_data,
  output logic         mesh_valid,
  output logic         mesh_start,
  output logic         track_start
);

  logic         open_request_q;
  logic [6:0]   pad_request_q;
  logic         gate_open_q;
  logic         gate_pass;
  logic [127:0] in_data_q;
  logic         in_valid_q;
  logic         in_start_q;
  logic [6:0]   write_ptr_q;
  logic [6:0]   read_ptr_next;
  logic [6:0]   read_ptr_q;
  logic [7:0]   tag_row_q;
  logic [15:0]  tag_column_q;
  logic         read_enable_q;
  logic         sram_read_q;
  logic [7:0]   quiet_q;
  logic         drained;
  logic [6:0]   pad_q;
  logic [6:0]   pad_less_one_q;
  logic         pad_zero_q;
  logic         pad_applied_q;
  logic [127:0] bypass_data_q;
  logic         bypass_valid_q;
  logic         bypass_start_q;
  logic [1:0]   tag_memory [128];
  logic [1:0]   tag_read_next;
  logic [1:0]   tag_read_q;
  logic [127:0] sram_read_data;
  logic [127:0] read_data_q;
  logic         read_valid_q;
  logic         read_start_q;
  logic [127:0] mesh_data_q;
  logic         mesh_valid_q;
  logic         mesh_start_q;
  logic         track_start_q;

  // Retime the sequencer's controls into the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_request_q <= 1'b0;
      pad_request_q <= '0;
    end else begin
      open_request_q <= link_open;
      pad_request_q <= pad;
    end
  end

  // Open the gate at the first start word after the link opens, so the
  // tail of the frame before the open sync never goes out valid
  assign gate_pass = open_request_q & (gate_open_q | (eb_valid & eb_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open_q <= 1'b0;
    end else if (!open_request_q) begin
      gate_open_q <= 1'b0;
    end else if (eb_valid & eb_start) begin
      gate_open_q <= 1'b1;
    end
  end

  // Input register, edge 2
  always_ff @(posedge clk) begin
    in_data_q <= eb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_start_q <= 1'b0;
    end else begin
      in_valid_q <= eb_valid & gate_pass;
      in_start_q <= eb_valid & eb_start & gate_pass;
    end
  end

  // Write pointer, one entry per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 7'd1;
    end
  end

  // Count writes since the last valid word
  assign drained = quiet_q[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (in_valid_q) begin
      quiet_q <= '0;
    end else if (!drained) begin
      quiet_q <= quiet_q + 8'd1;
    end
  end

  // Take a new pad only while no valid word is stored. A pad change moves
  // the read window onto older entries, which must not be delivered twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_q <= '0;
      pad_less_one_q <= 7'h7f;
      pad_zero_q <= 1'b1;
    end else if (drained) begin
      pad_q <= pad_request_q;
      pad_less_one_q <= pad_request_q - 7'd1;
      pad_zero_q <= (pad_request_q == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_applied_q <= 1'b0;
    end else begin
      pad_applied_q <= (pad_q == pad_request_q);
    end
  end

  assign pad_applied = pad_applied_q;

  // Read pointer, pad entries behind the write. The enable is registered
  // with the pointer, so a pad change never reads the address being written.
  // The tag array's row and column selects are decoded from the same value
  // a cycle ahead, which keeps its 128-entry read off the pointer's fanout.
  assign read_ptr_next = write_ptr_q - pad_less_one_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      tag_row_q <= 8'd1;
      tag_column_q <= 16'd1;
      read_enable_q <= 1'b0;
    end else begin
      read_ptr_q <= read_ptr_next;
      tag_row_q <= 8'd1 << read_ptr_next[6:4];
      tag_column_q <= 16'd1 << read_ptr_next[3:0];
      read_enable_q <= !pad_zero_q;
    end
  end

  // SRAM pair, edge 3 write and edge 3 + pad read
  dla_sram_128x64 u_sram_low (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr (write_ptr_q),
    .write_data (in_data_q[63:0]),
    .read_en    (read_enable_q),
    .read_addr  (read_ptr_q),
    .read_data  (sram_read_data[63:0])
  );

  dla_sram_128x64 u_sram_high (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr (write_ptr_q),
    .write_data (in_data_q[127:64]),
    .read_en    (read_enable_q),
    .read_addr  (read_ptr_q),
    .read_data  (sram_read_data[127:64])
  );

  // Tag array with the SRAM's addressing
  always_ff @(posedge clk) begin
    tag_memory[write_ptr_q] <= {in_start_q, in_valid_q};
  end

  always_comb begin
    tag_read_next = '0;
    for (int entry = 0; entry < 128; entry++) begin
      tag_read_next = tag_read_next | (tag_memory[entry] & {2{tag_row_q[entry / 16] & tag_column_q[entry % 16]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable_q) begin
      tag_read_q <= tag_read_next;
    end
  end

  // Bypass register for pad 0, edge 3
  always_ff @(posedge clk) begin
    bypass_data_q <= in_data_q;
    bypass_valid_q <= in_valid_q;
    bypass_start_q <= in_start_q;
  end

  // Select the SRAM only after an enabled read, so that a pad change never
  // passes on the read registers' contents from before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read_q <= 1'b0;
    end else begin
      sram_read_q <= read_enable_q;
    end
  end

  // Read-data register, edge 4 + pad
  always_ff @(posedge clk) begin
    if (!sram_read_q) begin
      read_data_q <= bypass_data_q;
      read_valid_q <= bypass_valid_q;
      read_start_q <= bypass_start_q;
    end else begin
      read_data_q <= sram_read_data;
      read_valid_q <= tag_read_q[0];
      read_start_q <= tag_read_q[1];
    end
  end

  // Mesh output register, edge 5 + pad, zero when not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_data_q <= '0;
      mesh_valid_q <= 1'b0;
      mesh_start_q <= 1'b0;
    end else begin
      mesh_data_q <= read_valid_q ? read_data_q : '0;
      mesh_valid_q <= read_valid_q;
      mesh_start_q <= read_valid_q & read_start_q;
    end
  end

  assign mesh_data = mesh_data_q;
  assign mesh_valid = mesh_valid_q;
  assign mesh_start = mesh_start_q;

  // Copy the start tag for the skew tracker
  // The mesh registers drive only their pins. The copy is loaded on the
  // same edge, so the tracker sees the start word in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_start_q <= 1'b0;
    end else begin
      track_start_q <= read_valid_q & read_start_q;
    end
  end

  assign track_start = track_start_q;

  // Enable the checks once reset has been seen
  // A synchronized reset holds its start value until the first clock edges,
  // so in a random start it can read inactive over state that no reset has
  // set yet. Synthesis drops this register, which only assertions read.
  logic checks_on;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Never read the entry being written
  read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !read_enable_q || (read_ptr_q != write_ptr_q));

endmodule
