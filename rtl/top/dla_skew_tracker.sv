// Link skew tracker

module dla_skew_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sync_pulse,
  input  logic [12:0]     period,
  input  logic [3:0]      mesh_start,
  input  logic [3:0]      link_open,
  input  logic [3:0][4:0] occupancy,
  output logic [3:0][4:0] occupancy_seen,
  output logic [3:0][8:0] mesh_arrival,
  output logic [8:0]      spread
);

  // The sequencer opens a link at edge S + 3 of its open sync, so the
  // tracker first sees it open at edge S + 4
  localparam logic [9:0] OpenSeenEdge = 10'd4;

  logic [3:0]      running_q;
  logic [3:0][4:0] pending_q;
  logic [3:0][9:0] age_q;
  logic [9:0]      period_short;
  logic [3:0][4:0] occupancy_q;
  logic [3:0][8:0] arrival_q;
  logic [1:0][8:0] pair_max_q;
  logic [1:0][8:0] pair_min_q;
  logic [1:0]      pair_any_q;
  logic [8:0]      all_max_q;
  logic [8:0]      all_min_q;
  logic            all_any_q;
  logic [8:0]      spread_next_q;
  logic [8:0]      spread_q;
  logic [3:0][8:0] max_candidate;
  logic [3:0][8:0] min_candidate;

  // Track the oldest sync whose start word has not reached the mesh port.
  // TARGET may exceed the sync period, so several frames can be in the
  // delay line at once. Start words leave in sync order, and the next
  // oldest sync is exactly one period younger.
  assign period_short = (period[12:10] != 3'd0) ? 10'h3ff : period[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      age_q <= '0;
      arrival_q <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (!link_open[link]) begin
          pending_q[link] <= '0;
        end else if (!running_q[link]) begin
          pending_q[link] <= 5'd1;
          age_q[link] <= OpenSeenEdge;
        end else if (mesh_start[link]) begin
          arrival_q[link] <= (age_q[link][9] == 1'b0) ? age_q[link][8:0] : 9'h1ff;
          if (pending_q[link] > 5'd1) begin
            pending_q[link] <= pending_q[link] - 5'd1 + {4'd0, sync_pulse};
            age_q[link] <= age_q[link] + 10'd1 - period_short;
          end else if (sync_pulse) begin
            age_q[link] <= 10'd3;
          end else begin
            pending_q[link] <= '0;
          end
        end else if (sync_pulse & (pending_q[link] == 5'd0)) begin
          pending_q[link] <= 5'd1;
          age_q[link] <= 10'd3;
        end else begin
          if (sync_pulse & (pending_q[link] != 5'd31)) begin
            pending_q[link] <= pending_q[link] + 5'd1;
          end
          if (age_q[link] != 10'h3ff) begin
            age_q[link] <= age_q[link] + 10'd1;
          end
        end
      end
    end
  end

  assign mesh_arrival = arrival_q;

  // Record occupancy at every sync
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else if (sync_pulse) begin
      occupancy_q <= occupancy;
    end
  end

  assign occupancy_seen = occupancy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= '0;
    end else begin
      running_q <= link_open;
    end
  end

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
