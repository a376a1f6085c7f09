// Link skew tracker

module dla_skew_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      link_rst_n,
  input  logic            sync_pulse,
  input  logic [3:0]      link_pulse,
  input  logic [12:0]     period,
  input  logic [3:0]      period_load,
  input  logic [3:0][7:0] release_offset,
  input  logic [3:0]      mesh_start,
  input  logic [3:0]      link_open,
  input  logic [3:0][4:0] occupancy,
  output logic [3:0][4:0] occupancy_seen,
  output logic [3:0][8:0] mesh_arrival,
  output logic [8:0]      spread
);

  // The sequencer opens a link at edge S + 3 of its open sync, so the
  // tracker first sees it open at edge S + 4. The tracker takes its open,
  // sync and start inputs through a register each, so that the start copy
  // has a whole cycle to cross the strip, and works exactly one cycle
  // behind. Ages and arrivals come out the same, a cycle later.
  localparam logic [9:0] OpenSeenEdge = 10'd4;
  localparam logic [9:0] OpenSeenSince = 10'd2;

  logic [3:0]        open_in_q;
  logic [3:0]        pulse_in_q;
  logic [3:0]        start_in_q;
  logic [3:0]        running_q;
  logic [3:0][4:0]   pending_q;
  logic [3:0][9:0]   age_q;
  logic [3:0][12:0]  period_q;
  logic [3:0][9:0]   period_short;
  logic [3:0][9:0]   since_q;
  logic [3:0][9:0]   since_next;
  logic [3:0]        near_q;
  logic [3:0]        due_q;
  logic [3:0]        close_pulse;
  logic [3:0]        missed_pulse;
  logic [3:0]        sync_seen;
  logic [3:0][4:0]   occupancy_q;
  logic [3:0][8:0]   arrival_q;
  logic [1:0][8:0]   pair_max_q;
  logic [1:0][8:0]   pair_min_q;
  logic [1:0]        pair_any_q;
  logic [8:0]        all_max_q;
  logic [8:0]        all_min_q;
  logic              all_any_q;
  logic [8:0]        spread_next_q;
  logic [8:0]        spread_q;
  logic [3:0][8:0]   max_candidate;
  logic [3:0][8:0]   min_candidate;

  // Track the oldest sync whose start word has not reached the mesh port.
  // TARGET may exceed the sync period, so several frames can be in the
  // delay line at once. Start words leave in sync order, and the next
  // oldest sync is exactly one period younger. A sync that comes RELEASE
  // or fewer cycles after the one before it cancels that one's release
  // check in the partition, which then has no start word of its own, so
  // here too it takes the place of the one before it. A sync that does
  // not come a period after the one before it is counted as if it had,
  // since its frame's start word still comes. Each link's part sits in
  // its own strip, with the link's reset, sync copy and period copy.
  for (genvar link = 0; link < 4; link++) begin : gen_link
    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        open_in_q[link] <= 1'b0;
        pulse_in_q[link] <= 1'b0;
        start_in_q[link] <= 1'b0;
      end else begin
        open_in_q[link] <= link_open[link];
        pulse_in_q[link] <= link_pulse[link];
        start_in_q[link] <= mesh_start[link];
      end
    end

    // No reset: the copy is read only while the link is open. It takes
    // the period of the training that the link's sequencer starts, in
    // the cycle in which the sequencer latches K.
    always_ff @(posedge clk) begin
      if (period_load[link]) begin
        period_q[link] <= period;
      end
    end

    assign period_short[link] = (period_q[link][12:10] != 3'd0) ? 10'h3ff : period_q[link][9:0];

    // Cycles since the last sync, saturating, and whether a sync in the
    // next cycle would come RELEASE or fewer cycles after it, or would be
    // due. The compares are registered to keep them off the count's own
    // path. A period of 1023 or more is never due.
    always_comb begin
      if (!running_q[link]) begin
        since_next[link] = OpenSeenSince;
      end else if (sync_seen[link]) begin
        since_next[link] = 10'd1;
      end else if (since_q[link] != 10'h3ff) begin
        since_next[link] = since_q[link] + 10'd1;
      end else begin
        since_next[link] = since_q[link];
      end
    end

    always_ff @(posedge clk) begin
      since_q[link] <= since_next[link];
      near_q[link] <= since_next[link] <= {2'b00, release_offset[link]};
      due_q[link] <= (since_next[link] == period_short[link]) & (period_short[link] != 10'h3ff);
    end

    assign close_pulse[link] = pulse_in_q[link] & near_q[link];
    assign missed_pulse[link] = due_q[link] & ~pulse_in_q[link];
    assign sync_seen[link] = pulse_in_q[link] | missed_pulse[link];

    // The count and age take no reset: the sequencer's reset closes the
    // link, which clears the count, and the age is loaded when it opens.
    // A close sync replaces the youngest counted sync; when that one is
    // the oldest left, the age starts again from the close sync.
    always_ff @(posedge clk) begin
      if (!open_in_q[link]) begin
        pending_q[link] <= '0;
      end else if (!running_q[link]) begin
        pending_q[link] <= 5'd1;
        age_q[link] <= OpenSeenEdge;
      end else if (start_in_q[link]) begin
        if (pending_q[link] > 5'd1) begin
          pending_q[link] <= pending_q[link] - 5'd1 + {4'd0, sync_seen[link] & ~close_pulse[link]};
          if (close_pulse[link] & (pending_q[link] == 5'd2)) begin
            age_q[link] <= 10'd3;
          end else begin
            age_q[link] <= age_q[link] + 10'd1 - period_short[link];
          end
        end else if (sync_seen[link]) begin
          age_q[link] <= 10'd3;
        end else begin
          pending_q[link] <= '0;
        end
      end else if (sync_seen[link] & (pending_q[link] == 5'd0)) begin
        pending_q[link] <= 5'd1;
        age_q[link] <= 10'd3;
      end else if (close_pulse[link] & (pending_q[link] == 5'd1)) begin
        age_q[link] <= 10'd3;
      end else begin
        if (sync_seen[link] & ~close_pulse[link] & (pending_q[link] != 5'd31)) begin
          pending_q[link] <= pending_q[link] + 5'd1;
        end
        if (age_q[link] != 10'h3ff) begin
          age_q[link] <= age_q[link] + 10'd1;
        end
      end
    end

    // Record the age at which each start word reaches the mesh port
    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        arrival_q[link] <= '0;
      end else if (open_in_q[link] & running_q[link] & start_in_q[link]) begin
        arrival_q[link] <= (age_q[link][9] == 1'b0) ? age_q[link][8:0] : 9'h1ff;
      end
    end

    // Record occupancy at every sync
    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        occupancy_q[link] <= '0;
      end else if (link_pulse[link]) begin
        occupancy_q[link] <= occupancy[link];
      end
    end

    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        running_q[link] <= 1'b0;
      end else begin
        running_q[link] <= open_in_q[link];
      end
    end
  end

  assign mesh_arrival = arrival_q;
  assign occupancy_seen = occupancy_q;

  // Leave idle links out of the extremes
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      max_candidate[link] = running_q[link] ? arrival_q[link] : 9'd0;
      min_candidate[link] = running_q[link] ? arrival_q[link] : 9'h1ff;
    end
  end

  // Reduce in pairs, then across pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_max_q <= '0;
      pair_min_q <= '1;
      pair_any_q <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_max_q[pair] <= (max_candidate[2 * pair] > max_candidate[2 * pair + 1]) ? max_candidate[2 * pair] : max_candidate[2 * pair + 1];
        pair_min_q[pair] <= (min_candidate[2 * pair] < min_candidate[2 * pair + 1]) ? min_candidate[2 * pair] : min_candidate[2 * pair + 1];
        pair_any_q[pair] <= running_q[2 * pair] | running_q[2 * pair + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_max_q <= '0;
      all_min_q <= '1;
      all_any_q <= 1'b0;
    end else begin
      all_max_q <= (pair_max_q[0] > pair_max_q[1]) ? pair_max_q[0] : pair_max_q[1];
      all_min_q <= (pair_min_q[0] < pair_min_q[1]) ? pair_min_q[0] : pair_min_q[1];
      all_any_q <= |pair_any_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_next_q <= '0;
    end else begin
      spread_next_q <= all_any_q ? (all_max_q - all_min_q) : 9'd0;
    end
  end

  // Hold the spread from one sync to the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_q <= '0;
    end else if (sync_pulse) begin
      spread_q <= spread_next_q;
    end
  end

  assign spread = spread_q;

endmodule
