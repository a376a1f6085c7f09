// Lane word alignment

module dla_lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_data,
  input  logic [11:0] frame_penultimate,
  output logic [31:0] word,
  output logic        marker,
  output logic        lock
);

  localparam logic [31:0] MARKER = 32'hBC4A_F31D;
  localparam int CONFIRMS = 5;
  localparam int MISSES = 3;

  logic [31:0] capture;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [63:0] search_window;
  logic [63:0] shift_window;
  logic [38:0] coarse;
  logic        primed;
  logic [31:0] match_now;
  logic [31:0] match;
  logic        found_now;
  logic [4:0]  found_offset_now;
  logic        found;
  logic [4:0]  found_offset;
  logic        hit;
  logic [4:0]  candidate;
  logic [31:0] candidate_mask;
  logic        tracking;
  logic [2:0]  count;
  logic [11:0] frame_pos;
  logic        frame_end;
  logic        frame_start;

  // Capture on the falling edge
  always_ff @(negedge clk) begin
    capture <= lane_data;
  end

  // Keep the word history
  always_ff @(posedge clk) begin
    word1 <= capture;
    word2 <= word1;
    word3 <= word2;
  end

  assign search_window = {word1, word2};
  assign shift_window = {word2, word3};

  // Compare the marker at every offset
  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      match_now[offset] = search_window[offset +: 32] == MARKER;
    end
  end

  // Masked until the history holds captured words, so that no unknown
  // value reaches the lock state after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      match <= '0;
    end else begin
      primed <= 1'b1;
      match <= primed ? match_now : '0;
    end
  end

  // Encode the lowest matching offset
  always_comb begin
    found_offset_now = '0;
    for (int offset = 31; offset >= 0; offset--) begin
      if (match[offset]) begin
        found_offset_now = 5'(offset);
      end
    end
  end

  assign found_now = |match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= found_now;
    end
  end

  // Test the candidate offset through a one-hot mask, which keeps the
  // 32-way select off the fanout of candidate.
  always_ff @(posedge clk) begin
    found_offset <= found_offset_now;
    hit <= |(match & candidate_mask);
  end

  // Track frames and lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      lock <= 1'b0;
    end else if (!tracking) begin
      tracking <= found;
    end else if (frame_start) begin
      if (!lock) begin
        if (!hit) begin
          tracking <= 1'b0;
        end else if (count == 3'(CONFIRMS - 1)) begin
          lock <= 1'b1;
        end
      end else if (!hit && count == 3'(MISSES - 1)) begin
        tracking <= 1'b0;
        lock <= 1'b0;
      end
    end
  end

  // Count confirmations, then misses
  // No reset: these are loaded when tracking starts and read only while
  // it lasts. The frame end is compared a word ahead, against the
  // penultimate position, to keep the compare out of the counter's path.
  always_ff @(posedge clk) begin
    if (!tracking) begin
      if (found) begin
        candidate <= found_offset;
        candidate_mask <= 32'd1 << found_offset;
        count <= 3'd1;
        frame_pos <= 12'd1;
        frame_end <= 1'b0;
        frame_start <= 1'b0;
      end
    end else begin
      frame_pos <= frame_end ? 12'd0 : frame_pos + 12'd1;
      frame_end <= ~frame_end & (frame_pos == frame_penultimate);
      frame_start <= frame_end;
      if (frame_start) begin
        count <= (hit && (lock || count == 3'(CONFIRMS - 1))) ? 3'd0 : count + 3'd1;
      end
    end
  end

  // Shift by whole bytes, then by bits
  // The shift is split over the encode and shift stages to keep the fanout
  // of candidate off a single cycle. candidate holds still while tracking.
  always_ff @(posedge clk) begin
    coarse <= shift_window[{1'b0, candidate[4:3], 3'd0} +: 39];
  end

  always_ff @(posedge clk) begin
    word <= coarse[{3'd0, candidate[2:0]} +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= lock & frame_start;
    end
  end

endmodule
