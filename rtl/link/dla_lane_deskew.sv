// Lane deskew

module dla_lane_deskew #(
  parameter int DESKEW_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] lane_word,
  input  logic [3:0]   lane_marker,
  input  logic [3:0]   lane_lock,
  output logic [127:0] word,
  output logic         start,
  output logic         lock
);

  localparam int INDEX_BITS = $clog2(DESKEW_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DESKEW_DEPTH - 1);

  logic                  all_lock;
  logic [INDEX_BITS-1:0] write_index;
  logic [131:0]          store [DESKEW_DEPTH];
  logic [3:0]            seen;
  logic [3:0]            arriving;
  logic                  group_open;
  logic [INDEX_BITS-1:0] age;
  logic [INDEX_BITS-1:0] age_now;
  logic                  complete;
  logic                  expire;
  logic [INDEX_BITS-1:0] marker_index [4];
  logic [INDEX_BITS-1:0] read_index [4];
  logic [127:0]          read_word;
  logic [3:0]            read_marker;

  assign all_lock = &lane_lock;

  // Advance the write index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
    end
  end

  // Store words and markers of all lanes
  for (genvar entry = 0; entry < DESKEW_DEPTH; entry++) begin : gen_entry
    logic         entry_clk;
    logic [131:0] words;

    dla_clock_gate u_gate (
      .clk     (clk),
      .en      (all_lock & (write_index == INDEX_BITS'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      words <= {lane_marker, lane_word};
    end

    assign store[entry] = words;
  end

  // Gather markers of one frame
  // A group opens at the first marker and must see all four lanes before
  // it is DESKEW_DEPTH - 1 words old, else the oldest marker would be
  // overwritten before it is read.
  assign arriving = lane_marker & ~seen;
  assign group_open = |seen;
  assign age_now = group_open ? age : '0;
  assign complete = (seen | lane_marker) == 4'hf;
  assign expire = group_open & (age == LAST_INDEX) & ~complete;

  always_ff @(posedge clk) begin
    if (!rst_n || !all_lock) begin
      seen <= '0;
      age <= '0;
      lock <= 1'b0;
    end else if (!lock) begin
      if (complete || expire) begin
        seen <= '0;
        age <= '0;
      end else begin
        seen <= seen | lane_marker;
        age <= age_now + 1'b1;
      end
      if (complete) begin
        lock <= 1'b1;
      end
    end else if ((|read_marker) && !(&read_marker)) begin
      lock <= 1'b0;
    end
  end

  // Record marker positions and read in lockstep
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (arriving[lane]) begin
        marker_index[lane] <= write_index;
      end
      if (!lock) begin
        read_index[lane] <= arriving[lane] ? write_index : marker_index[lane];
      end else begin
        read_index[lane] <= (read_index[lane] == LAST_INDEX) ? '0 : read_index[lane] + 1'b1;
      end
    end

    // Select the entry by compare, so that an index past the last entry,
    // which only a read index from before the first lock can hold, reads 0
    logic [32:0] read_entry;

    always_comb begin
      read_entry = '0;
      for (int entry = 0; entry < DESKEW_DEPTH; entry++) begin
        if (read_index[lane] == INDEX_BITS'(entry)) begin
          read_entry = {store[entry][128 + lane], store[entry][32*lane +: 32]};
        end
      end
    end

    assign read_word[32*lane +: 32] = read_entry[31:0];
    assign read_marker[lane] = read_entry[32];
  end

  // Register the link word
  always_ff @(posedge clk) begin
    word <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= lock & (&read_marker);
    end
  end

endmodule
