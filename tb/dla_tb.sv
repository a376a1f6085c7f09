// Oronoco-DLA top-level testbench
`timescale 1ns/1fs

module dla_tb;
  import dla_model_pkg::*;

  // Scan chains of the top, held idle
  localparam int unsigned SCAN_CHAINS = 30;

  // Reference and clock timing in femtoseconds
  localparam longint REF_FS = 64'd16_000_000;
  localparam longint CORE_T0_FS = 64'd10_000_000;
  localparam longint CORE_HIGH_FS = 64'd470_588;
  localparam longint FULL_FS = 64'd1_000_000;
  localparam longint HALF_FS = 64'd2_000_000;
  localparam longint NS = 64'd1_000_000;

  // hclk runs 15 ppm slow, so its phase sweeps against the reference
  localparam longint HCLK_FS = 64'd2_500_038;

  // Pacing: training writes start this many core cycles after a sync, and
  // core registers are read this many hclk cycles after an event
  localparam int unsigned WINDOW_LEAD = 8;
  localparam int unsigned SNAPSHOT_HCLK = 80;

  // OPEN.SYNCS swept around the least that a training of link 2 needs,
  // with its PHY 24 words late, in the registers run
  localparam int unsigned OPEN_LATE_FIRST = 7;
  localparam int unsigned OPEN_LATE_LAST = 9;

  // Relock run: frames of 640 ns, longer than a core register's snapshot
  // can lag (320 ns) plus the lock path, so LINK_STATUS.LOCK shows the frame
  // on which a link locked
  localparam int unsigned RELOCK_K = 40;
  localparam longint LOCK_PATH_FS = 64'd100_000_000;
  localparam longint SNAPSHOT_LAG_FS = 64'd320_000_000;

  // Run settings
  string test_name;
  string rate_name;
  int unsigned seed;
  int unsigned k_run;
  real period_ns;
  bit bench_ready = 0;
  int errors = 0;
  int max_errors = 40;

  // DUT connections
  logic core_clk;
  logic rx_full_clk [LINKS];
  logic rx_half_clk [LINKS];
  logic [127:0] phy_data [LINKS];
  logic [127:0] mesh_data [LINKS];
  logic mesh_valid [LINKS];
  logic mesh_start [LINKS];
  logic sync_in;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic core_rst_n;
  logic rx_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // One slave, so the bus ready is its own
  assign hready = hreadyout;

  dla_top dut (
    .core_clk      (core_clk),
    .rx_full_clk_0 (rx_full_clk[0]),
    .rx_full_clk_1 (rx_full_clk[1]),
    .rx_full_clk_2 (rx_full_clk[2]),
    .rx_full_clk_3 (rx_full_clk[3]),
    .rx_half_clk_0 (rx_half_clk[0]),
    .rx_half_clk_1 (rx_half_clk[1]),
    .rx_half_clk_2 (rx_half_clk[2]),
    .rx_half_clk_3 (rx_half_clk[3]),
    .phy_data_0    (phy_data[0]),
    .phy_data_1    (phy_data[1]),
    .phy_data_2    (phy_data[2]),
    .phy_data_3    (phy_data[3]),
    .mesh_data_0   (mesh_data[0]),
    .mesh_data_1   (mesh_data[1]),
    .mesh_data_2   (mesh_data[2]),
    .mesh_data_3   (mesh_data[3]),
    .mesh_valid_0  (mesh_valid[0]),
    .mesh_valid_1  (mesh_valid[1]),
    .mesh_valid_2  (mesh_valid[2]),
    .mesh_valid_3  (mesh_valid[3]),
    .mesh_start_0  (mesh_start[0]),
    .mesh_start_1  (mesh_start[1]),
    .mesh_start_2  (mesh_start[2]),
    .mesh_start_3  (mesh_start[3]),
    .sync_in       (sync_in),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Time

  // Read the time through a real variable, which both simulators round alike
  function automatic longint now_fs();
    real r;
    r = $realtime;
    return longint'(r * 1.0e6);
  endfunction

  task automatic wait_fs(longint d);
    if (d > 0)
      #(real'(d) * 1.0e-6);
  endtask

  task automatic wait_until_fs(longint t);
    wait_fs(t - now_fs());
  endtask

  function automatic string time_text();
    return $sformatf("%0.3f ns", real'(now_fs()) / 1.0e6);
  endfunction

  function automatic longint floor_div(longint a, longint b);
    if (a >= 0)
      return a / b;
    return -((-a + b - 1) / b);
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return -floor_div(-a, b);
  endfunction

  // Messages

  bit finishing = 0;
  real figure_full = 0.0;
  bit figure_full_set = 0;
  real figure_half = 0.0;
  bit figure_half_set = 0;
  int zero_pad_max = 0;
  bit zero_pad_set = 0;

  task automatic note(string text);
    $display("[%s] %s", time_text(), text);
  endtask

  // Keep fail small: every call site gets its own copy
  bit stop_now = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR [%s] %s", time_text(), text);
    if (errors >= max_errors)
      stop_now = 1'b1;
  endtask

  task automatic finish_run();
    finishing = 1;
    if (figure_full_set)
      $display("FIGURE full_rate_words_per_17_cycles %0.3f", figure_full);
    if (figure_half_set)
      $display("FIGURE half_rate_words_per_17_cycles %0.3f", figure_half);
    if (zero_pad_set)
      $display("FIGURE zero_pad_latency_cycles %0d", zero_pad_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Random numbers, the same in every simulator

  logic [63:0] prng_state;

  function automatic longint unsigned rand_next();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state;
  endfunction

  // Uniform in 0 to limit - 1
  function automatic longint rand_below(longint limit);
    longint unsigned value;
    value = rand_next();
    return longint'(value % longint'(limit));
  endfunction

  // Core clock and hclk

  longint core_edge = -1;
  longint hclk_phase_fs = 0;

  function automatic longint core_rise_fs(longint edge_index);
    return CORE_T0_FS + (edge_index * REF_FS) / 17;
  endfunction

  initial begin : core_clock
    longint edge_index;
    core_clk = 1'b0;
    core_edge = -1;
    wait (bench_ready);
    edge_index = 0;
    forever begin
      wait_until_fs(core_rise_fs(edge_index));
      core_clk = 1'b1;
      core_edge = edge_index;
      wait_until_fs(core_rise_fs(edge_index) + CORE_HIGH_FS);
      core_clk = 1'b0;
      edge_index++;
    end
  end

  // The period is HCLK_FS, except in a case that needs hclk locked to the
  // core clock
  longint hclk_period_fs = HCLK_FS;

  initial begin : ahb_clock
    hclk = 1'b0;
    wait (bench_ready);
    wait_fs(hclk_phase_fs);
    forever begin
      hclk = 1'b1;
      wait_fs(hclk_period_fs / 2);
      hclk = 1'b0;
      wait_fs(hclk_period_fs - hclk_period_fs / 2);
    end
  end

  task automatic wait_edge(longint edge_index);
    wait (core_edge >= edge_index);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // Sync grid

  longint sync_from = 64'h7FFF_FFFF_FFFF;
  longint extra_sync_edge = -1;
  longint skipped_sync_edge = -1;

  function automatic longint period_cycles();
    return longint'(sync_period(k_run));
  endfunction

  function automatic longint sync_edge(longint index);
    return index * period_cycles();
  endfunction

  // Index of the first sync whose edge is after the given edge
  function automatic longint sync_after(longint edge_index);
    return floor_div(edge_index, period_cycles()) + 1;
  endfunction

  // Drive sync_in in the cycle before the edge that samples it
  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = core_edge + 1;
    sync_in = ((next_edge % period_cycles()) == 0 && next_edge / period_cycles() >= sync_from
               && next_edge != skipped_sync_edge)
              || next_edge == extra_sync_edge;
  end

  // Count syncs since the core reset, as SYNC.COUNT does
  int unsigned syncs_since_reset = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      syncs_since_reset <= 0;
    else if (sync_in === 1'b1)
      syncs_since_reset <= syncs_since_reset + 1;
  end

  // PHY: recovered clocks and lane words

  // Clock 0 is rx_full and clock 1 rx_half of each link
  bit rx_run [LINKS][2] = '{default: '{default: 0}};
  longint rx_period [LINKS][2];
  longint rx_phase [LINKS][2];
  longint rx_index [LINKS][2];
  longint rx_grid [LINKS][2];
  logic rx_clock [LINKS][2];

  bit phy_half [LINKS] = '{default: 0};
  int unsigned phy_latency [LINKS];
  int unsigned phy_skew [LINKS][LANES];
  int unsigned phy_offset [LINKS][LANES];
  longint phy_up_fs [LINKS] = '{default: 0};

  for (genvar n = 0; n < LINKS; n++) begin : g_phy_ports
    assign rx_full_clk[n] = rx_clock[n][0];
    assign rx_half_clk[n] = rx_clock[n][1];
  end

  // Changes that the PHY makes to the transmitted words, and the time at
  // which it first drives a bit of one watched marker position
  dla_stream_edit phy_edits [LINKS][$];
  longint phy_watch_frame [LINKS] = '{default: -1};
  int unsigned phy_watch_lane [LINKS] = '{default: 0};
  longint phy_watch_fs [LINKS] = '{default: -1};

  // Transmitted word w of a lane, counted from word 0 of frame 0
  function automatic logic [31:0] tx_word(int unsigned link, bit half, longint w, int unsigned lane);
    longint words;
    longint frame;
    int unsigned j;
    logic [31:0] value;
    words = longint'(frame_words(half, k_run));
    frame = floor_div(w, words);
    j = int'(w - frame * words);
    value = lane_word(seed, link, half, frame, j, lane);
    for (int index = 0; index < phy_edits[link].size(); index++)
      if (phy_edits[link][index].lane == lane)
        value = phy_edits[link][index].apply(seed, link, half, frame, j, value);
    return value;
  endfunction

  // Word that the PHY delivers on a lane: the stream cut at the lane's bit
  // offset, delayed by the PHY latency and the lane's skew
  function automatic logic [127:0] phy_word(int unsigned link, int unsigned clock);
    logic [127:0] value;
    logic [31:0] current;
    logic [31:0] previous;
    longint w;
    int unsigned offset;
    for (int unsigned lane = 0; lane < LANES; lane++) begin
      if (now_fs() < phy_up_fs[link]) begin
        value[32*lane +: 32] = mix({8'hF1, link[3:0], lane[3:0], rx_index[link][clock][47:0]});
        if (value[32*lane +: 32] == MARKER)
          value[32*lane +: 32] = ~MARKER;
        continue;
      end
      w = rx_index[link][clock] - rx_grid[link][clock] - longint'(phy_latency[link])
          - longint'(phy_skew[link][lane]);
      offset = phy_offset[link][lane];
      if (lane == phy_watch_lane[link] && phy_watch_fs[link] < 0
          && w == phy_watch_frame[link] * longint'(frame_words(clock[0], k_run)))
        phy_watch_fs[link] = now_fs();
      current = tx_word(link, clock[0], w, lane);
      previous = tx_word(link, clock[0], w - 1, lane);
      if (offset == 0)
        value[32*lane +: 32] = current;
      else
        value[32*lane +: 32] = (current << offset) | (previous >> (32 - offset));
    end
    return value;
  endfunction

  // Each clock runs on its own phase grid until stopped, and drives the
  // lanes when it carries the data (300 ps after the edge at full rate,
  // 500 ps at half rate)
  for (genvar n = 0; n < LINKS; n++) begin : g_phy
    for (genvar c = 0; c < 2; c++) begin : g_clock
      initial begin : generator
        longint next;
        longint period;
        rx_clock[n][c] = 1'b0;
        wait (bench_ready);
        forever begin
          wait (rx_run[n][c]);
          period = rx_period[n][c];
          next = rx_phase[n][c] + period * ceil_div(now_fs() + period / 2 - rx_phase[n][c], period);
          rx_index[n][c] = (next - rx_phase[n][c]) / period - 1;
          rx_grid[n][c] = ceil_div(core_rise_fs(0) - rx_phase[n][c], period);
          while (rx_run[n][c]) begin
            wait_until_fs(next);
            rx_clock[n][c] = 1'b1;
            rx_index[n][c]++;
            if (int'(phy_half[n]) == c) begin
              wait_fs(c == 1 ? 64'd500_000 : 64'd300_000);
              phy_data[n] = phy_word(n, c);
            end
            wait_until_fs(next + rx_period[n][c] / 2);
            rx_clock[n][c] = 1'b0;
            next += rx_period[n][c];
          end
        end
      end
    end
  end

  // Draw a new lane alignment: PHY latency, skews with the given spread,
  // bit offsets
  task automatic phy_draw(int unsigned link, bit half, int unsigned spread);
    int unsigned low_lane;
    int unsigned high_lane;
    phy_latency[link] = int'(rand_below(half ? 3 : 7));
    low_lane = int'(rand_below(LANES));
    high_lane = (low_lane + 1 + int'(rand_below(LANES - 1))) % LANES;
    for (int unsigned lane = 0; lane < LANES; lane++) begin
      phy_skew[link][lane] = int'(rand_below(spread + 1));
      phy_offset[link][lane] = int'(rand_below(32));
    end
    phy_skew[link][low_lane] = 0;
    phy_skew[link][high_lane] = spread;
  endtask

  function automatic int unsigned skew_spread(int unsigned link);
    int unsigned low;
    int unsigned high;
    low = phy_skew[link][0];
    high = phy_skew[link][0];
    for (int unsigned lane = 1; lane < LANES; lane++) begin
      if (phy_skew[link][lane] < low)
        low = phy_skew[link][lane];
      if (phy_skew[link][lane] > high)
        high = phy_skew[link][lane];
    end
    return high - low;
  endfunction

  function automatic string phy_text(int unsigned link);
    return $sformatf("link %0d %s phase %0d ps latency %0d skew %0d,%0d,%0d,%0d offset %0d,%0d,%0d,%0d",
                     link, phy_half[link] ? "half" : "full",
                     rx_phase[link][phy_half[link]] / 1000, phy_latency[link],
                     phy_skew[link][0], phy_skew[link][1], phy_skew[link][2], phy_skew[link][3],
                     phy_offset[link][0], phy_offset[link][1], phy_offset[link][2], phy_offset[link][3]);
  endfunction

  // Restart a link's PHY at a rate with a new phase and alignment. The
  // other rate's clock keeps running or stops as asked.
  task automatic phy_restart(int unsigned link, bit half, int unsigned spread, bit other_runs, longint up_fs);
    rx_run[link][0] = 1'b0;
    rx_run[link][1] = 1'b0;
    wait_fs(3 * HALF_FS);
    phy_half[link] = half;
    phy_draw(link, half, spread);
    phy_up_fs[link] = up_fs;
    rx_period[link][0] = FULL_FS;
    rx_period[link][1] = HALF_FS;
    rx_phase[link][0] = rand_below(FULL_FS);
    rx_phase[link][1] = rand_below(HALF_FS);
    rx_run[link][half] = 1'b1;
    rx_run[link][!half] = other_runs;
    note($sformatf("PHY %s", phy_text(link)));
  endtask

  // Rate switch as the PHY does it: the new clock runs from the request,
  // and after a delay the lanes move to it and the old clock stops
  task automatic phy_switch(int unsigned link, bit half, longint delay_fs, int unsigned spread);
    if (!rx_run[link][half]) begin
      rx_period[link][half] = half ? HALF_FS : FULL_FS;
      rx_phase[link][half] = rand_below(half ? HALF_FS : FULL_FS);
      rx_run[link][half] = 1'b1;
    end
    wait_fs(delay_fs);
    phy_draw(link, half, spread);
    phy_half[link] = half;
    rx_run[link][!half] = 1'b0;
    note($sformatf("PHY switched, old clock stopped: %s", phy_text(link)));
  endtask

  // Time of the rx edge that launches a lane's marker of frame m, at the
  // link's present rate
  function automatic longint marker_fs(int unsigned link, longint frame, int unsigned lane);
    int unsigned clock;
    longint index;
    clock = phy_half[link];
    index = frame * longint'(frame_words(clock[0], k_run)) + rx_grid[link][clock]
            + longint'(phy_latency[link]) + longint'(phy_skew[link][lane]);
    return rx_phase[link][clock] + index * rx_period[link][clock];
  endfunction

  // Scoreboard

  localparam int SB_IDLE = 0;
  localparam int SB_PENDING = 1;
  localparam int SB_RUN = 2;
  localparam int SB_STOPPING = 3;

  bit checks_on = 0;
  int sb_state [LINKS] = '{default: 0};
  dla_mesh_model sb_current [LINKS];
  dla_mesh_model sb_next [LINKS];
  dla_mesh_model sb_alternative [LINKS];
  bit sb_has_next [LINKS] = '{default: 0};
  bit sb_has_alternative [LINKS] = '{default: 0};
  bit sb_may_stay_down [LINKS] = '{default: 0};
  int sb_choice [LINKS] = '{default: 0};
  longint sb_deadline [LINKS] = '{default: 0};
  longint sb_start_index [LINKS] = '{default: 0};
  longint sb_first_frame [LINKS] = '{default: 0};
  longint sb_mesh_offset [LINKS] = '{default: 0};
  longint sb_words [LINKS] = '{default: 0};
  longint sb_blocks [LINKS] = '{default: 0};
  longint sb_block_words [LINKS] = '{default: 0};
  longint sb_checked [LINKS] = '{default: 0};
  longint sb_unexpected [LINKS] = '{default: 0};
  longint sb_stop_edge [LINKS] = '{default: -1};
  int sb_quiet [LINKS] = '{default: 0};

  // Change the transmitted words of some lanes. The link's schedules share
  // the record, because the lanes pass on what they receive.
  localparam longint NO_LAST_FRAME = 64'h7FFF_FFFF_FFFF;

  task automatic phy_edit(int unsigned link, logic [3:0] lanes, longint first, longint last, longint period,
                          int unsigned word, int unsigned shift, logic [31:0] flip = 32'h0);
    dla_stream_edit edit;
    for (int unsigned lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane])
        continue;
      edit = new(lane, first, last, period, word, shift, flip);
      phy_edits[link].push_back(edit);
      if (sb_current[link] != null)
        sb_current[link].edits.push_back(edit);
      if (sb_has_next[link] && sb_next[link] != sb_current[link])
        sb_next[link].edits.push_back(edit);
      if (sb_has_alternative[link])
        sb_alternative[link].edits.push_back(edit);
    end
  endtask

  task automatic phy_lose_markers(int unsigned link, logic [3:0] lanes, longint first, longint last,
                                  longint period);
    phy_edit(link, lanes, first, last, period, 0, 0);
    if (period > 0)
      note($sformatf("link %0d lanes %b lose their marker in the last frame of every %0d from frame %0d",
                     link, lanes, period, first));
    else
      note($sformatf("link %0d lanes %b lose their marker in frames %0d to %0d", link, lanes, first, last));
  endtask

  task automatic phy_false_markers(int unsigned link, logic [3:0] lanes, longint first, longint last,
                                   int unsigned word, int unsigned shift);
    phy_edit(link, lanes, first, last, 0, word, shift);
    note($sformatf("link %0d lanes %b send a false marker at word %0d bit %0d of frames %0d to %0d",
                   link, lanes, word, shift, first, last));
  endtask

  // End every change before the next frame that the PHY has not begun
  task automatic phy_end_edits(int unsigned link);
    longint last;
    last = floor_div(core_edge, longint'(sync_period(k_run)));
    for (int index = 0; index < phy_edits[link].size(); index++)
      if (phy_edits[link][index].last > last)
        phy_edits[link][index].last = last;
    phy_edits[link].delete();
  endtask

  function automatic string state_name(int state);
    case (state)
      SB_IDLE: return "idle";
      SB_PENDING: return "waiting to open";
      SB_RUN: return "running";
      default: return "stopping";
    endcase
  endfunction

  task automatic sb_compare(int unsigned link, longint edge_index, logic start, logic [127:0] data);
    logic [127:0] expected;
    bit expected_start;
    longint frame;
    int unsigned j;
    void'(sb_current[link].expect_word(edge_index, expected, expected_start, frame, j));
    sb_checked[link]++;
    if (data !== expected || start !== expected_start)
      fail($sformatf("link %0d edge %0d: frame %0d word %0d expected %h start %0d, got %h start %0d",
                     link, edge_index, frame, j, expected, expected_start, data, start));
  endtask

  task automatic sb_open(int unsigned link, longint edge_index, int choice);
    sb_current[link] = (choice == 0) ? sb_next[link] : sb_alternative[link];
    sb_choice[link] = choice;
    sb_state[link] = SB_RUN;
    sb_has_next[link] = 0;
    sb_has_alternative[link] = 0;
    sb_words[link] = 0;
    sb_blocks[link] = 0;
    sb_block_words[link] = 0;
    sb_first_frame[link] = sb_current[link].open_index;
    sb_mesh_offset[link] = edge_index - sb_current[link].sync_edge(sb_current[link].open_index);
    flit_clear(link);
    note($sformatf("link %0d open: frame of sync %0d (start sync %0d + %0d) at S + %0d",
                   link, sb_first_frame[link], sb_start_index[link],
                   sb_first_frame[link] - sb_start_index[link], sb_mesh_offset[link]));
  endtask

  task automatic sb_after_stop(int unsigned link);
    sb_state[link] = sb_has_next[link] ? SB_PENDING : SB_IDLE;
  endtask

  task automatic sb_link(int unsigned link, longint edge_index, logic valid, logic start, logic [127:0] data);
    logic [127:0] expected;
    bit expected_start;
    bit expected_valid;
    longint frame;
    longint first;
    int unsigned j;

    // Open at S_open + TARGET, on one of at most two candidate schedules
    if (sb_state[link] == SB_PENDING) begin
      first = sb_next[link].open_edge();
      if (sb_has_alternative[link] && sb_alternative[link].open_edge() < first)
        first = sb_alternative[link].open_edge();
      if (valid === 1'b1 && edge_index == sb_next[link].open_edge())
        sb_open(link, edge_index, 0);
      else if (valid === 1'b1 && sb_has_alternative[link] && edge_index == sb_alternative[link].open_edge())
        sb_open(link, edge_index, 1);
      else if (valid === 1'b1) begin
        fail($sformatf("link %0d edge %0d: valid word before its open at edge %0d", link, edge_index, first));
        sb_state[link] = SB_IDLE;
      end else if (edge_index >= sb_next[link].open_edge()
                   && (!sb_has_alternative[link] || edge_index >= sb_alternative[link].open_edge())) begin
        if (sb_may_stay_down[link])
          note($sformatf("link %0d did not open at edge %0d (open sync %0d)", link, sb_next[link].open_edge(),
                         sb_next[link].open_index));
        else
          fail($sformatf("link %0d did not open at edge %0d (open sync %0d, TARGET %0d)",
                         link, sb_next[link].open_edge(), sb_next[link].open_index, sb_next[link].target));
        sb_state[link] = SB_IDLE;
      end
    end

    case (sb_state[link])
      SB_IDLE: begin
        // Report the first word of a burst, and the burst's length at its end
        if (valid === 1'b1) begin
          if (sb_unexpected[link] == 0)
            fail($sformatf("link %0d edge %0d: unexpected valid word %h (no open link)", link, edge_index, data));
          sb_unexpected[link]++;
          sb_quiet[link] = 0;
        end else if (sb_unexpected[link] != 0 && sb_quiet[link] == 16) begin
          fail($sformatf("link %0d: %0d unexpected valid words up to edge %0d", link, sb_unexpected[link],
                         edge_index - 17));
          sb_unexpected[link] = 0;
        end else if (sb_unexpected[link] != 0)
          sb_quiet[link]++;
      end
      SB_RUN, SB_STOPPING: begin
        expected_valid = sb_current[link].expect_word(edge_index, expected, expected_start, frame, j);
        if (valid === 1'b1 && !expected_valid)
          fail($sformatf("link %0d edge %0d: valid word %h in an empty slot", link, edge_index, data));
        else if (valid === 1'b1)
          sb_compare(link, edge_index, start, data);
        if (valid === 1'b1)
          sb_words[link]++;
        if (sb_state[link] == SB_RUN) begin
          if (expected_valid && valid !== 1'b1) begin
            fail($sformatf("link %0d edge %0d: frame %0d word %0d missing", link, edge_index, frame, j));
            sb_after_stop(link);
          end else if ((edge_index - sb_current[link].open_edge()) % 17 == 16) begin
            sb_blocks[link]++;
            sb_block_words[link] = sb_words[link];
          end
        end else if (expected_valid && valid !== 1'b1) begin
          note($sformatf("link %0d stopped before frame %0d word %0d", link, frame, j));
          sb_stop_edge[link] = edge_index;
          sb_after_stop(link);
        end else if (edge_index >= sb_deadline[link]) begin
          fail($sformatf("link %0d still delivering at edge %0d", link, edge_index));
          sb_after_stop(link);
        end
      end
      default: ;
    endcase
  endtask

  // Flit latency
  // Every payload word at the mesh port is looked up by its content among
  // the words that the PHY sent, and its latency is counted from the sync
  // of its own frame, less its word's offset in the read pattern. A start
  // word, which is the same in every frame, takes the frame of the word 1
  // that follows it. Counts restart when a link opens.
  bit flit_on = 0;
  longint flit_table [longint];
  longint flit_count [LINKS] = '{default: 0};
  longint flit_min [LINKS] = '{default: 0};
  longint flit_max [LINKS] = '{default: 0};
  longint flit_unknown [LINKS] = '{default: 0};
  longint flit_start_edge [LINKS] = '{default: -1};

  function automatic longint flit_key(int unsigned link, logic [127:0] data);
    return longint'({data[61:0], link[1:0]});
  endfunction

  // Enter or drop the payload words of one frame of every link, at both rates
  task automatic flit_frame(longint frame, bit enter);
    longint key;
    for (int unsigned link = 0; link < LINKS; link++)
      for (int unsigned rate = 0; rate < 2; rate++)
        for (int unsigned j = 1; j < frame_words(rate[0], k_run); j++) begin
          key = flit_key(link, link_word(seed, link, rate[0], frame, j));
          if (enter)
            flit_table[key] = (frame << 16) | longint'(rate << 15) | longint'(j);
          else
            flit_table.delete(key);
        end
  endtask

  task automatic flit_clear(int unsigned link);
    flit_count[link] = 0;
    flit_min[link] = 0;
    flit_max[link] = 0;
    flit_unknown[link] = 0;
    flit_start_edge[link] = -1;
  endtask

  task automatic flit_add(int unsigned link, longint latency);
    if (flit_count[link] == 0 || latency < flit_min[link])
      flit_min[link] = latency;
    if (flit_count[link] == 0 || latency > flit_max[link])
      flit_max[link] = latency;
    flit_count[link]++;
  endtask

  // Start timing flits, with the frames already sent in the table
  task automatic flit_start();
    for (longint frame = 0; frame <= sync_after(core_edge); frame++)
      flit_frame(frame, 1'b1);
    flit_on = 1'b1;
  endtask

  // Time one valid word of a running link
  task automatic flit_watch(int unsigned link, longint edge_index);
    longint key;
    longint id;
    longint frame;
    int unsigned j;
    if (mesh_valid[link] !== 1'b1 || sb_state[link] != SB_RUN)
      return;
    if (mesh_start[link] === 1'b1) begin
      if (flit_start_edge[link] >= 0)
        flit_unknown[link]++;
      flit_start_edge[link] = edge_index;
      return;
    end
    key = flit_key(link, mesh_data[link]);
    if (!flit_table.exists(key)) begin
      flit_unknown[link]++;
      flit_start_edge[link] = -1;
      return;
    end
    id = flit_table[key];
    frame = id >>> 16;
    j = int'(id & 64'h7FFF);
    flit_add(link, edge_index - sync_edge(frame) - longint'(word_offset(id[15], j)));
    if (flit_start_edge[link] >= 0) begin
      if (j == 1)
        flit_add(link, flit_start_edge[link] - sync_edge(frame));
      else
        flit_unknown[link]++;
      flit_start_edge[link] = -1;
    end
  endtask

  always @(negedge core_clk) begin
    logic reference_valid;
    logic reference_start;
    int reference_link;

    // Keep the flit table ten frames deep
    if (flit_on && core_edge % period_cycles() == 0) begin
      flit_frame(core_edge / period_cycles() + 1, 1'b1);
      if (core_edge / period_cycles() >= 10)
        flit_frame(core_edge / period_cycles() - 10, 1'b0);
    end

    if (checks_on && !finishing) begin
      reference_link = -1;
      for (int unsigned link = 0; link < LINKS; link++) begin
        if ($isunknown(mesh_valid[link]) || $isunknown(mesh_start[link]))
          fail($sformatf("link %0d: mesh_valid or mesh_start unknown", link));
        if (mesh_valid[link] !== 1'b1 && mesh_data[link] !== '0)
          fail($sformatf("link %0d edge %0d: mesh_data %h while mesh_valid is low", link, core_edge, mesh_data[link]));
        if (mesh_valid[link] !== 1'b1 && mesh_start[link] === 1'b1)
          fail($sformatf("link %0d edge %0d: mesh_start without mesh_valid", link, core_edge));
        sb_link(link, core_edge, mesh_valid[link], mesh_start[link], mesh_data[link]);
        if (flit_on)
          flit_watch(link, core_edge);

        // Compare every running link with the first one at the same rate
        if (sb_state[link] == SB_RUN) begin
          if (reference_link < 0) begin
            reference_link = link;
            reference_valid = mesh_valid[link];
            reference_start = mesh_start[link];
          end else if (sb_current[link].half == sb_current[reference_link].half
                       && (mesh_valid[link] !== reference_valid || mesh_start[link] !== reference_start))
            fail($sformatf("edge %0d: links %0d and %0d disagree on valid or start", core_edge, reference_link, link));
        end
      end
    end
  end

  // Expect a link to open at the open sync of a training that starts at
  // start_index. A running link stops first, within a deadline.
  task automatic sb_expect_open(int unsigned link, longint start_index, int unsigned syncs,
                                int unsigned target, bit half);
    longint open_index;

    // Pass plain variables to the constructor, because a function call
    // given as a constructor argument is lost when the bench is verilated
    open_index = open_sync(start_index, syncs);
    sb_next[link] = new(seed, link, half, k_run, target, 0, open_index);
    sb_next[link].edits = phy_edits[link];
    sb_has_next[link] = 1;
    sb_has_alternative[link] = 0;
    sb_may_stay_down[link] = 0;
    sb_start_index[link] = start_index;
    if (sb_next[link].open_edge() <= core_edge + 1)
      fail($sformatf("bench: link %0d expected to open at edge %0d, already past", link, sb_next[link].open_edge()));
    case (sb_state[link])
      SB_IDLE, SB_PENDING: sb_state[link] = SB_PENDING;
      SB_RUN: begin
        sb_state[link] = SB_STOPPING;
        sb_deadline[link] = sync_edge(start_index) + longint'(sb_current[link].target) + 40;
      end
      default: ;
    endcase
  endtask

  // A second schedule that the link may open on instead
  task automatic sb_expect_alternative(int unsigned link, longint start_index, int unsigned syncs,
                                       int unsigned target, bit half);
    longint open_index;
    open_index = open_sync(start_index, syncs);
    sb_alternative[link] = new(seed, link, half, k_run, target, 0, open_index);
    sb_alternative[link].edits = phy_edits[link];
    sb_has_alternative[link] = 1;
  endtask

  // Expect a link to stop by a deadline and then stay quiet
  task automatic sb_expect_stop(int unsigned link, longint deadline);
    sb_stop_edge[link] = -1;
    sb_has_next[link] = 0;
    sb_has_alternative[link] = 0;
    case (sb_state[link])
      SB_RUN: begin
        sb_state[link] = SB_STOPPING;
        sb_deadline[link] = deadline;
      end
      SB_STOPPING: begin
        if (deadline < sb_deadline[link])
          sb_deadline[link] = deadline;
      end
      default: sb_state[link] = SB_IDLE;
    endcase
  endtask

  // TARGET of the schedule a link delivers on, which bounds how long words
  // already read keep arriving after a stop
  function automatic int unsigned running_target(int unsigned link);
    if (sb_state[link] == SB_RUN || sb_state[link] == SB_STOPPING)
      return sb_current[link].target;
    return 0;
  endfunction

  function automatic bit sb_settled(logic [3:0] mask);
    for (int unsigned link = 0; link < LINKS; link++)
      if (mask[link] && (sb_state[link] == SB_PENDING || sb_state[link] == SB_STOPPING))
        return 0;
    return 1;
  endfunction

  // Wait until every link in the mask has opened or failed to
  task automatic wait_settled(logic [3:0] mask, longint limit_edges);
    longint limit;
    limit = core_edge + limit_edges;
    while (!sb_settled(mask) && core_edge < limit)
      @(negedge core_clk);
    if (!sb_settled(mask))
      fail($sformatf("links %b not settled after %0d cycles", mask, limit_edges));
  endtask

  task automatic expect_running(logic [3:0] mask);
    for (int unsigned link = 0; link < LINKS; link++)
      if (mask[link] && sb_state[link] != SB_RUN)
        fail($sformatf("link %0d is %s, expected running", link, state_name(sb_state[link])));
  endtask

  task automatic expect_quiet(logic [3:0] mask);
    for (int unsigned link = 0; link < LINKS; link++)
      if (mask[link] && sb_state[link] != SB_IDLE)
        fail($sformatf("link %0d is %s, expected stopped", link, state_name(sb_state[link])));
  endtask

  // Throughput over whole 17-cycle groups since each link opened
  function automatic real words_per_17(logic [3:0] mask);
    real least;
    real value;
    least = 1.0e9;
    for (int unsigned link = 0; link < LINKS; link++) begin
      if (!mask[link])
        continue;
      value = (sb_blocks[link] == 0) ? 0.0 : real'(sb_block_words[link]) / real'(sb_blocks[link]);
      if (value < least)
        least = value;
    end
    return least;
  endfunction

  // AHB-Lite master

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // Transfers are made by one driver process, which also checks the
  // response; callers hand it a request. A request without alignment
  // starts in the cycle that the caller stands in (just after a falling
  // hclk edge). The driver returns at the falling edge of the last
  // data-phase cycle, so a following request is pipelined behind it.
  localparam int BUS_RAW = 0;
  localparam int BUS_READ = 1;
  localparam int BUS_WRITE = 2;
  localparam int BUS_EXPECT = 3;
  localparam int BUS_ERROR = 4;
  localparam int BUS_READ3 = 5;

  bit bus_pending = 0;
  int bus_kind;
  bit bus_align;
  bit bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic [2:0] bus_size;
  logic [31:0] bus_expected;
  logic [31:0] bus_mask;
  string bus_what;
  logic [31:0] bus_read_data;
  bit bus_error;
  int bus_address_waits;
  int bus_data_waits;
  logic [11:0] bus_read3_address [3];
  logic [31:0] bus_read3_data [3];

  // Three reads back to back: each address phase lies in the data phase of
  // the read before, so the data are sampled at three hclk edges in a row.
  // Every read must answer OKAY without a wait state.
  task automatic bus_read3();
    @(negedge hclk);
    for (int index = 0; index <= 3; index++) begin
      if (index < 3) begin
        hsel = 1'b1;
        haddr = bus_read3_address[index];
        htrans = HTRANS_NONSEQ;
        hwrite = 1'b0;
        hsize = HSIZE_WORD;
      end else begin
        hsel = 1'b0;
        haddr = ~bus_read3_address[2];
        htrans = HTRANS_IDLE;
      end
      #10ps;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("pipelined read of %h: hreadyout %b hresp %b in the %s", bus_read3_address[index > 0 ? index - 1 : 0],
                       hreadyout, hresp, index > 0 ? "data phase" : "address phase"));
      if (index > 0) begin
        bus_read3_data[index - 1] = hrdata;
        if ($isunknown(hrdata))
          fail($sformatf("pipelined read of %h returned %h", bus_read3_address[index - 1], hrdata));
      end
      if (index < 3)
        @(negedge hclk);
    end
  endtask

  initial begin : bus_driver
    forever begin
      wait (bus_pending);
      if (bus_kind == BUS_READ3) begin
        bus_read3();
        bus_pending = 1'b0;
        continue;
      end
      if (bus_align)
        @(negedge hclk);
      hsel = 1'b1;
      haddr = bus_address;
      htrans = HTRANS_NONSEQ;
      hwrite = bus_write;
      hsize = bus_size;
      bus_address_waits = 0;
      bus_data_waits = 0;
      #10ps;
      while (hready !== 1'b1 && bus_address_waits <= 200) begin
        @(negedge hclk);
        #10ps;
        bus_address_waits++;
      end
      // Move the address away in the data phase, so that a slave that
      // reads it there answers wrongly
      @(negedge hclk);
      hsel = 1'b0;
      haddr = ~bus_address;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hwdata = bus_write ? bus_write_data : 32'h0;
      #10ps;
      while (hreadyout !== 1'b1 && bus_data_waits <= 200) begin
        @(negedge hclk);
        #10ps;
        bus_data_waits++;
      end
      bus_read_data = hrdata;
      bus_error = (hresp === 1'b1);
      bus_check();
      bus_pending = 1'b0;
    end
  end

  task automatic bus_check();
    string access;
    access = $sformatf("%s %s of %h", bus_what, bus_write ? "write" : "read", bus_address);
    if (bus_address_waits > 200 || bus_data_waits > 200)
      fail($sformatf("%s never completed", access));
    else if (bus_kind != BUS_RAW) begin
      if (!bus_error && bus_data_waits != 0)
        fail($sformatf("%s: OKAY after %0d wait states", access, bus_data_waits));
      if (bus_error && bus_data_waits != 1)
        fail($sformatf("%s: ERROR in %0d cycles, expected two", access, bus_data_waits + 1));
      if (bus_kind == BUS_ERROR && !bus_error)
        fail($sformatf("%s size %0d answered OKAY, expected ERROR", access, bus_size));
      if (bus_kind != BUS_ERROR && bus_error)
        fail($sformatf("%s answered ERROR", access));
      if ((bus_kind == BUS_READ || bus_kind == BUS_EXPECT) && !bus_error && $isunknown(bus_read_data))
        fail($sformatf("%s returned %h", access, bus_read_data));
      if (bus_kind == BUS_EXPECT && !bus_error && (bus_read_data & bus_mask) !== (bus_expected & bus_mask))
        fail($sformatf("%s reads %h, expected %h under mask %h", access, bus_read_data, bus_expected, bus_mask));
    end
  endtask

  // Protocol monitor: hreadyout high in reset, low for two cycles after,
  // zero-wait OKAY otherwise, and the two-cycle ERROR response
  int reset_edges = 0;
  bit monitor_on = 0;
  logic previous_ready = 1'b1;
  logic previous_response = 1'b0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      reset_edges <= 0;
    else if (reset_edges < 1000)
      reset_edges <= reset_edges + 1;
  end

  always @(negedge hclk) begin
    #5ps;
    if (monitor_on && !finishing) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq))
        fail("hreadyout, hresp or irq unknown");
      else if (hresetn !== 1'b1 || reset_edges == 0) begin
        if (hreadyout !== 1'b1)
          fail("hreadyout low while hresetn is low");
      end else if (reset_edges <= 2) begin
        if (hreadyout !== 1'b0)
          fail($sformatf("hreadyout high in cycle %0d after hresetn rose", reset_edges));
      end else begin
        if (hreadyout === 1'b0 && hresp !== 1'b1)
          fail("wait state without an ERROR response");
        if (hresp === 1'b1 && hreadyout === 1'b1 && !(previous_response === 1'b1 && previous_ready === 1'b0))
          fail("ERROR response without its first cycle");
        if (previous_response === 1'b1 && previous_ready === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail("ERROR response not completed in its second cycle");
      end
      previous_ready = hreadyout;
      previous_response = hresp;
    end
  end

  // Count hclk cycles with irq high
  int irq_high_cycles = 0;

  always @(negedge hclk)
    if (irq === 1'b1)
      irq_high_cycles++;

  // Cases
  // Module tasks are inlined at every call site when the bench is
  // verilated, so the sequencing lives in a class, whose methods are
  // compiled once.

  class dla_tb_cases;

    // Configuration held by the registers
    logic [31:0] cfg_ctrl;
    logic [31:0] cfg_frame;
    logic [31:0] cfg_latency;
    logic [31:0] cfg_window;
    logic [31:0] cfg_open;

    function automatic int unsigned cfg_target();
      return cfg_latency[8:0];
    endfunction

    function automatic int unsigned cfg_margin();
      return cfg_latency[19:16];
    endfunction

    function automatic int unsigned cfg_syncs();
      return cfg_open[7:0];
    endfunction

    function automatic bit cfg_half();
      return cfg_ctrl[CTRL_RATE];
    endfunction

    function automatic logic [3:0] cfg_links();
      return cfg_ctrl[CTRL_EN] ? cfg_ctrl[CTRL_LINK_EN +: 4] : 4'b0000;
    endfunction

    function automatic logic [31:0] latency_value(int unsigned target, int unsigned margin);
      return {12'h0, margin[3:0], 7'h0, target[8:0]};
    endfunction

    function automatic logic [31:0] frame_value(int unsigned k, int unsigned bound);
      return {16'h0, bound[7:0], k[7:0]};
    endfunction

    function automatic logic [31:0] window_value(int unsigned low, int unsigned high);
      return {19'h0, high[4:0], 3'h0, low[4:0]};
    endfunction

    task automatic bus_request(int kind, bit align, bit write, logic [11:0] address, logic [31:0] data,
                               logic [2:0] size, logic [31:0] expected, logic [31:0] mask, string what);
      bus_kind = kind;
      bus_align = align;
      bus_write = write;
      bus_address = address;
      bus_write_data = data;
      bus_size = size;
      bus_expected = expected;
      bus_mask = mask;
      bus_what = what;
      bus_pending = 1'b1;
      wait (!bus_pending);
    endtask

    // Unchecked transfer, for the cycle-exact cases
    task automatic ahb_transfer(bit align, bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                                output logic [31:0] read_data, output bit error,
                                output int address_waits, output int data_waits);
      bus_request(BUS_RAW, align, write, address, data, size, 32'h0, 32'h0, "");
      read_data = bus_read_data;
      error = bus_error;
      address_waits = bus_address_waits;
      data_waits = bus_data_waits;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      bus_request(BUS_WRITE, 1'b1, 1'b1, address, data, HSIZE_WORD, 32'h0, 32'h0, "");
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      bus_request(BUS_READ, 1'b1, 1'b0, address, 32'h0, HSIZE_WORD, 32'h0, 32'h0, "");
      data = bus_read_data;
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      bus_request(BUS_EXPECT, 1'b1, 1'b0, address, 32'h0, HSIZE_WORD, expected, mask, what);
    endtask

    task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
      bus_request(BUS_ERROR, 1'b1, write, address, 32'hFFFF_FFFF, size, 32'h0, 32'h0, what);
    endtask

    task automatic cfg_write(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_CTRL: cfg_ctrl = data & CTRL_MASK;
        REG_FRAME: cfg_frame = data & FRAME_MASK;
        REG_LATENCY: cfg_latency = data & LATENCY_MASK;
        REG_WINDOW: cfg_window = data & WINDOW_MASK;
        REG_OPEN: cfg_open = data & OPEN_MASK;
        default: ;
      endcase
      reg_write(address, data);
    endtask

    task automatic cfg_reset_values();
      cfg_ctrl = CTRL_RESET;
      cfg_frame = FRAME_RESET;
      cfg_latency = LATENCY_RESET;
      cfg_window = WINDOW_RESET;
      cfg_open = OPEN_RESET;
    endtask

    // Wait until no transfer waits and the core domain is ready
    task automatic wait_config_done();
      logic [31:0] status;
      for (int attempt = 0; attempt < 400; attempt++) begin
        reg_read(REG_CFG_STATUS, status);
        if (!status[CFG_PENDING] && status[CFG_CORE_READY])
          return;
      end
      fail("configuration transfer never completed (CFG_STATUS)");
    endtask

    // Writes that start a training are made early in a sync period and must
    // be confirmed before the next sync, so the start sync is known exactly.
    longint window_index;
    longint window_begin_edge;

    task automatic window_begin();
      longint index;
      index = sync_after(core_edge);
      if (index < sync_from)
        fail("bench: window opened while syncs are off");
      wait_edge(sync_edge(index) + WINDOW_LEAD);
      window_index = index;
      window_begin_edge = core_edge;
    endtask

    task automatic window_end(output longint start_index);
      wait_config_done();
      if (core_edge >= sync_edge(window_index + 1))
        fail($sformatf("configuration transfer took %0d cycles, past the next sync; start sync unknown",
                       core_edge - window_begin_edge));
      start_index = window_index + 1;
      note($sformatf("configuration confirmed %0d cycles after the window opened", core_edge - window_begin_edge));
    endtask

    task automatic wait_snapshot();
      hclk_cycles(SNAPSHOT_HCLK);
    endtask

    // Trainings

    int unsigned trained_arrival [LINKS];
    int unsigned trained_release [LINKS];
    int unsigned trained_pad [LINKS];
    int unsigned trained_occupancy [LINKS];

    task automatic expect_training(logic [3:0] mask, longint start_index);
      for (int unsigned link = 0; link < LINKS; link++)
        if (mask[link])
          sb_expect_open(link, start_index, cfg_syncs(), cfg_target(), cfg_half());
      note($sformatf("training of links %b starts at sync %0d, open sync %0d, TARGET %0d, %s rate",
                     mask, start_index, open_sync(start_index, cfg_syncs()), cfg_target(),
                     cfg_half() ? "half" : "full"));
    endtask

    // Write a register that starts a training, inside a window
    task automatic train_with(logic [11:0] address, logic [31:0] data, logic [3:0] mask, output longint start_index);
      window_begin();
      cfg_write(address, data);
      window_end(start_index);
      expect_training(mask, start_index);
    endtask

    task automatic wait_open(logic [3:0] mask);
      wait_settled(mask, sync_edge(cfg_syncs() + 4));
      expect_running(mask);
    endtask

    // Registers of a running link against the training rules
    task automatic check_running(int unsigned link);
      logic [31:0] status;
      logic [31:0] train;
      logic [31:0] track;
      int arrival;
      int release_cycles;
      int pad;
      reg_read(link_reg(link, REG_LINK_STATUS), status);
      reg_read(link_reg(link, REG_LINK_TRAIN), train);
      reg_read(link_reg(link, REG_LINK_TRACK), track);
      arrival = train[7:0];
      release_cycles = train[15:8];
      pad = train[22:16];
      if (status[3:0] != ST_RUN || !status[4] || !status[5] || status[15:8] != 0)
        fail($sformatf("link %0d LINK_STATUS %h, expected RUN, locked, open, no flags", link, status));
      if (release_cycles != release_offset(arrival, cfg_margin()))
        fail($sformatf("link %0d RELEASE %0d is not ARRIVAL %0d + MARGIN %0d", link, release_cycles, arrival, cfg_margin()));
      if (pad != pad_of(cfg_target(), release_cycles))
        fail($sformatf("link %0d PAD %0d is not TARGET %0d - RELEASE %0d - 8", link, pad, cfg_target(), release_cycles));
      if (!arrival_ok(arrival, cfg_frame[15:8]))
        fail($sformatf("link %0d ARRIVAL %0d above ARRIVAL_BOUND %0d", link, arrival, cfg_frame[15:8]));
      if (track[24:16] != cfg_target())
        fail($sformatf("link %0d MESH_ARRIVAL %0d, expected TARGET %0d", link, track[24:16], cfg_target()));
      if (track[4:0] < cfg_window[4:0] || track[4:0] > cfg_window[12:8])
        fail($sformatf("link %0d OCCUPANCY %0d outside the window", link, track[4:0]));
      if (int'(track[4:0]) < occupancy_low(cfg_half(), cfg_margin())
          || int'(track[4:0]) > occupancy_high(cfg_half(), cfg_margin()))
        fail($sformatf("link %0d OCCUPANCY %0d, expected %0d to %0d for MARGIN %0d", link, track[4:0],
                       occupancy_low(cfg_half(), cfg_margin()), occupancy_high(cfg_half(), cfg_margin()),
                       cfg_margin()));
      if (sb_mesh_offset[link] != longint'(cfg_target()))
        fail($sformatf("link %0d start word seen at S + %0d, TARGET %0d", link, sb_mesh_offset[link], cfg_target()));
      trained_arrival[link] = arrival;
      trained_release[link] = release_cycles;
      trained_pad[link] = pad;
      trained_occupancy[link] = track[4:0];
      note($sformatf("link %0d ARRIVAL %0d RELEASE %0d PAD %0d OCCUPANCY %0d MESH_ARRIVAL %0d",
                     link, arrival, release_cycles, pad, track[4:0], track[24:16]));

      // Zero-pad latency from the observed arrival at the mesh port
      if (pad == 0 && sb_state[link] == SB_RUN) begin
        int latency;
        latency = buffer_to_mesh_cycles(int'(sb_mesh_offset[link]), release_cycles);
        note($sformatf("link %0d at pad 0: %0d cycles from the elastic-buffer read to the mesh port", link, latency));
        if (!zero_pad_set || latency > zero_pad_max)
          zero_pad_max = latency;
        zero_pad_set = 1;
      end
    endtask

    task automatic check_all_running(logic [3:0] mask);
      logic [31:0] value;
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        if (mask[link])
          check_running(link);
      if (mask == cfg_links())
        reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD with every link at TARGET");
      reg_read(REG_SYNC, value);
      if (value[16])
        fail("SYNC.OFF_PERIOD set without an off-period sync");
      check_sync_count(value);
    endtask

    // SYNC.COUNT against the syncs sent since the core reset. The snapshot
    // may be up to 64 hclk cycles old, and its transfer is allowed as long
    // again, so it may lag by the syncs of 320 ns.
    task automatic check_sync_count(logic [31:0] value);
      int unsigned sent;
      int unsigned lag;
      sent = syncs_since_reset;
      lag = int'(ceil_div(320 * NS * 17, REF_FS * period_cycles()));
      if (value[15:0] > sent[15:0] || int'(value[15:0]) + int'(lag) < int'(sent[15:0]))
        fail($sformatf("SYNC.COUNT %0d, expected %0d less at most %0d", value[15:0], sent[15:0], lag));
    endtask

    task automatic check_failed(int unsigned link, int unsigned flag, string what);
      logic [31:0] status;
      reg_read(link_reg(link, REG_LINK_STATUS), status);
      if (status[3:0] != ST_FAIL || !status[flag])
        fail($sformatf("%s: link %0d LINK_STATUS %h, expected FAIL with flag bit %0d", what, link, status, flag));
      else
        note($sformatf("%s: link %0d failed, LINK_STATUS %h", what, link, status));
    endtask

    // A failed link with exactly these flags, as bits of LINK_STATUS
    task automatic check_flags(int unsigned link, logic [15:0] flags, string what);
      logic [31:0] status;
      reg_read(link_reg(link, REG_LINK_STATUS), status);
      if (status[3:0] != ST_FAIL || status[15:8] != flags[15:8])
        fail($sformatf("%s: link %0d LINK_STATUS %h, expected FAIL with flags %h", what, link, status, flags[15:8]));
      else
        note($sformatf("%s: link %0d failed, LINK_STATUS %h", what, link, status));
    endtask

    // LINK_DOWN after a change that closed the links in down, with CTRL as
    // the bench holds it. irq must agree with IRQ_ENABLE, and a write of 1
    // clears LINK_DOWN alone.
    task automatic check_link_down(logic [3:0] down, string what);
      check_link_down_at(down, cfg_ctrl, what);
    endtask

    // The same with CTRL as it stood when the snapshot showed the change
    task automatic check_link_down_at(logic [3:0] down, logic [31:0] ctrl, string what);
      logic [31:0] expected;
      logic [31:0] enable;
      logic [31:0] status;
      logic [31:0] cleared;
      logic [31:0] unused;
      bit error;
      int address_waits;
      int data_waits;
      expected = link_down_bits(down, 4'h0, ctrl);
      wait_snapshot();
      reg_read(REG_IRQ_ENABLE, enable);
      reg_read(REG_IRQ_STATUS, status);
      if (irq !== |(status & enable))
        fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, status, enable));
      if ((status & IRQ_LINK_DOWN_MASK) != expected)
        fail($sformatf("%s: IRQ_STATUS %h, expected LINK_DOWN %b", what, status, expected[12:9]));
      else
        note($sformatf("%s: IRQ_STATUS %h, LINK_DOWN %b, irq %b", what, status, expected[12:9], irq));

      // Clear LINK_DOWN and read it back right behind the write
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b1, REG_IRQ_STATUS, IRQ_LINK_DOWN_MASK, HSIZE_WORD, unused, error, address_waits, data_waits);
      ahb_transfer(1'b0, 1'b0, REG_IRQ_STATUS, 32'h0, HSIZE_WORD, cleared, error, address_waits, data_waits);
      if ((cleared & IRQ_LINK_DOWN_MASK) != 0 || (cleared & status & ~IRQ_LINK_DOWN_MASK) != (status & ~IRQ_LINK_DOWN_MASK))
        fail($sformatf("%s: IRQ_STATUS %h after a write of 1 to LINK_DOWN, %h before", what, cleared, status));
      if (irq !== |(cleared & enable))
        fail($sformatf("%s: irq %b after LINK_DOWN cleared, IRQ_STATUS %h", what, irq, cleared));
    endtask

    // Stay in traffic for some syncs
    task automatic traffic(int unsigned syncs);
      wait_edge(sync_edge(sync_after(core_edge) + longint'(syncs)));
    endtask

    // Resets and bring-up

    // Power-up of the whole block, also in a run in progress. rx_rst_n is
    // released 10 ns before core_rst_n, or 20 ns after it with rx_last.
    // other_stopped leaves the clock of the unused rate stopped.
    task automatic power_on(bit half, int unsigned spread, bit rx_last = 1'b0, bit other_stopped = 1'b0);
      bit clocks_running;
      string order;
      string other_clock;

      // Assert every reset, and stop the syncs and PHY clocks of a run in
      // progress
      clocks_running = 0;
      for (int unsigned link = 0; link < LINKS; link++) begin
        sb_expect_stop(link, core_edge + 20);
        clocks_running |= rx_run[link][0] | rx_run[link][1];
        rx_run[link][0] = 1'b0;
        rx_run[link][1] = 1'b0;
      end
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      hresetn = 1'b0;
      sync_from = 64'h7FFF_FFFF_FFFF;
      wait_fs(clocks_running ? 3 * HALF_FS : NS);

      // Start the PHY
      for (int unsigned link = 0; link < LINKS; link++) begin
        phy_half[link] = half;
        phy_draw(link, half, spread < DESKEW_DEPTH ? spread : int'(rand_below(DESKEW_DEPTH)));
        phy_up_fs[link] = 0;
        rx_period[link][0] = FULL_FS;
        rx_period[link][1] = HALF_FS;
        rx_phase[link][0] = rand_below(FULL_FS);
        rx_phase[link][1] = rand_below(HALF_FS);
        rx_run[link][half] = 1'b1;
        rx_run[link][!half] = !other_stopped;
        note($sformatf("PHY %s", phy_text(link)));
      end
      wait_fs(60 * NS);
      checks_on = 1;
      monitor_on = 1;

      // Release the resets, hresetn last
      if (rx_last) begin
        core_rst_n = 1'b1;
        wait_fs(20 * NS);
        rx_rst_n = 1'b1;
      end else begin
        rx_rst_n = 1'b1;
        wait_fs(10 * NS);
        core_rst_n = 1'b1;
      end
      order = rx_last ? "after" : "before";
      other_clock = other_stopped ? "stopped" : "running";
      note($sformatf("power-up: rx_rst_n released %s core_rst_n, rx_%s_clk %s", order, half ? "full" : "half",
                     other_clock));
      @(negedge hclk);
      hresetn = 1'b1;
      hclk_cycles(4);
      cfg_reset_values();
    endtask

    // Program every register with the link enables off, start the syncs,
    // then enable and train
    task automatic bring_up(logic [31:0] ctrl, logic [31:0] frame, logic [31:0] latency,
                            logic [31:0] window, logic [31:0] open, logic [31:0] irq_enable);
      longint start_index;
      wait_config_done();
      cfg_write(REG_FRAME, frame);
      cfg_write(REG_LATENCY, latency);
      cfg_write(REG_WINDOW, window);
      cfg_write(REG_OPEN, open);
      reg_write(REG_IRQ_ENABLE, irq_enable);
      cfg_write(REG_CTRL, ctrl & ~32'h1);
      wait_config_done();
      if (sync_from > sync_after(core_edge) + 1)
        sync_from = sync_after(core_edge) + 1;
      wait_edge(sync_edge(sync_from) + 1);
      train_with(REG_CTRL, ctrl, ctrl[CTRL_LINK_EN +: 4], start_index);
      wait_open(cfg_links());
      check_all_running(cfg_links());
    endtask

    // ARRIVAL_BOUND is an 8-bit field, so long frames take its largest value
    function automatic logic [31:0] default_frame();
      return frame_value(k_run, sync_period(k_run) - 16 > 255 ? 255 : sync_period(k_run) - 16);
    endfunction

    function automatic logic [31:0] ctrl_value(bit half, bit auto_retrain, logic [3:0] links);
      logic [31:0] value;
      value = 32'h0;
      value[CTRL_EN] = 1'b1;
      value[CTRL_LINK_EN +: 4] = links;
      value[CTRL_RATE] = half;
      value[CTRL_AUTO_RETRAIN] = auto_retrain;
      return value;
    endfunction

    // Retrain the given links by RETRAIN, inside a window
    task automatic retrain(logic [3:0] mask);
      longint start_index;
      window_begin();
      reg_write(REG_RETRAIN, {28'h0, mask});
      window_end(start_index);
      expect_training(mask, start_index);
      wait_open(mask);
    endtask

    // Switch the rate under traffic; the PHY stops the old clock at a random
    // time up to one and a half sync periods after the request. A spread of
    // DESKEW_DEPTH draws each link's lane skew below it.
    task automatic rate_switch(bit half, bit with_retrain, int unsigned spread);
      longint start_index;
      longint request_fs;
      logic [31:0] ctrl;
      ctrl = cfg_ctrl;
      ctrl[CTRL_RATE] = half;
      window_begin();
      request_fs = now_fs();
      cfg_write(REG_CTRL, ctrl);
      if (with_retrain)
        reg_write(REG_RETRAIN, {28'h0, cfg_links()});
      for (int unsigned link = 0; link < LINKS; link++) begin
        fork
          automatic int unsigned switched = link;
          automatic longint delay = rand_below(period_cycles() * 3 / 2) * REF_FS / 17;
          automatic int unsigned link_spread = spread < DESKEW_DEPTH ? spread : int'(rand_below(DESKEW_DEPTH));
          phy_switch(switched, half, delay, link_spread);
        join_none
      end
      window_end(start_index);
      expect_training(cfg_links(), start_index);
      note($sformatf("rate switch to %s requested at %0.3f ns", half ? "half" : "full", real'(request_fs) / 1.0e6));
      wait_open(cfg_links());
      check_all_running(cfg_links());
    endtask

    // Release core_rst_n early in a sync period, make the first-cycle access
    // and find the start sync of the retraining that follows
    task automatic core_reset_pulse(logic [3:0] running, bit write_during, output longint start_index);
      logic [31:0] data;
      bit error;
      longint release_index;
      longint release_edge;
      for (int unsigned link = 0; link < LINKS; link++)
        if (running[link])
          sb_expect_stop(link, core_edge + 20);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      note("core_rst_n asserted");
      wait_fs(24 * NS);

      // Core registers answer ERROR while the core domain is in reset
      expect_error(1'b0, REG_SYNC, HSIZE_WORD, "core reset");
      expect_error(1'b0, REG_SKEW, HSIZE_WORD, "core reset");
      expect_error(1'b0, link_reg(1, REG_LINK_STATUS), HSIZE_WORD, "core reset");
      reg_read(REG_CFG_STATUS, data);
      if (data[CFG_CORE_READY])
        fail("CFG_STATUS.CORE_READY set during core reset");
      reg_expect(REG_CTRL, cfg_ctrl, CTRL_MASK, "CTRL during core reset");
      if (write_during) begin
        logic [31:0] open;
        open = cfg_open;
        open[7:0] = cfg_syncs() + 2;
        cfg_write(REG_OPEN, open);
        note($sformatf("OPEN.SYNCS set to %0d during core reset", cfg_syncs()));
      end

      // Release early in a sync period
      release_index = sync_after(core_edge);
      wait_edge(sync_edge(release_index) + WINDOW_LEAD);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_edge = core_edge;
      note("core_rst_n released");
      @(posedge hclk);
      @(negedge hclk);
      begin
        int address_waits;
        int data_waits;
        ahb_transfer(1'b0, 1'b0, link_reg(0, REG_LINK_STATUS), 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
        if (!error)
          fail("core register read in the first cycle after core_rst_n answered OKAY before CORE_READY");
      end
      wait_config_done();
      if (core_edge >= sync_edge(release_index + 1))
        fail($sformatf("core domain ready and configured %0d cycles after core_rst_n, past the next sync",
                       core_edge - release_edge));
      start_index = release_index + 1;
      reg_read(link_reg(0, REG_LINK_STATUS), data);
    endtask

    // Pulse rx_rst_n early in a sync period, with the first-cycle access
    task automatic rx_reset_pulse(logic [3:0] running, longint deadline_cycles);
      logic [31:0] data;
      bit error;
      int address_waits;
      int data_waits;
      window_begin();
      for (int unsigned link = 0; link < LINKS; link++)
        if (running[link])
          sb_expect_stop(link, core_edge + deadline_cycles);
      rx_rst_n = 1'b0;
      note("rx_rst_n asserted");
      wait_fs(9 * NS);
      rx_rst_n = 1'b1;
      note("rx_rst_n released");
      @(posedge hclk);
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b0, link_reg(2, REG_LINK_STATUS), 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
      if (error)
        fail("core register read in the first cycle after rx_rst_n answered ERROR");
    endtask

    // Hold rx_rst_n past the lag of the status snapshot, and read LOCK of
    // every link before the release: the lanes unlock with the write side,
    // although its stopped clock leaves the lock registers as they were
    task automatic rx_reset_held(logic [3:0] running, longint deadline_cycles);
      logic [31:0] status;
      logic [31:0] data;
      bit error;
      int address_waits;
      int data_waits;
      window_begin();
      for (int unsigned link = 0; link < LINKS; link++)
        if (running[link])
          sb_expect_stop(link, core_edge + deadline_cycles);
      rx_rst_n = 1'b0;
      note("rx_rst_n asserted");
      wait_fs(LOCK_PATH_FS + SNAPSHOT_LAG_FS);
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_read(link_reg(link, REG_LINK_STATUS), status);
        if (status[4])
          fail($sformatf("link %0d LINK_STATUS %h, LOCK while rx_rst_n is low", link, status));
      end
      rx_rst_n = 1'b1;
      note("rx_rst_n released");
      @(posedge hclk);
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b0, link_reg(2, REG_LINK_STATUS), 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
      if (error)
        fail("core register read in the first cycle after rx_rst_n answered ERROR");
    endtask

    // Pulse hresetn, and make a write in the first cycle after it that must
    // be held for two cycles and then land
    task automatic hclk_reset_pulse(logic [31:0] irq_enable);
      logic [31:0] data;
      bit error;
      int address_waits;
      int data_waits;
      @(negedge hclk);
      hresetn = 1'b0;
      note("hresetn asserted");
      hclk_cycles(6);
      if (irq !== 1'b0)
        fail("irq high during hresetn");
      hresetn = 1'b1;
      note("hresetn released");
      @(posedge hclk);
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b1, REG_IRQ_ENABLE, irq_enable, HSIZE_WORD, data, error, address_waits, data_waits);
      if (error || address_waits != 2 || data_waits != 0)
        fail($sformatf("first access after hresetn: error %0d, %0d address waits (expected 2), %0d data waits",
                       error, address_waits, data_waits));
      cfg_reset_values();
      core_ready_rule("after hresetn");
      reg_expect(REG_IRQ_ENABLE, irq_enable, IRQ_MASK, "write in the first cycle after hresetn");
      reg_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after hresetn");
      reg_expect(REG_FRAME, FRAME_RESET, 32'hFFFF_FFFF, "FRAME after hresetn");
      reg_expect(REG_LATENCY, LATENCY_RESET, 32'hFFFF_FFFF, "LATENCY after hresetn");
      reg_expect(REG_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, "WINDOW after hresetn");
      reg_expect(REG_OPEN, OPEN_RESET, 32'hFFFF_FFFF, "OPEN after hresetn");
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
      reg_expect(REG_CFG_STATUS, 32'h0, 32'h1 << CFG_PENDING, "CFG_STATUS.PENDING after hresetn");
    endtask

    // A core register answers ERROR exactly while CORE_READY reads 0, so a
    // read between two CFG_STATUS reads must agree with them
    task automatic core_ready_rule(string what);
      logic [31:0] before_status;
      logic [31:0] after_status;
      logic [31:0] data;
      bit error;
      int address_waits;
      int data_waits;
      reg_read(REG_CFG_STATUS, before_status);
      ahb_transfer(1'b1, 1'b0, REG_SYNC, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
      reg_read(REG_CFG_STATUS, after_status);
      if (before_status[CFG_CORE_READY] && error)
        fail($sformatf("%s: SYNC answered ERROR with CORE_READY already set", what));
      if (!after_status[CFG_CORE_READY] && !error)
        fail($sformatf("%s: SYNC answered OKAY before CORE_READY", what));
      note($sformatf("%s: CORE_READY %0d then %0d, SYNC read %s", what, before_status[CFG_CORE_READY],
                     after_status[CFG_CORE_READY], error ? "ERROR" : "OKAY"));
    endtask

    // Rewrite the registers after hresetn, CTRL first with the running
    // value, so that the core keeps running
    task automatic restore_config(logic [31:0] ctrl, logic [31:0] frame, logic [31:0] latency,
                                  logic [31:0] window, logic [31:0] open);
      cfg_write(REG_CTRL, ctrl);
      cfg_write(REG_FRAME, frame);
      cfg_write(REG_LATENCY, latency);
      cfg_write(REG_WINDOW, window);
      cfg_write(REG_OPEN, open);
      wait_config_done();
    endtask

    // Cases

    task automatic case_begin(string name);
      note($sformatf("CASE %s", name));
    endtask

    // Sustained traffic on all four links
    task automatic run_workload(bit half);
      case_begin(half ? "half-rate workload" : "full-rate workload");
      power_on(half, 3);
      bring_up(ctrl_value(half, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h0F0);
      if (irq !== 1'b1)
        fail("irq low with LINK_UP set and enabled");
      for (int unsigned round = 0; round < 4; round++) begin
        traffic(8);
        wait_snapshot();

        // The occupancy at the release check stays put, sync after sync
        for (int unsigned link = 0; link < LINKS; link++) begin
          logic [31:0] track;
          track = 32'h0;
          track[24:16] = cfg_target();
          track[4:0] = trained_occupancy[link];
          reg_expect(link_reg(link, REG_LINK_TRACK), track, 32'h01FF_001F, "LINK_TRACK in sustained traffic");
        end
      end
      expect_running(4'hF);
      if (half) begin
        figure_half = words_per_17(4'hF);
        figure_half_set = 1;
      end else begin
        figure_full = words_per_17(4'hF);
        figure_full_set = 1;
      end
      note($sformatf("%0d whole 17-cycle groups on link 0, %0.3f words per group at the least",
                     sb_blocks[0], words_per_17(4'hF)));
      if (words_per_17(4'hF) < (half ? 8.0 : 16.0))
        fail("throughput below the read pattern");
    endtask

    // Pads 0, 1, 126 and 127, and pads just outside the range
    task automatic run_pads();
      int unsigned release_min;
      int unsigned release_max;
      int unsigned wanted [4] = '{0, 1, 126, 127};
      int unsigned period_targets [2] = '{0, 2};
      int unsigned low;
      int unsigned high;
      case_begin("training and release");
      power_on(1'b0, 3);
      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h0);
      traffic(4);
      release_min = 255;
      release_max = 0;
      for (int unsigned link = 0; link < LINKS; link++) begin
        if (trained_release[link] < release_min)
          release_min = trained_release[link];
        if (trained_release[link] > release_max)
          release_max = trained_release[link];
      end

      foreach (wanted[index]) begin
        int unsigned target;
        logic [3:0] opens;
        case_begin($sformatf("pad %0d", wanted[index]));
        target = (wanted[index] < 64 ? release_max : release_min) + 8 + wanted[index];
        cfg_write(REG_LATENCY, latency_value(target, cfg_margin()));
        opens = 4'h0;
        for (int unsigned link = 0; link < LINKS; link++)
          opens[link] = pad_ok(pad_of(target, trained_release[link]));
        retrain_expecting(opens, FLAG_PAD_ERR);
        for (int unsigned link = 0; link < LINKS; link++)
          if (opens[link] && trained_release[link] == (wanted[index] < 64 ? release_max : release_min)
              && trained_pad[link] != wanted[index])
            fail($sformatf("link %0d reached pad %0d, not %0d", link, trained_pad[link], wanted[index]));
        traffic(4);
        if (wanted[index] == 0)
          idle_links_at_short_target();
      end

      case_begin("pad -1 and 128 fail with PAD_ERR");
      cfg_write(REG_LATENCY, latency_value(release_max + 7, cfg_margin()));
      retrain_expecting(pads_in_range(release_max + 7), FLAG_PAD_ERR);
      cfg_write(REG_LATENCY, latency_value(release_min + 8 + 128, cfg_margin()));
      retrain_expecting(pads_in_range(release_min + 8 + 128), FLAG_PAD_ERR);
      traffic(2);

      // Start words reach the mesh port at or just after the next sync, so
      // the skew tracker must pair each one with the sync before
      foreach (period_targets[index]) begin
        case_begin($sformatf("TARGET of one sync period and %0d cycles", period_targets[index]));
        cfg_write(REG_LATENCY, latency_value(sync_period(k_run) + period_targets[index], cfg_margin()));
        retrain(4'hF);
        check_all_running(4'hF);
        traffic(2);
      end

      // Windows that end one word below and start one word above the
      // occupancy that MARGIN gives fail at the first release, and a window
      // of that occupancy alone opens every link
      case_begin("release check one word outside the window");
      low = occupancy_low(cfg_half(), cfg_margin());
      high = occupancy_high(cfg_half(), cfg_margin());
      cfg_write(REG_WINDOW, window_value(1, low - 1));
      retrain_expecting(4'h0, FLAG_WINDOW);
      cfg_write(REG_WINDOW, window_value(high + 1, 31));
      retrain_expecting(4'h0, FLAG_WINDOW);
      case_begin($sformatf("window of %0d to %0d words", low, high));
      cfg_write(REG_WINDOW, window_value(low, high));
      retrain_expecting(4'hF, FLAG_WINDOW);
      traffic(2);
    endtask

    // SPREAD is taken over the running links alone. TARGET is below 64
    // here, so an idle link must drop out of both extremes, whatever value
    // stands in for it.
    task automatic idle_links_at_short_target();
      logic [3:0] idle_sets [2] = '{4'h5, 4'hA};
      longint start_index;
      foreach (idle_sets[index]) begin
        logic [3:0] idle;
        idle = idle_sets[index];
        case_begin($sformatf("links %b idle beside links at TARGET %0d", idle, cfg_target()));
        for (int unsigned link = 0; link < LINKS; link++)
          if (idle[link])
            sb_expect_stop(link, core_edge + 300 + longint'(cfg_target()));
        cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, ~idle));
        wait_config_done();
        wait_settled(idle, 500);
        expect_quiet(idle);
        traffic(2);
        expect_running(~idle);
        wait_snapshot();
        reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD with idle links beside links at a short TARGET");
        train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), idle, start_index);
        wait_open(idle);
        check_all_running(4'hF);
      end
    endtask

    function automatic logic [3:0] pads_in_range(int unsigned target);
      logic [3:0] mask;
      for (int unsigned link = 0; link < LINKS; link++)
        mask[link] = pad_ok(pad_of(target, trained_release[link]));
      return mask;
    endfunction

    // Retrain every link; those in opens must open, the rest must fail with
    // the flag and stay quiet
    task automatic retrain_expecting(logic [3:0] opens, int unsigned flag);
      longint start_index;
      window_begin();
      reg_write(REG_RETRAIN, 32'hF);
      window_end(start_index);
      expect_training(opens, start_index);
      for (int unsigned link = 0; link < LINKS; link++)
        if (!opens[link])
          sb_expect_stop(link, sync_edge(start_index) + longint'(running_target(link)) + 40);
      wait_open(opens);
      wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 17 * 4);
      expect_quiet(~opens);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        if (opens[link])
          check_running(link);
        else
          check_failed(link, flag, "training outside its limits");

      // SPREAD is taken over the running links alone, so a failed link adds
      // nothing to it, even where TARGET is short
      if (opens != 4'h0)
        reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD with failed links beside links at TARGET");
    endtask

    // First delivered frame against lock time, and the deskew limit
    task automatic run_lockstep();
      longint first_offset [LINKS];
      longint start_index;
      case_begin($sformatf("lane skew %0d words trains", DESKEW_DEPTH - 1));
      power_on(1'b0, DESKEW_DEPTH - 1);
      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h0);
      traffic(6);
      for (int unsigned link = 0; link < LINKS; link++)
        first_offset[link] = sb_first_frame[link] - sb_start_index[link];

      case_begin("first delivered frame does not depend on lock time");
      disable_links(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        phy_restart(link, 1'b0, link, 1'b1, 0);

      // The PHY comes up four frames into the training, so lock comes late
      window_begin();
      for (int unsigned link = 0; link < LINKS; link++)
        phy_up_fs[link] = core_rise_fs(sync_edge(window_index + 5));
      cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF));
      window_end(start_index);
      expect_training(4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      for (int unsigned link = 0; link < LINKS; link++) begin
        note($sformatf("link %0d first frame at start sync + %0d, before + %0d", link,
                       sb_first_frame[link] - sb_start_index[link], first_offset[link]));
        if (sb_first_frame[link] - sb_start_index[link] != first_offset[link])
          fail($sformatf("link %0d first delivered frame moved with lock time", link));
      end
      traffic(4);

      case_begin($sformatf("lane skew %0d words never locks", DESKEW_DEPTH));
      disable_links(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        phy_restart(link, 1'b0, link == 2 ? DESKEW_DEPTH : DESKEW_DEPTH - 1, 1'b1, 0);
      window_begin();
      cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF));
      window_end(start_index);
      expect_training(4'hB, start_index);
      wait_open(4'hB);
      wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 17 * 4);
      expect_quiet(4'h4);
      wait_snapshot();
      check_failed(2, FLAG_LATE, "lane skew beyond the deskew depth");
      reg_expect(link_reg(2, REG_LINK_STATUS), 32'h0, 32'h10, "LOCK of the over-skewed link");
      for (int unsigned link = 0; link < LINKS; link++)
        if (link != 2)
          check_running(link);
      check_link_down_at(4'hF, cfg_ctrl & ~32'h1, "CTRL.EN cleared");
      traffic(4);

      case_begin("a link that never opened sets no LINK_DOWN");
      disable_links(4'hB);
      check_link_down(4'hB, "CTRL.EN cleared with link 2 failed before it opened");

      case_begin("every lane trains at eight bit offsets");
      every_offset(4'h0);

      case_begin("false markers are ignored once a lane is locked");
      false_markers();

      case_begin("PHY clocks stopped through the hold, and a bit slip across a stop during lock");
      phy_clock_stops();

      case_begin("links with one PHY pass every step together, to the cycle");
      twin_steps();
    endtask

    // Links 0 and 1 get one PHY, twins, and link 2 the same PHY
    // TWIN_LEAD_FS earlier. That is less than a core cycle, so each of
    // link 2's crossings into the core domain comes in the same cycle as
    // the twins' or one cycle before, and link 2 passes each step in the
    // same cycle or one cycle earlier. Every training polls LINK_STATUS of
    // links 2, 0 and 1 by three pipelined reads at three hclk edges in a
    // row, until link 1 reads RELEASE_WAIT. Snapshots only move forward, so
    // a read of one twin never shows an earlier step than a read of the
    // other before it, and link 2 never an earlier step than a twin read
    // before it. Three reads that show link 2 in RELEASE_WAIT and then link
    // 1 in REARM all come from the snapshot of link 1's last REARM cycle,
    // in which link 0 must read REARM too: a REARM of link 0 one cycle
    // short shows only there.
    //
    // hclk runs at exactly 2.5 ns in this case, 32 hclk cycles to 85 core
    // cycles, so the snapshots repeat with the same timing every 255 core
    // cycles. A training starts every 15 syncs (1,020 cycles), each with
    // the PHYs one core cycle later, so the end of REARM moves one cycle
    // against the snapshots in each training. This design's snapshots
    // come 18 to 21 cycles apart, so 24 trainings reach one. A second sweep half a cycle
    // later covers a phase in which link 2 would pass REARM in the twins'
    // cycle. The markers stay 16 to 39 ns after the end of the hold, away
    // from the write side's release (see the interface specification,
    // section "Training and the open sync").
    localparam longint TWIN_LEAD_FS = 64'd900_000;
    localparam longint TWIN_CORE_FS = REF_FS / 17;
    localparam longint TWIN_HCLK_FS = 64'd2_500_000;
    localparam int unsigned TWIN_MARKER_NS = 16;
    localparam int unsigned TWIN_PERIOD = 15;
    localparam int unsigned TWIN_SWEEP = 24;
    localparam int unsigned TWIN_TRAININGS = 2 * TWIN_SWEEP;

    // PHYs for a training that starts at the given sync: no lane skew,
    // every marker of links 0 and 1 the given time after the end of the
    // hold (32 core cycles after the start sync), and link 2's
    // TWIN_LEAD_FS earlier
    task automatic twin_phy(longint start_index, longint offset_fs);
      longint target;
      longint phase;
      longint words;
      for (int unsigned link = 0; link < 3; link++) begin
        rx_run[link][0] = 1'b0;
        rx_run[link][1] = 1'b0;
      end
      wait_fs(3 * HALF_FS);
      for (int unsigned link = 0; link < 3; link++) begin
        target = core_rise_fs(sync_edge(start_index) + 32) + offset_fs - (link == 2 ? TWIN_LEAD_FS : 0);
        phase = target % FULL_FS;
        words = ((target - phase) / FULL_FS - ceil_div(core_rise_fs(0) - phase, FULL_FS)) % longint'(frame_words(1'b0, k_run));
        if (words <= 0)
          words += longint'(frame_words(1'b0, k_run));
        rx_phase[link][0] = phase;
        rx_phase[link][1] = rx_phase[0][1];
        phy_latency[link] = int'(words);
        for (int unsigned lane = 0; lane < LANES; lane++) begin
          phy_skew[link][lane] = 0;
          phy_offset[link][lane] = phy_offset[0][lane];
        end
        rx_run[link][0] = 1'b1;
        rx_run[link][1] = 1'b1;
      end
    endtask

    task automatic twin_steps();
      longint start_index;
      longint limit;
      logic [31:0] status [3];
      logic [3:0] step [3];
      logic [3:0] earlier [3];
      bit have_before;
      bit covered;
      int trainings;
      longint next_start;
      int unsigned read_order [3] = '{2, 0, 1};
      disable_links(4'hF);
      hclk_period_fs = TWIN_HCLK_FS;

      // Keep the open sync past each training and allow every arrival
      cfg_write(REG_OPEN, 32'd20);
      cfg_write(REG_FRAME, frame_value(k_run, sync_period(k_run) - 1));
      wait_config_done();

      // Train links 0 to 2 every TWIN_PERIOD syncs
      covered = 0;
      trainings = 0;
      next_start = sync_after(core_edge) + 2;
      while (!covered && trainings < TWIN_TRAININGS) begin
        wait_edge(sync_edge(next_start - 2) + 20);
        twin_phy(next_start, longint'(TWIN_MARKER_NS) * NS + longint'(trainings % TWIN_SWEEP) * TWIN_CORE_FS
                             + (trainings >= TWIN_SWEEP ? TWIN_CORE_FS / 2 : 0));
        if (sync_after(core_edge) != next_start - 1)
          fail($sformatf("bench: training %0d cannot start at sync %0d", trainings + 1, next_start));
        wait_edge(sync_edge(next_start - 1) - 1);
        window_begin();
        if (trainings == 0)
          cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'h7));
        else
          reg_write(REG_RETRAIN, 32'h7);
        window_end(start_index);
        if (start_index != next_start)
          fail($sformatf("bench: training %0d started at sync %0d, expected %0d", trainings + 1, start_index, next_start));
        next_start += TWIN_PERIOD;
        trainings++;

        // Poll from past the lag of every snapshot taken before the start
        // sync
        wait_edge(sync_edge(start_index) + 200);
        limit = sync_edge(start_index + 12);
        have_before = 0;
        step[1] = ST_IDLE;
        while (step[1] != ST_RELEASE_WAIT && core_edge < limit) begin
          foreach (read_order[index])
            bus_read3_address[index] = link_reg(read_order[index], REG_LINK_STATUS);
          bus_request(BUS_READ3, 1'b0, 1'b0, 12'h0, 32'h0, HSIZE_WORD, 32'h0, 32'h0, "");
          foreach (read_order[index]) begin
            status[read_order[index]] = bus_read3_data[index];
            step[read_order[index]] = status[read_order[index]][3:0];
            if (step[read_order[index]] > ST_RELEASE_WAIT || step[read_order[index]] < ST_RESET) begin
              fail($sformatf("link %0d LINK_STATUS %h in training %0d, expected RESET to RELEASE_WAIT",
                             read_order[index], status[read_order[index]], trainings));
              return;
            end
          end
          if (step[1] < step[0]) begin
            fail($sformatf("training %0d: links 0 and 1 have one PHY, but link 0 reads STATE %0d and link 1 then STATE %0d (LINK_STATUS of links 2, 0, 1: %h %h %h)",
                           trainings, step[0], step[1], status[2], status[0], status[1]));
            return;
          end
          if (have_before && step[0] < earlier[1]) begin
            fail($sformatf("training %0d: links 0 and 1 have one PHY, but link 1 reads STATE %0d and link 0 then STATE %0d",
                           trainings, earlier[1], step[0]));
            return;
          end
          if (have_before && (step[2] < earlier[0] || step[2] < earlier[1])) begin
            fail($sformatf("training %0d: link 2 reads STATE %0d, an earlier step than links 0 and 1 read before it (STATE %0d, %0d), with less PHY latency",
                           trainings, step[2], earlier[0], earlier[1]));
            return;
          end
          if (step[2] == ST_RELEASE_WAIT && step[1] == ST_REARM && !covered) begin
            covered = 1;
            note($sformatf("training %0d: link 1's last REARM cycle read, LINK_STATUS of links 2, 0, 1: %h %h %h",
                           trainings, status[2], status[0], status[1]));
          end
          earlier = step;
          have_before = 1;
        end
        if (step[1] != ST_RELEASE_WAIT) begin
          fail($sformatf("training %0d: link 1 not in RELEASE_WAIT by sync %0d", trainings, start_index + 12));
          return;
        end
      end
      if (!covered)
        fail($sformatf("bench: no snapshot of link 1's last REARM cycle in %0d trainings", trainings));
      else
        note($sformatf("link 1's last REARM cycle read in training %0d", trainings));

      // Stop the three links before their open sync
      disable_links(4'h0);
      cfg_write(REG_FRAME, default_frame());
      cfg_write(REG_OPEN, OPEN_RESET);
      wait_config_done();
      hclk_period_fs = HCLK_FS;
    endtask

    // Stop every PHY clock while the links are idle, so each lane keeps its
    // old lock, and start a training. The clocks return two syncs later,
    // after the hold and the lock's settle time, and a lock seen low only
    // then must still count. Once every lane has seen two markers, the
    // clocks stop again for exactly one frame, and each lane comes back five
    // bits further on. A lane must drop the offset that it was confirming
    // and lock on the new one, and every link opens at its open sync.
    task automatic phy_clock_stops();
      longint start_index;
      longint restart_fs;
      longint frame;
      longint stop_fs;
      longint marker_time;
      longint earliest_fs;
      bit clear;
      disable_links(4'hF);
      for (int unsigned link = 0; link < LINKS; link++) begin
        rx_run[link][0] = 1'b0;
        rx_run[link][1] = 1'b0;
      end
      note("PHY clocks stopped with every link idle");
      train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'hF, start_index);

      // Restart the clocks after the hold and the settle time
      wait_edge(sync_edge(start_index + 2));
      for (int unsigned link = 0; link < LINKS; link++) begin
        rx_run[link][0] = 1'b1;
        rx_run[link][1] = 1'b1;
      end
      restart_fs = now_fs();
      note("PHY clocks restarted two syncs into the training");

      // Find the first frame whose markers every lane can search for
      frame = start_index + 2;
      do begin
        frame++;
        earliest_fs = 64'h7FFF_FFFF_FFFF_FFFF;
        for (int unsigned link = 0; link < LINKS; link++)
          for (int unsigned lane = 0; lane < LANES; lane++)
            if (marker_fs(link, frame, lane) < earliest_fs)
              earliest_fs = marker_fs(link, frame, lane);
      end while (earliest_fs < restart_fs + 20 * NS);

      // Stop after the markers of the frame that follows, away from every
      // link's rx edges
      stop_fs = 0;
      for (int unsigned link = 0; link < LINKS; link++)
        for (int unsigned lane = 0; lane < LANES; lane++) begin
          marker_time = marker_fs(link, frame + 1, lane);
          if (marker_time > stop_fs)
            stop_fs = marker_time;
        end
      stop_fs += 8 * NS + FULL_FS / 4;
      do begin
        clear = 1;
        for (int unsigned link = 0; link < LINKS; link++) begin
          longint position;
          position = (stop_fs - rx_phase[link][0]) % FULL_FS;
          if (position < 20_000 || position > FULL_FS - 20_000
              || (position > FULL_FS / 2 - 20_000 && position < FULL_FS / 2 + 20_000))
            clear = 0;
        end
        if (!clear)
          stop_fs += 37_000;
      end while (!clear);

      // Skip exactly one frame of words, and move every lane five bits on
      wait_until_fs(stop_fs);
      for (int unsigned link = 0; link < LINKS; link++)
        rx_run[link][0] = 1'b0;
      for (int unsigned link = 0; link < LINKS; link++)
        for (int unsigned lane = 0; lane < LANES; lane++)
          phy_offset[link][lane] = (phy_offset[link][lane] + 5) % 32;
      wait_until_fs(stop_fs + longint'(frame_words(1'b0, k_run)) * FULL_FS);
      for (int unsigned link = 0; link < LINKS; link++)
        rx_run[link][0] = 1'b1;
      note($sformatf("PHY clocks stopped for one frame after the markers of frame %0d, offsets now%s", frame + 1,
                     offset_text()));

      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'h0, "training with the PHY clocks stopped");
      traffic(2);
    endtask

    // Eight trainings, in which each lane takes eight bit offsets and each
    // lane position takes all 32 over the four links. Every word is
    // checked after each training.
    task automatic every_offset(logic [3:0] running);
      longint start_index;
      logic [31:0] open;
      open = cfg_open;
      cfg_write(REG_OPEN, 32'd12);
      for (int unsigned round = 0; round < 8; round++) begin
        disable_links(round == 0 ? running : 4'h0);
        for (int unsigned link = 0; link < LINKS; link++) begin
          if (round == 0)
            phy_draw(link, 1'b0, 3);
          for (int unsigned lane = 0; lane < LANES; lane++)
            phy_offset[link][lane] = (round + 8 * link + 9 * lane) % 32;
        end
        note($sformatf("PHY offsets, lane 0 to 3 of links 0 to 3: %s", offset_text()));
        train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'hF, start_index);
        wait_open(4'hF);
        traffic(1);
        if (round < 7)
          near_markers(round);
      end
      cfg_write(REG_OPEN, open);
    endtask

    // One lane of each link receives, in three frames in a row, the marker
    // with one bit inverted in place of its marker. The bits are 11 apart,
    // starting two above the lane's offset. The lane must count three
    // misses, and the link stop with LOCK_LOSS alone before the start word
    // of the third frame.
    task automatic near_markers(int unsigned round);
      longint first;
      int unsigned lane;
      int unsigned flip_bit;
      first = sync_after(core_edge) + 1;
      for (int unsigned link = 0; link < LINKS; link++) begin
        lane = (round + link + 3) % LANES;
        for (int unsigned frame = 0; frame < 3; frame++) begin
          flip_bit = (phy_offset[link][lane] + 2 + 11 * frame) % 32;
          phy_edit(link, 4'h1 << lane, first + frame, first + frame, 0, 0, 0, 32'h1 << flip_bit);
        end
        sb_expect_stop(link, sync_edge(first + 2) + longint'(cfg_target()));
      end
      note($sformatf("lane (link + %0d) mod 4 of every link gets three near-markers from frame %0d",
                     round + 3, first));
      wait_settled(4'hF, sync_edge(first + 2) + longint'(cfg_target()) + 20 - core_edge);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++) begin
        check_flags(link, 16'h1 << FLAG_LOCK_LOSS, "three near-markers in a row");
        phy_end_edits(link);
      end
      check_link_down(4'hF, "three near-markers in a row");
    endtask

    function automatic string offset_text();
      string text;
      text = "";
      for (int unsigned link = 0; link < LINKS; link++)
        text = {text, $sformatf(" %0d,%0d,%0d,%0d", phy_offset[link][0], phy_offset[link][1],
                                phy_offset[link][2], phy_offset[link][3])};
      return text;
    endfunction

    // Running links see the marker as a payload word at the lane's own
    // offset and across two words at another offset, in four frames in a
    // row. They keep running and deliver those words as data.
    task automatic false_markers();
      longint first;
      first = sync_after(core_edge) + 1;
      for (int unsigned link = 0; link < LINKS; link++) begin
        phy_false_markers(link, 4'hF, first, first + 3, 5, 0);
        for (int unsigned lane = 0; lane < LANES; lane++)
          phy_false_markers(link, 4'h1 << lane, first, first + 3, 9 + lane, 1 + (7 * lane + 5 * link) % 31);
      end
      wait_edge(sync_edge(first + 4) + longint'(cfg_target()) + 17);
      expect_running(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++) begin
        check_running(link);
        phy_end_edits(link);
      end
    endtask

    // Clear CTRL.EN and wait for the links to stop
    task automatic disable_links(logic [3:0] running);
      for (int unsigned link = 0; link < LINKS; link++)
        if (running[link])
          sb_expect_stop(link, core_edge + 400 + longint'(cfg_target()));
      cfg_write(REG_CTRL, cfg_ctrl & ~32'h1);
      wait_config_done();
      wait_settled(running, 600);
      expect_quiet(running);
    endtask

    // Full to half to full under traffic, ending at the same TARGET
    task automatic run_rate_switch();
      case_begin("rate switch full to half");
      power_on(1'b0, 3);
      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET,
               IRQ_LINK_DOWN_MASK);
      traffic(4);
      rate_switch(1'b1, 1'b0, 2);
      check_link_down(4'hF, "rate switch from full rate");
      traffic(6);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR with every sync on its period");
      link_down_causes();
      case_begin("rate switch half to full, with a retrain request at the same sync");
      rate_switch(1'b0, 1'b1, 2);
      check_link_down(4'hF, "rate switch from half rate");
      traffic(6);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR with every sync on its period");
    endtask

    // Close links through RETRAIN, LINK_EN and EN at the present rate, one
    // link at a time where the register allows it
    task automatic link_down_causes();
      longint start_index;
      logic [31:0] ctrl;
      case_begin($sformatf("RETRAIN of link 3 alone at %s rate", cfg_half() ? "half" : "full"));
      retrain(4'h8);
      check_all_running(4'hF);
      check_link_down(4'h8, "RETRAIN of link 3");

      case_begin($sformatf("LOCK_LOSS of link 0 at %s rate", cfg_half() ? "half" : "full"));
      lock_loss_link_down(0);

      case_begin("LINK_EN[1] cleared and set again");
      ctrl = cfg_ctrl;
      ctrl[CTRL_LINK_EN + 1] = 1'b0;
      sb_expect_stop(1, core_edge + 300 + longint'(cfg_target()));
      cfg_write(REG_CTRL, ctrl);
      wait_config_done();
      wait_settled(4'h2, 500);
      expect_quiet(4'h2);
      check_link_down(4'h2, "LINK_EN[1] cleared");
      ctrl[CTRL_LINK_EN + 1] = 1'b1;
      train_with(REG_CTRL, ctrl, 4'h2, start_index);
      wait_open(4'h2);
      check_all_running(4'hF);
      check_link_down(4'h0, "LINK_EN[1] set again");

      case_begin("CTRL.EN cleared and set again");
      disable_links(4'hF);
      check_link_down(4'hF, "CTRL.EN cleared");
      train_with(REG_CTRL, ctrl, 4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'h0, "CTRL.EN set again");

      case_begin("CTRL.EN cleared and set again before the snapshot");
      enable_blink(ctrl);

      case_begin("LINK_EN[1] and LINK_EN[2] written in the cycle of the snapshot");
      link_en_at_snapshot(ctrl);
    endtask

    // Three lost markers in a row on lane 0 stop one link with LOCK_LOSS
    task automatic lock_loss_link_down(int unsigned link);
      longint first;
      first = sync_after(core_edge) + 1;
      phy_lose_markers(link, 4'h1, first, first + 3, 0);
      sb_expect_stop(link, sync_edge(first + 2) + longint'(running_target(link)) + 40);
      wait_settled(4'h1 << link, sync_edge(first + 2) + longint'(cfg_target()) + 60 - core_edge);
      traffic(2);
      expect_quiet(4'h1 << link);
      wait_snapshot();
      check_flags(link, 16'h1 << FLAG_LOCK_LOSS, "third lost marker in a row");
      phy_end_edits(link);
      check_link_down(4'h1 << link, $sformatf("LOCK_LOSS of link %0d", link));
      retrain(4'h1 << link);
      check_all_running(4'hF);
    endtask

    // Clear CTRL.EN and set it again two cycles later. The core stops every
    // link on the first set and trains them on the second, which may
    // arrive after the next sync. EN reads 1 again long before a snapshot
    // can show the stops, so each sets its LINK_DOWN bit.
    task automatic enable_blink(logic [31:0] ctrl);
      window_begin();
      for (int unsigned link = 0; link < LINKS; link++) begin
        sb_expect_open(link, window_index + 1, cfg_syncs(), cfg_target(), cfg_half());
        sb_expect_alternative(link, window_index + 2, cfg_syncs(), cfg_target(), cfg_half());
      end
      cfg_write(REG_CTRL, ctrl & ~32'h1);
      cfg_write(REG_CTRL, ctrl);
      wait_config_done();
      wait_open(4'hF);
      check_all_running(4'hF);
      note($sformatf("links opened at sync %0d, start sync %0d + %0d", sb_first_frame[0], window_index + 1,
                     sb_choice[0]));
      check_link_down(4'hF, "CTRL.EN cleared and set again before the snapshot");
    endtask

    // Retrain links 0, 1 and 2 at one sync, so that one snapshot shows
    // their stops, with LINK_DOWN[0] alone enabled. From a few cycles
    // before that sync, CTRL is written in every hclk cycle. The first
    // write keeps both enables, then LINK_EN[1] and LINK_EN[2] take
    // opposite values that change at every edge. irq rises at the edge that
    // takes the snapshot, and LINK_DOWN[1] and LINK_DOWN[2] must follow the
    // enables as they stood before the write whose data phase ends at that
    // edge, so one is set and the other is not. The first set sent keeps
    // both enables and arrives after the sync, so the retrain alone stops
    // the links. The writes end with both enables at 0.
    localparam int BLINK_WRITES = 64;

    task automatic link_en_at_snapshot(logic [31:0] ctrl);
      longint start_index;
      logic [31:0] enable;
      logic [31:0] status;
      logic [31:0] held;
      logic [31:0] expected;
      logic [31:0] unused;
      logic [31:0] written [BLINK_WRITES];
      bit error;
      int address_waits;
      int data_waits;
      int rise;
      reg_read(REG_IRQ_ENABLE, enable);
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      reg_write(REG_IRQ_ENABLE, link_down_bits(4'h1, 4'h0, CTRL_MASK));
      window_begin();
      reg_write(REG_RETRAIN, 32'h7);
      window_end(start_index);
      sb_expect_stop(1, sync_edge(start_index) + longint'(running_target(1)) + 40);
      sb_expect_stop(2, sync_edge(start_index) + longint'(running_target(2)) + 40);
      expect_training(4'h1, start_index);

      // Write CTRL in every cycle, and find the cycle in which irq rises
      for (int index = 0; index < BLINK_WRITES; index++) begin
        written[index] = ctrl;
        written[index][CTRL_LINK_EN + 1] = (index % 2 == 0);
        written[index][CTRL_LINK_EN + 2] = (index == 0) || (index % 2 == 1);
      end
      wait_edge(sync_edge(start_index) - 6);
      @(negedge hclk);
      rise = -1;
      for (int index = 0; index < BLINK_WRITES; index++) begin
        ahb_transfer(1'b0, 1'b1, REG_CTRL, written[index], HSIZE_WORD, unused, error, address_waits, data_waits);
        if (error || address_waits != 0 || data_waits != 0)
          fail($sformatf("CTRL write number %0d: error %0d, %0d and %0d waits", index, error, address_waits,
                         data_waits));
        if (rise < 0 && irq === 1'b1)
          rise = index;
      end
      cfg_write(REG_CTRL, ctrl & ~(32'h6 << CTRL_LINK_EN));
      wait_config_done();

      // The write two before the rise had landed at that edge
      reg_read(REG_IRQ_STATUS, status);
      if (rise < 3) begin
        fail($sformatf("bench: irq rose at CTRL write number %0d, expected during the writes", rise));
      end else begin
        held = written[rise - 2];
        expected = link_down_bits(4'h7, 4'h0, held);
        if ((status & IRQ_LINK_DOWN_MASK) != expected)
          fail($sformatf("snapshot at CTRL write %0d: IRQ_STATUS %h, expected LINK_DOWN %b (LINK_EN %b before the write, %b written)",
                         rise - 1, status, expected[12:9], held[CTRL_LINK_EN +: 4],
                         written[rise - 1][CTRL_LINK_EN +: 4]));
        else
          note($sformatf("snapshot at CTRL write %0d: LINK_DOWN %b with LINK_EN %b before the write, %b written",
                         rise - 1, expected[12:9], held[CTRL_LINK_EN +: 4], written[rise - 1][CTRL_LINK_EN +: 4]));
      end
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      reg_write(REG_IRQ_ENABLE, enable);

      // Train links 1 and 2 again beside link 0
      train_with(REG_CTRL, ctrl, 4'h6, start_index);
      wait_open(4'h7);
      check_all_running(4'hF);
    endtask

    // Each reset alone in mid-traffic
    task automatic run_resets(bit half);
      longint start_index;
      logic [31:0] ctrl;
      logic [31:0] frame;
      logic [31:0] latency;
      logic [31:0] open;
      int unsigned release_before [LINKS];
      int unsigned rewrite_leads [3] = '{12, 20, 28};

      // Settings away from their reset values
      ctrl = ctrl_value(half, 1'b0, 4'hF);
      frame = default_frame();
      latency = latency_value(110, 4);
      open = 32'd20;

      // Only the first power-up of a run starts from unknown register
      // state, so it takes the release order and stopped clock under which
      // the write side's reset can be low from the start
      case_begin($sformatf("%s rate power-up, rx_rst_n released after core_rst_n, rx_%s_clk stopped, programmed settings",
                           half ? "half" : "full", half ? "full" : "half"));
      power_on(half, 3, 1'b1, 1'b1);
      bring_up(ctrl, frame, latency, WINDOW_RESET, open, IRQ_LINK_DOWN_MASK);
      traffic(4);
      for (int unsigned link = 0; link < LINKS; link++)
        release_before[link] = trained_release[link];

      case_begin("core_rst_n alone in mid-traffic");
      core_reset_pulse(4'hF, 1'b1, start_index);
      expect_training(4'hF, start_index);

      // Nothing is measured or delivered early in the new training, so the
      // link registers still read their reset values
      wait_edge(sync_edge(start_index + 2));
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_expect(link_reg(link, REG_LINK_TRAIN), 32'h0, 32'hFFFF_FFFF, "LINK_TRAIN early after core reset");
        reg_expect(link_reg(link, REG_LINK_TRACK), 32'h0, 32'hFFFF_FFFF, "LINK_TRACK early after core reset");
      end
      wait_open(4'hF);
      check_all_running(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        if (trained_release[link] != release_before[link])
          note($sformatf("link %0d RELEASE %0d after the core reset, %0d before", link,
                         trained_release[link], release_before[link]));
      reg_expect(REG_SYNC, 32'h0, 32'h1_0000, "SYNC.OFF_PERIOD after core reset");
      check_link_down(4'hF, "core_rst_n alone");
      traffic(4);

      case_begin("LATENCY and OPEN written in a core reset released just before a sync");
      core_reset_near_sync(1'b0, 32'h0, latency_value(113, 4), 32'd12);

      case_begin("transfer in flight as core_rst_n falls, LATENCY written again in the reset");
      core_reset_near_sync(1'b1, latency_value(116, 4), latency, 32'd12);
      cfg_write(REG_OPEN, open);
      wait_config_done();

      case_begin("rx_rst_n alone in mid-traffic");
      rx_reset_held(4'hF, longint'(cfg_target()) + 40);
      wait_settled(4'hF, longint'(cfg_target()) + 60);
      traffic(4);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_failed(link, FLAG_LOCK_LOSS, "rx reset");
      retrain(4'hF);
      check_all_running(4'hF);
      check_link_down(4'hF, "rx_rst_n alone");
      traffic(4);

      case_begin("rx_rst_n with AUTO_RETRAIN");
      cfg_write(REG_CTRL, ctrl_value(half, 1'b1, 4'hF));
      wait_config_done();
      traffic(1);
      rx_reset_pulse(4'hF, longint'(cfg_target()) + 40);
      expect_training(4'hF, window_index + 1);
      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'hF, "rx_rst_n with AUTO_RETRAIN");
      traffic(4);

      case_begin("hresetn alone in mid-traffic");
      hclk_reset_pulse(32'h0F0);
      traffic(2);
      expect_running(4'hF);
      restore_config(ctrl_value(half, 1'b1, 4'hF), frame, latency, WINDOW_RESET, open);
      traffic(2);
      expect_running(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_running(link);
      check_link_down(4'h0, "links running through hresetn");

      // The set that the CTRL write sends carries K at its reset value,
      // which differs from the running K at half rate only
      if (frame[7:0] != FRAME_RESET[7:0])
        foreach (rewrite_leads[index]) begin
          case_begin($sformatf("registers rewritten after hresetn from %0d cycles before a sync", rewrite_leads[index]));
          rewrite_across_sync(rewrite_leads[index]);
        end

      for (int unsigned attempt = 0; attempt < 5; attempt++)
        hclk_reset_during_transfer(half, frame, open, attempt);

      case_begin("rx_rst_n while hresetn is low, CTRL written in the first transfer after it");
      cfg_write(REG_CTRL, ctrl);
      wait_config_done();
      link_stop_in_hclk_reset(1'b1, ctrl);

      case_begin("rx_rst_n while hresetn is low, CTRL written 80 hclk cycles after it");
      link_stop_in_hclk_reset(1'b0, ctrl);

      // hresetn forgets the snapshot from before the resets, in which every
      // link was open, so LINK_DOWN stays clear. The set sent after hresetn
      // holds the reset value of K, which at half rate does not match the
      // sync period. No sync is checked before the first training after
      // the core reset, so two syncs pass on that set with no flag.
      case_begin("core_rst_n and hresetn together, core_rst_n released first");
      both_resets(1'b1);
      wait_config_done();
      traffic(2);
      bring_up(ctrl, frame, latency, WINDOW_RESET, open, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR with K at its reset value");
      check_link_down(4'h0, "both resets, core_rst_n released first");
      traffic(2);

      case_begin("core_rst_n and hresetn together, hresetn released first");
      both_resets(1'b0);
      cfg_write(REG_FRAME, frame);
      cfg_write(REG_LATENCY, latency);
      cfg_write(REG_OPEN, open);
      cfg_write(REG_CTRL, ctrl);
      core_release_and_train(4'hF);
      check_link_down(4'h0, "both resets, hresetn released first");
      traffic(2);

      case_begin("power-up in mid-traffic, rx_rst_n released after core_rst_n, both rx clocks running");
      power_on(half, 3, 1'b1, 1'b0);
      bring_up(ctrl, frame, latency, WINDOW_RESET, open, 32'h0);
      check_link_down(4'h0, "power-up, rx_rst_n released last");
      traffic(2);

      case_begin($sformatf("power-up in mid-traffic, rx_rst_n released before core_rst_n, rx_%s_clk stopped",
                           half ? "full" : "half"));
      power_on(half, 3, 1'b0, 1'b1);
      bring_up(ctrl, frame, latency, WINDOW_RESET, open, 32'h0);
      check_link_down(4'h0, "power-up, unused clock stopped");
      traffic(2);
    endtask

    // Pulse hresetn and rewrite the registers back to back in the
    // documented order, starting lead cycles before a sync. The set that
    // the CTRL write sends holds FRAME.K at its reset value until the
    // FRAME write's set follows. K acts only from the next training, so
    // the sync check and the tracker must keep the running K.
    task automatic rewrite_across_sync(int unsigned lead);
      logic [31:0] ctrl;
      logic [31:0] frame;
      logic [31:0] latency;
      logic [31:0] window;
      logic [31:0] open;
      longint regular;
      ctrl = cfg_ctrl;
      frame = cfg_frame;
      latency = cfg_latency;
      window = cfg_window;
      open = cfg_open;
      @(negedge hclk);
      hresetn = 1'b0;
      hclk_cycles(8);
      hresetn = 1'b1;
      cfg_reset_values();
      wait_config_done();
      regular = sync_after(core_edge + longint'(lead));
      wait_edge(sync_edge(regular) - longint'(lead));
      restore_config(ctrl, frame, latency, window, open);
      wait_edge(sync_edge(regular + 1) + longint'(cfg_target()) + 2);
      wait_snapshot();
      expect_running(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        check_running(link);
      reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD after the rewrite");
      reg_expect(REG_SYNC, 32'h0, 32'h1_0000, "SYNC.OFF_PERIOD after the rewrite");
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR after the rewrite");
    endtask

    // Hold core_rst_n for about 60 ns and release it 18 cycles before a
    // sync, with LATENCY written 20 ns into the reset and OPEN after it
    // if it changes. With in_flight, LATENCY is also written just before
    // the reset falls, so that its transfer is under way as the reset
    // comes. The links must train on the last values written, at the
    // first sync after the set arrives, which is the sync just after the
    // release or the one after it.
    task automatic core_reset_near_sync(bit in_flight, logic [31:0] early, logic [31:0] latency, logic [31:0] open);
      longint first_index;
      longint release_edge;
      first_index = sync_after(core_edge + 120);
      release_edge = sync_edge(first_index) - 19;
      wait_edge(release_edge - (in_flight ? 72 : 64));
      if (in_flight) begin
        cfg_write(REG_LATENCY, early);
        @(posedge hclk);
      end
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, core_edge + 20);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      note("core_rst_n asserted");
      wait_fs(20 * NS);
      cfg_write(REG_LATENCY, latency);
      if (open != cfg_open)
        cfg_write(REG_OPEN, open);
      note($sformatf("LATENCY written with TARGET %0d during core reset, OPEN.SYNCS %0d", cfg_target(), cfg_syncs()));

      // Release 18.5 cycles before the sync
      wait_edge(release_edge);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      note($sformatf("core_rst_n released, sync %0d at edge %0d", first_index, sync_edge(first_index)));
      for (int unsigned link = 0; link < LINKS; link++) begin
        sb_expect_open(link, first_index, cfg_syncs(), cfg_target(), cfg_half());
        sb_expect_alternative(link, first_index + 1, cfg_syncs(), cfg_target(), cfg_half());
      end
      wait_config_done();
      reg_expect(REG_LATENCY, latency, 32'hFFFF_FFFF, "LATENCY written during core reset");
      wait_open(4'hF);
      note($sformatf("links trained from sync %0d", first_index + longint'(sb_choice[0])));
      check_all_running(4'hF);
      check_link_down(4'hF, "core_rst_n released just before a sync");
    endtask

    // Stop every link by an rx reset while hresetn is low. The core keeps
    // the snapshot that it took as hresetn fell, with every link open, and
    // the first snapshot after the reset is that one, so the second is the
    // first to show the stops. CTRL written in the first transfer after
    // hresetn is in place for it, and CTRL written 80 hclk cycles later is
    // not. hresetn is released just after a sync, so that the set sent
    // while FRAME still holds its reset value meets no sync.
    task automatic link_stop_in_hclk_reset(bit ctrl_first, logic [31:0] ctrl);
      logic [31:0] frame;
      logic [31:0] latency;
      logic [31:0] window;
      logic [31:0] open;
      logic [31:0] unused;
      bit error;
      int address_waits;
      int data_waits;
      frame = cfg_frame;
      latency = cfg_latency;
      window = cfg_window;
      open = cfg_open;
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      @(negedge hclk);
      hresetn = 1'b0;
      note("hresetn asserted");
      hclk_cycles(10);
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, core_edge + longint'(cfg_target()) + 100);
      rx_rst_n = 1'b0;
      note("rx_rst_n asserted with hresetn low");
      wait_fs(9 * NS);
      rx_rst_n = 1'b1;
      wait_settled(4'hF, longint'(cfg_target()) + 120);
      wait_edge(sync_edge(sync_after(core_edge)) + 2);
      @(negedge hclk);
      hresetn = 1'b1;
      note("hresetn released");
      @(posedge hclk);
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b1, ctrl_first ? REG_CTRL : REG_IRQ_ENABLE, ctrl_first ? ctrl : 32'h0, HSIZE_WORD,
                   unused, error, address_waits, data_waits);
      if (error || address_waits != 2 || data_waits != 0)
        fail($sformatf("first access after hresetn: error %0d, %0d address waits (expected 2), %0d data waits",
                       error, address_waits, data_waits));
      cfg_reset_values();
      if (!ctrl_first) begin
        hclk_cycles(SNAPSHOT_HCLK);
        traffic(0);
      end
      restore_config(ctrl, frame, latency, window, open);
      check_link_down_at(4'hF, ctrl_first ? ctrl : CTRL_RESET, ctrl_first ? "CTRL written in the first transfer after hresetn"
                                                                          : "CTRL written 80 hclk cycles after hresetn");
      for (int unsigned link = 0; link < LINKS; link++)
        check_failed(link, FLAG_LOCK_LOSS, "rx reset while hresetn is low");
      retrain(4'hF);
      check_all_running(4'hF);
    endtask

    // Assert core_rst_n and hresetn together. The one released first is
    // followed by three syncs with the other still low; nothing may train.
    task automatic both_resets(bit core_first);
      logic [31:0] data;
      bit error;
      int address_waits;
      int data_waits;
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, core_edge + 20);
      @(negedge hclk);
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      note("core_rst_n and hresetn asserted");
      wait_fs(30 * NS);
      if (core_first) begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        note("core_rst_n released, hresetn held");
      end else begin
        @(negedge hclk);
        hresetn = 1'b1;
        note("hresetn released, core_rst_n held");
        @(posedge hclk);
        @(negedge hclk);
        ahb_transfer(1'b0, 1'b0, REG_CFG_STATUS, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
        if (error || address_waits != 2 || data_waits != 0 || data[CFG_CORE_READY])
          fail($sformatf("first access after hresetn with the core in reset: error %0d, %0d address waits, CFG_STATUS %h",
                         error, address_waits, data));
        cfg_reset_values();
        expect_error(1'b0, REG_SYNC, HSIZE_WORD, "core reset held");
      end
      traffic(3);
      expect_quiet(4'hF);
      // Present a read in the cycle in which hresetn rises: its address
      // phase ends at the first edge, and its data phase is held for the
      // two cycles of hreadyout low
      if (core_first) begin
        @(negedge hclk);
        hresetn = 1'b1;
        note("hresetn released with a read of ID presented in the same cycle");
        ahb_transfer(1'b0, 1'b0, REG_ID, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
        if (error || address_waits != 0 || data_waits != 2 || data != ID_VALUE)
          fail($sformatf("read presented as hresetn rose: error %0d, %0d address waits, %0d data waits, ID %h",
                         error, address_waits, data_waits, data));
        cfg_reset_values();
      end
    endtask

    // Release core_rst_n early in a sync period with a configuration
    // already written, and expect every enabled link to train at the first
    // sync after it arrives
    task automatic core_release_and_train(logic [3:0] mask);
      longint release_index;
      release_index = sync_after(core_edge);
      wait_edge(sync_edge(release_index) + WINDOW_LEAD);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      note("core_rst_n released");
      wait_config_done();
      if (core_edge >= sync_edge(release_index + 1))
        fail("configuration arrived after the next sync; start sync unknown");
      expect_training(mask, release_index + 1);
      wait_open(mask);
      check_all_running(mask);
    endtask

    // hresetn while a configuration transfer is in flight: the core keeps
    // either the old set or the new one, never a mix. An rx reset with
    // AUTO_RETRAIN then retrains on what the core holds.
    task automatic hclk_reset_during_transfer(bit half, logic [31:0] frame, logic [31:0] open, int unsigned delay);
      int unsigned old_target;
      int unsigned old_margin;
      int unsigned new_target;
      int unsigned new_margin;
      int choice;
      case_begin($sformatf("hresetn %0d hclk cycles into a configuration transfer", delay));
      old_target = cfg_target();
      old_margin = cfg_margin();
      new_target = old_target == 110 ? 121 : 110;
      new_margin = old_margin == 4 ? 6 : 4;
      @(negedge hclk);
      reg_write(REG_LATENCY, latency_value(new_target, new_margin));
      hclk_cycles(delay);
      hresetn = 1'b0;
      hclk_cycles(5);
      if (delay == 1 || delay == 3)
        refused_as_hresetn_rises(delay == 1 ? REG_ID : 12'h030, delay == 1 ? 3'b001 : HSIZE_WORD);
      else begin
        hresetn = 1'b1;
        hclk_cycles(4);
      end
      cfg_reset_values();

      // Retrain on the core's own copy, without a register write
      rx_reset_pulse(4'hF, longint'(old_target) + 40);
      for (int unsigned link = 0; link < LINKS; link++) begin
        sb_expect_open(link, window_index + 1, open[7:0], old_target, half);
        sb_expect_alternative(link, window_index + 1, open[7:0], new_target, half);
      end
      wait_open(4'hF);
      choice = sb_choice[0];
      for (int unsigned link = 1; link < LINKS; link++)
        if (sb_choice[link] != choice)
          fail("links opened on different configuration sets");
      cfg_write(REG_CTRL, ctrl_value(half, 1'b1, 4'hF));
      cfg_write(REG_FRAME, frame);
      cfg_write(REG_LATENCY, choice == 0 ? latency_value(old_target, old_margin)
                                         : latency_value(new_target, new_margin));
      cfg_write(REG_OPEN, open);
      wait_config_done();
      note($sformatf("core kept the %s set: TARGET %0d", choice == 0 ? "old" : "new", cfg_target()));
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_running(link);
      // CTRL read its reset value, with EN at 0, when the links stopped
      check_link_down_at(4'hF, CTRL_RESET, "rx_rst_n after hresetn, before CTRL is written");
      traffic(2);
    endtask

    // Present a transfer that must be refused in the cycle in which
    // hresetn rises. Its data phase is held for the two cycles of
    // hreadyout low and then gets the two-cycle ERROR response.
    task automatic refused_as_hresetn_rises(logic [11:0] address, logic [2:0] size);
      logic [31:0] data;
      bit error;
      int address_waits;
      int data_waits;
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_transfer(1'b0, 1'b0, address, 32'h0, size, data, error, address_waits, data_waits);
      if (!error || address_waits != 0 || data_waits != 3)
        fail($sformatf("read of %h size %0d presented as hresetn rose: error %0d, %0d address waits, %0d data waits, expected ERROR after 3",
                       address, size, error, address_waits, data_waits));
      else
        note($sformatf("read of %h size %0d presented as hresetn rose: held, then ERROR", address, size));
      hclk_cycles(1);
    endtask

    // Flags that stop a running link, and the words before the stop
    task automatic run_errors();
      longint start_index;
      logic [31:0] value;
      logic [31:0] frame;
      int unsigned high;
      logic [3:0] opens;
      frame = default_frame();

      case_begin("overflow");
      power_on(1'b0, 3);
      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), frame, LATENCY_RESET, 32'h0000_1F00, OPEN_RESET, 32'h00F);
      traffic(2);
      sb_expect_stop(1, core_edge + 6000);
      rx_period[1][0] = 980_000;
      note("link 1 PHY clock 2% fast");
      wait_settled(4'h2, 6200);
      wait_snapshot();
      check_failed(1, FLAG_OVERFLOW, "overflow");
      expect_running(4'hD);

      case_begin("underflow");
      sb_expect_stop(2, core_edge + 6000);
      rx_period[2][0] = 1_020_000;
      note("link 2 PHY clock 2% slow");
      wait_settled(4'h4, 6200);
      wait_snapshot();
      check_failed(2, FLAG_UNDERFLOW, "underflow");
      expect_running(4'h9);
      reg_read(REG_IRQ_STATUS, value);
      if (value[3:0] != 4'h6 || irq !== 1'b1)
        fail($sformatf("IRQ_STATUS %h irq %b, expected LINK_ERR of links 1 and 2", value, irq));
      reg_write(REG_IRQ_STATUS, 32'h1FF);

      case_begin("out of window");
      phy_restart(1, 1'b0, 3, 1'b1, 0);
      phy_restart(2, 1'b0, 3, 1'b1, 0);
      // The occupancy reads about three words below the entries held, so
      // a window up to 12 trips at about the slip that overflows. A window
      // up to 8 trips first. A slip the other way underflows while the
      // occupancy still reads 2, so WIN_LO is 3 and MARGIN is raised to 4
      // to start the links above it.
      cfg_write(REG_LATENCY, latency_value(cfg_target(), 4));
      cfg_write(REG_WINDOW, 32'h0000_0803);
      retrain(4'hF);
      check_all_running(4'hF);

      // Drift links 0 and 3 fast and links 1 and 2 slow, so that every
      // link's WIN_HI is met below 12 and its WIN_LO above 0
      for (int unsigned link = 0; link < LINKS; link++) begin
        sb_expect_stop(link, core_edge + 6000);
        rx_period[link][0] = (link == 0 || link == 3) ? 990_000 : 1_010_000;
      end
      note("links 0 and 3 PHY clocks 1% fast, links 1 and 2 1% slow");
      wait_settled(4'hF, 6200);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++) begin
        int unsigned edge_value;
        edge_value = (link == 0 || link == 3) ? 9 : 2;
        check_failed(link, FLAG_WINDOW, "out of window");
        // The occupancy moves by at most a word between checks, so the check
        // that stops the link sees exactly WIN_HI + 1 or WIN_LO - 1
        reg_read(link_reg(link, REG_LINK_TRACK), value);
        if (value[4:0] != edge_value[4:0])
          fail($sformatf("out of window: link %0d OCCUPANCY %0d at the failing check, expected %0d", link,
                         value[4:0], edge_value));
      end
      expect_quiet(4'hF);

      case_begin("two lost markers in a row keep every lane locked");
      phy_restart(1, 1'b0, 3, 1'b1, 0);
      phy_restart(2, 1'b0, 3, 1'b1, 0);
      phy_restart(3, 1'b0, 3, 1'b1, 0);
      phy_restart(0, 1'b0, DESKEW_DEPTH - 1, 1'b1, 0);
      cfg_write(REG_LATENCY, LATENCY_RESET);
      cfg_write(REG_WINDOW, WINDOW_RESET);
      retrain(4'hF);
      check_all_running(4'hF);
      two_lost_markers();

      case_begin("third lost marker in a row stops the link with LOCK_LOSS");
      third_lost_marker();

      case_begin("lane lock needs five markers in a row");
      lock_confirmations();

      case_begin("MARGIN of 15 overflows the buffer before the release");
      overflow_before_release();

      case_begin("arrival past ARRIVAL_BOUND");
      cfg_write(REG_FRAME, frame_value(k_run, 4));
      retrain_expecting(4'h0, FLAG_ALIAS);

      case_begin("ALIAS and PAD_ERR raised in one cycle");
      alias_and_pad_error();

      case_begin("off-period sync");
      if (syncs_since_reset < 530)
        traffic(530 - syncs_since_reset);
      cfg_write(REG_LATENCY, LATENCY_RESET);
      cfg_write(REG_FRAME, frame);
      // Set WIN_LO to the lower occupancy that MARGIN allows, which every
      // release check reaches, so that the compares at the off-period
      // check work at their edge
      cfg_write(REG_WINDOW, window_value(occupancy_low(1'b0, cfg_margin()), 31));
      retrain(4'hF);
      check_all_running(4'hF);
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      reg_write(REG_IRQ_ENABLE, 32'h100);
      extra_sync_edge = sync_edge(sync_after(core_edge) + 1) + 30;
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, extra_sync_edge + longint'(cfg_target()) + 60);
      wait_settled(4'hF, extra_sync_edge - core_edge + longint'(cfg_target()) + 80);
      traffic(3);
      expect_quiet(4'hF);
      wait_snapshot();
      reg_expect(REG_SYNC, 32'h1_0000, 32'h1_0000, "SYNC.OFF_PERIOD after an off-period sync");
      reg_read(REG_SYNC, value);
      note($sformatf("SYNC.COUNT %0d, %0d syncs sent since the core reset", value[15:0], syncs_since_reset));
      check_sync_count(value);
      reg_expect(REG_IRQ_STATUS, 32'h100, 32'h100, "IRQ_STATUS.SYNC_ERR");
      if (irq !== 1'b1)
        fail("irq low with SYNC_ERR set and enabled");
      for (int unsigned link = 0; link < LINKS; link++)
        check_off_period(link, "off-period sync");
      check_link_down(4'hF, "START_MISS on every link");

      case_begin("core reset clears OFF_PERIOD and retrains");
      core_reset_pulse(4'h0, 1'b0, start_index);
      expect_training(4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'h0, "core reset with every link failed");

      case_begin("one sync left out, TARGET above the sync period");
      left_out_sync();

      case_begin("extra syncs just before regular syncs");
      extra_syncs_before_regular();

      // A sync two read patterns after a regular one finds every read side
      // in slot 0, so only the start tag of the word read there stops it
      case_begin("off-period sync in slot 0 of the read pattern");
      extra_sync_edge = sync_edge(sync_after(core_edge) + 1) + 2 * 17;
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, extra_sync_edge + longint'(cfg_target()) + 60);
      wait_settled(4'hF, extra_sync_edge - core_edge + longint'(cfg_target()) + 80);
      traffic(3);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_off_period(link, "off-period sync in slot 0");

      // The occupancy alternates between the two values that MARGIN allows,
      // and a link that showed the higher one at its release shows the lower
      // one in some slots. With WIN_LO at the higher value, the links that
      // open must raise WINDOW at an off-period sync in such a slot.
      case_begin("off-period sync below WIN_LO");
      high = occupancy_high(1'b0, cfg_margin());
      for (int unsigned link = 0; link < LINKS; link++)
        opens[link] = trained_occupancy[link] >= high;
      cfg_write(REG_WINDOW, window_value(high, 31));
      core_reset_pulse(4'h0, 1'b0, start_index);
      expect_training(opens, start_index);
      wait_open(opens);
      wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 17 * 4);
      expect_quiet(~opens);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        if (opens[link])
          check_running(link);
        else
          check_failed(link, FLAG_WINDOW, "release below WIN_LO");
      extra_sync_edge = sync_edge(sync_after(core_edge) + 1) + 30;
      for (int unsigned link = 0; link < LINKS; link++)
        if (opens[link])
          sb_expect_stop(link, extra_sync_edge + longint'(cfg_target()) + 60);
      wait_settled(opens, extra_sync_edge - core_edge + longint'(cfg_target()) + 80);
      traffic(3);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        if (opens[link])
          check_off_period(link, "off-period sync below WIN_LO");

      case_begin("off-period sync above WIN_HI after a left-out sync");
      off_period_above_win_hi();
    endtask

    // An extra sync 2 cycles before a regular one, and then one as many
    // cycles before it as the smallest RELEASE, is off-period. The regular
    // sync comes within RELEASE cycles of it and takes its place, so every
    // link finds its start word at the release check and runs on with no
    // flag. From the next regular sync on, MESH_ARRIVAL must read TARGET
    // again and SPREAD 0. TARGET is first below the sync period, then the
    // period plus 2, then the run's own value above it, which the later
    // cases keep. At the period plus 2 the start word of the sync before
    // reaches the mesh port 2 cycles after the regular sync, so the tracker
    // takes the two in the same cycle, with two syncs counted.
    task automatic extra_syncs_before_regular();
      int unsigned targets [3];
      int unsigned leads [2];
      logic [31:0] open;
      longint regular;
      open = cfg_open;
      targets[0] = sync_period(k_run) - 20;
      targets[1] = sync_period(k_run) + 2;
      targets[2] = cfg_target();
      foreach (targets[round])
        if (pads_in_range(targets[round]) != 4'hF)
          fail($sformatf("bench: TARGET %0d leaves a pad out of range", targets[round]));
      cfg_write(REG_OPEN, 32'd12);
      foreach (targets[round]) begin
        cfg_write(REG_LATENCY, latency_value(targets[round], cfg_margin()));
        retrain(4'hF);
        wait_snapshot();
        leads[0] = 2;
        leads[1] = 255;
        for (int unsigned link = 0; link < LINKS; link++) begin
          check_running(link);
          if (trained_release[link] < leads[1])
            leads[1] = trained_release[link];
        end
        foreach (leads[index]) begin
          reg_write(REG_IRQ_STATUS, IRQ_MASK);
          regular = sync_after(core_edge) + 1;
          extra_sync_edge = sync_edge(regular) - longint'(leads[index]);
          note($sformatf("extra sync at edge %0d, %0d cycles before sync %0d, TARGET %0d", extra_sync_edge,
                         leads[index], regular, cfg_target()));
          wait_edge(sync_edge(regular + 1) + longint'(cfg_target()) + 2);
          wait_snapshot();
          expect_running(4'hF);
          for (int unsigned link = 0; link < LINKS; link++)
            check_running(link);
          reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD after an extra sync");
          reg_expect(REG_SYNC, 32'h1_0000, 32'h1_0000, "SYNC.OFF_PERIOD after an extra sync");
          reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_SYNC_ERR, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR after an extra sync");
        end
      end
      cfg_write(REG_OPEN, open);
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
    endtask

    // At full rate a MARGIN of 15 lets the read side see 15 or 16 words at
    // the release, and the writes still in its synchronizer fill the buffer
    // before the first read can reach the write side. Every link must fail
    // with OVERFLOW alone, because the refused write leaves the start word
    // in its entry and the release finds its tag.
    task automatic overflow_before_release();
      longint start_index;
      cfg_write(REG_LATENCY, latency_value(cfg_target(), 15));
      cfg_write(REG_WINDOW, window_value(0, 31));
      window_begin();
      reg_write(REG_RETRAIN, 32'hF);
      window_end(start_index);
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, sync_edge(start_index) + longint'(running_target(link)) + 40);
      wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 17 * 2);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_flags(link, 16'h1 << FLAG_OVERFLOW, "MARGIN 15 at full rate");
      cfg_write(REG_LATENCY, LATENCY_RESET);
      cfg_write(REG_WINDOW, WINDOW_RESET);
    endtask

    // After a core reset, which clears OFF_PERIOD, leave out one sync and
    // send an off-period sync 30 cycles after its place, so that 98 cycles
    // pass between two release checks. Links 0 and
    // 2 run 4% fast from the last regular check, which adds more than three
    // words, so their occupancy at the off-period check, made after a read,
    // lies above WIN_HI. Links 1 and 3 stay at the nominal rate.
    task automatic off_period_above_win_hi();
      longint start_index;
      longint skipped;
      int unsigned release_max;
      cfg_write(REG_WINDOW, window_value(occupancy_low(1'b0, cfg_margin()), occupancy_high(1'b0, cfg_margin())));
      core_reset_pulse(4'h0, 1'b0, start_index);
      expect_training(4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      release_max = 0;
      for (int unsigned link = 0; link < LINKS; link++)
        if (trained_release[link] > release_max)
          release_max = trained_release[link];
      skipped = sync_after(core_edge) + 1;
      skipped_sync_edge = sync_edge(skipped);
      extra_sync_edge = skipped_sync_edge + 30;
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, extra_sync_edge + longint'(cfg_target()) + 60);
      wait_edge(sync_edge(skipped - 1) + 4 + longint'(release_max) + 2);
      rx_period[0][0] = 960_000;
      rx_period[2][0] = 960_000;
      note($sformatf("sync %0d left out, off-period sync at edge %0d, links 0 and 2 PHY clocks 4%% fast",
                     skipped, extra_sync_edge));
      wait_settled(4'hF, extra_sync_edge - core_edge + longint'(cfg_target()) + 80);
      traffic(3);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_off_period(link, "off-period sync after a left-out sync");
      rx_period[0][0] = FULL_FS;
      rx_period[2][0] = FULL_FS;
      skipped_sync_edge = -1;
    endtask

    // A link stopped by an off-period sync has START_MISS, and WINDOW
    // exactly when the occupancy seen at that check lies outside the window
    task automatic check_off_period(int unsigned link, string what);
      logic [31:0] track;
      logic [15:0] flags;
      reg_read(link_reg(link, REG_LINK_TRACK), track);
      flags = 16'h1 << FLAG_START_MISS;
      if (track[4:0] < cfg_window[4:0] || track[4:0] > cfg_window[12:8])
        flags[FLAG_WINDOW] = 1'b1;
      check_flags(link, flags, $sformatf("%s, OCCUPANCY %0d", what, track[4:0]));
    endtask

    // One training finds both the arrival above its bound and the pad below
    // 0, on every link at once: each link records both flags, and
    // IRQ_STATUS records the error of every link
    task automatic alias_and_pad_error();
      longint start_index;
      int unsigned release_min;
      release_min = 255;
      for (int unsigned link = 0; link < LINKS; link++)
        if (trained_release[link] < release_min)
          release_min = trained_release[link];
      reg_write(REG_IRQ_STATUS, 32'h1FF);
      cfg_write(REG_LATENCY, latency_value(release_min + 7, cfg_margin()));
      window_begin();
      reg_write(REG_RETRAIN, 32'hF);
      window_end(start_index);
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, sync_edge(start_index) + longint'(running_target(link)) + 40);
      wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 17 * 2);
      expect_quiet(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_flags(link, (16'h1 << FLAG_ALIAS) | (16'h1 << FLAG_PAD_ERR), "ALIAS and PAD_ERR together");
      reg_expect(REG_IRQ_STATUS, 32'h00F, 32'h1FF, "LINK_ERR of four links in one cycle");
      reg_write(REG_IRQ_STATUS, 32'h1FF);
    endtask

    // Two misses in a row, twice, on every lane of every link, cost no data
    task automatic two_lost_markers();
      longint first;
      first = sync_after(core_edge) + 1;
      for (int unsigned link = 0; link < LINKS; link++) begin
        phy_lose_markers(link, 4'hF, first, first + 1, 0);
        phy_lose_markers(link, 4'hF, first + 3, first + 4, 0);
      end
      wait_edge(sync_edge(first + 5) + longint'(cfg_target()) + 17);
      expect_running(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++) begin
        check_running(link);
        phy_end_edits(link);
      end
    endtask

    // The third miss in a row unlocks the lane, and the link stops with
    // LOCK_LOSS before the start word of that frame and after the PHY sent
    // it. Every lane takes a turn, one lane of each link at a time.
    task automatic third_lost_marker();
      longint first;
      longint read_edge;
      logic [31:0] open;
      open = cfg_open;
      cfg_write(REG_OPEN, 32'd12);
      for (int unsigned turn = 0; turn < LANES; turn++) begin
        first = sync_after(core_edge) + 1;
        for (int unsigned link = 0; link < LINKS; link++) begin
          phy_lose_markers(link, 4'h1 << ((link + turn) % LANES), first, first + 3, 0);
          phy_watch_lane[link] = (link + turn) % LANES;
          phy_watch_frame[link] = first + 2;
          phy_watch_fs[link] = -1;
          sb_expect_stop(link, sync_edge(first + 2) + longint'(cfg_target()));
        end
        wait_settled(4'hF, sync_edge(first + 2) + longint'(cfg_target()) + 20 - core_edge);
        for (int unsigned link = 0; link < LINKS; link++) begin
          read_edge = sb_stop_edge[link] - longint'(cfg_target() - 4 - trained_release[link]);
          if (sb_stop_edge[link] < 0)
            fail($sformatf("link %0d: no stop seen", link));
          else if (phy_watch_fs[link] < 0)
            fail($sformatf("bench: the marker position of frame %0d was never sent", first + 2));
          else if (core_rise_fs(read_edge) <= phy_watch_fs[link])
            fail($sformatf("link %0d stopped reading at edge %0d, before the PHY sent the third lost marker",
                           link, read_edge));
          else
            note($sformatf("link %0d stopped reading %0d core cycles after the PHY sent the third lost marker",
                           link, (core_rise_fs(read_edge) - phy_watch_fs[link]) * 17 / REF_FS));
        end
        traffic(2);
        expect_quiet(4'hF);
        wait_snapshot();
        for (int unsigned link = 0; link < LINKS; link++) begin
          check_flags(link, 16'h1 << FLAG_LOCK_LOSS, "third lost marker in a row");
          phy_watch_frame[link] = -1;
          phy_end_edits(link);
        end
        retrain(4'hF);
        check_all_running(4'hF);
      end
      cfg_write(REG_OPEN, open);
    endtask

    // A lane that loses one marker in every five never sees five in a row
    // and never locks, so the link fails with LATE. Every lane takes a
    // turn, with the other three locked. One lost in every six on every
    // lane lets them all lock, and the links then run through every loss.
    task automatic lock_confirmations();
      longint start_index;
      logic [31:0] status;
      logic [31:0] open;
      open = cfg_open;
      cfg_write(REG_OPEN, 32'd12);
      for (int unsigned turn = 0; turn < LANES; turn++) begin
        for (int unsigned link = 0; link < LINKS; link++)
          phy_lose_markers(link, 4'h1 << ((link + turn) % LANES), sync_after(core_edge), NO_LAST_FRAME, 5);
        window_begin();
        reg_write(REG_RETRAIN, 32'hF);
        window_end(start_index);
        for (int unsigned link = 0; link < LINKS; link++)
          sb_expect_stop(link, sync_edge(start_index) + longint'(running_target(link)) + 40);
        wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 17 * 2);
        expect_quiet(4'hF);
        wait_snapshot();
        for (int unsigned link = 0; link < LINKS; link++) begin
          check_flags(link, 16'h1 << FLAG_LATE, "four markers in every five");
          reg_read(link_reg(link, REG_LINK_STATUS), status);
          if (status[4])
            fail($sformatf("link %0d LOCK set with four markers in every five", link));
          phy_end_edits(link);
        end
      end
      cfg_write(REG_OPEN, open);

      case_begin("five markers in a row lock every lane");
      for (int unsigned link = 0; link < LINKS; link++)
        phy_lose_markers(link, 4'hF, sync_after(core_edge), NO_LAST_FRAME, 6);
      retrain(4'hF);
      check_all_running(4'hF);
      traffic(13);
      expect_running(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        phy_end_edits(link);
      retrain(4'hF);
      check_all_running(4'hF);
    endtask

    // Register map, responses and irq
    task automatic run_registers();
      logic [31:0] value;
      logic [31:0] data;
      bit error;
      longint start_index;
      logic [11:0] unmapped [9] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h080, 12'h100, 12'hFFC};
      logic [11:0] read_only [8] = '{REG_ID, REG_CFG_STATUS, REG_SYNC, REG_SKEW, 12'h040, 12'h054, 12'h068, 12'h078};

      case_begin("reset values");
      power_on(1'b0, 3);
      wait_config_done();
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL reset");
      reg_expect(REG_FRAME, FRAME_RESET, 32'hFFFF_FFFF, "FRAME reset");
      reg_expect(REG_LATENCY, LATENCY_RESET, 32'hFFFF_FFFF, "LATENCY reset");
      reg_expect(REG_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, "WINDOW reset");
      reg_expect(REG_OPEN, OPEN_RESET, 32'hFFFF_FFFF, "OPEN reset");
      reg_expect(REG_RETRAIN, 32'h0, 32'hFFFF_FFFF, "RETRAIN reset");
      reg_expect(REG_CFG_STATUS, 32'h2, 32'h3, "CFG_STATUS reset");
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
      wait_snapshot();
      reg_expect(REG_SYNC, 32'h0, 32'hFFFF_FFFF, "SYNC reset");
      reg_expect(REG_SKEW, 32'h0, 32'hFFFF_FFFF, "SKEW reset");
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_expect(link_reg(link, REG_LINK_STATUS), 32'h0, 32'hFFFF_FFEF, "LINK_STATUS reset");
        reg_expect(link_reg(link, REG_LINK_TRAIN), 32'h0, 32'hFFFF_FFFF, "LINK_TRAIN reset");
        reg_expect(link_reg(link, REG_LINK_TRACK), 32'h0, 32'hFFFF_FFFF, "LINK_TRACK reset");
      end
      if (irq !== 1'b0)
        fail("irq high after reset");

      case_begin("read and write fields");
      register_pattern(REG_CTRL, 32'hFFFF_FFFE, CTRL_MASK);
      register_pattern(REG_CTRL, 32'h5A5A_A5A4, CTRL_MASK);
      register_pattern(REG_CTRL, 32'hA5A5_5A5A, CTRL_MASK);
      register_pattern(REG_CTRL, 32'h0000_0000, CTRL_MASK);
      register_pattern(REG_FRAME, 32'hFFFF_FFFF, FRAME_MASK);
      register_pattern(REG_FRAME, 32'hA5A5_5A5A, FRAME_MASK);
      register_pattern(REG_FRAME, 32'h5A5A_A5A5, FRAME_MASK);
      register_pattern(REG_FRAME, 32'h0000_0000, FRAME_MASK);
      register_pattern(REG_LATENCY, 32'hFFFF_FFFF, LATENCY_MASK);
      register_pattern(REG_LATENCY, 32'h5A5A_A5A5, LATENCY_MASK);
      register_pattern(REG_LATENCY, 32'hA5A5_5A5A, LATENCY_MASK);
      register_pattern(REG_LATENCY, 32'h0000_0000, LATENCY_MASK);
      register_pattern(REG_WINDOW, 32'hFFFF_FFFF, WINDOW_MASK);
      register_pattern(REG_WINDOW, 32'hA5A5_5A5A, WINDOW_MASK);
      register_pattern(REG_WINDOW, 32'h5A5A_A5A5, WINDOW_MASK);
      register_pattern(REG_WINDOW, 32'h0000_0000, WINDOW_MASK);
      register_pattern(REG_OPEN, 32'hFFFF_FFFF, OPEN_MASK);
      register_pattern(REG_OPEN, 32'h5A5A_A5A5, OPEN_MASK);
      register_pattern(REG_OPEN, 32'hA5A5_5A5A, OPEN_MASK);
      register_pattern(REG_OPEN, 32'h0000_0000, OPEN_MASK);
      register_pattern(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_MASK);
      register_pattern(REG_IRQ_ENABLE, 32'hA5A5_5A5A, IRQ_MASK);
      register_pattern(REG_IRQ_ENABLE, 32'h5A5A_A5A5, IRQ_MASK);
      register_pattern(REG_IRQ_ENABLE, 32'h0000_0000, IRQ_MASK);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_RETRAIN, 32'h0);
      reg_expect(REG_RETRAIN, 32'h0, 32'hFFFF_FFFF, "RETRAIN reads 0");
      cfg_write(REG_CTRL, CTRL_RESET);
      cfg_write(REG_FRAME, default_frame());
      cfg_write(REG_LATENCY, LATENCY_RESET);
      cfg_write(REG_WINDOW, WINDOW_RESET);
      cfg_write(REG_OPEN, OPEN_RESET);
      reg_read(REG_CFG_STATUS, value);
      if (!value[CFG_PENDING])
        note("CFG_STATUS.PENDING already clear right after a write");
      wait_config_done();
      pending_falls_once(REG_OPEN, OPEN_RESET);
      pending_falls_once(REG_WINDOW, WINDOW_RESET);

      case_begin("writes to read-only registers");
      foreach (read_only[index]) begin
        logic [31:0] previous_value;
        reg_read(read_only[index], previous_value);
        reg_write(read_only[index], ~previous_value);
        reg_expect(read_only[index], previous_value, read_only[index] == REG_CFG_STATUS ? 32'hFFFF_FFFE : 32'hFFFF_FFFF,
                   "write to a read-only register");
      end

      case_begin("error responses");
      foreach (unmapped[index]) begin
        expect_error(1'b0, unmapped[index], HSIZE_WORD, "unmapped address");
        expect_error(1'b1, unmapped[index], HSIZE_WORD, "unmapped address");
      end
      expect_error(1'b1, REG_OPEN, 3'b000, "byte access");
      expect_error(1'b1, REG_OPEN, 3'b001, "halfword access");
      expect_error(1'b0, REG_ID, 3'b001, "halfword access");
      expect_error(1'b1, REG_OPEN, 3'b011, "doubleword access");
      expect_error(1'b1, 12'h015, HSIZE_WORD, "unaligned access");
      expect_error(1'b0, 12'h006, HSIZE_WORD, "unaligned access");
      reg_expect(REG_OPEN, OPEN_RESET, 32'hFFFF_FFFF, "OPEN after refused writes");
      after_error_response();
      idle_transfer(HTRANS_IDLE);
      idle_transfer(HTRANS_BUSY);

      case_begin("pipelined write and read of one register");
      @(negedge hclk);
      begin
        int address_waits;
        int data_waits;
        logic [31:0] unused;
        ahb_transfer(1'b0, 1'b1, REG_IRQ_ENABLE, 32'h0000_0155, HSIZE_WORD, unused, error, address_waits, data_waits);
        ahb_transfer(1'b0, 1'b0, REG_IRQ_ENABLE, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
        if (error || data !== 32'h0000_0155)
          fail($sformatf("read right behind a write returned %h, expected 155", data));
        ahb_transfer(1'b0, 1'b1, REG_IRQ_ENABLE, 32'h0000_0000, HSIZE_WORD, unused, error, address_waits, data_waits);
        ahb_transfer(1'b0, 1'b1, REG_IRQ_ENABLE, 32'h0000_00AA, HSIZE_WORD, unused, error, address_waits, data_waits);
        ahb_transfer(1'b0, 1'b0, REG_IRQ_ENABLE, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
        if (error || data !== 32'h0000_00AA)
          fail($sformatf("read behind two writes returned %h, expected AA", data));
      end

      case_begin("core registers during core reset");
      core_reset_pulse(4'h0, 1'b0, start_index);
      check_link_down(4'h0, "core reset before any link opened");

      case_begin("training raises LINK_UP");
      reg_write(REG_IRQ_ENABLE, IRQ_MASK);
      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, IRQ_MASK);
      reg_expect(REG_IRQ_STATUS, 32'h0F0, IRQ_MASK, "LINK_UP and no LINK_DOWN after training");
      if (irq !== 1'b1)
        fail("irq low with LINK_UP set and enabled");
      reg_write(REG_IRQ_STATUS, 32'h0F0);
      hclk_cycles(2);
      reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after write 1 to clear");
      if (irq !== 1'b0)
        fail("irq high after IRQ_STATUS cleared");
      hclk_cycles(150);
      reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS with LINK_UP still true but not rising");
      reg_expect(REG_CFG_STATUS, 32'h2, 32'h3, "CFG_STATUS while running");

      case_begin("two writes in one transfer");
      window_begin();
      cfg_write(REG_LATENCY, latency_value(95, 5));
      cfg_write(REG_OPEN, 32'd21);
      reg_write(REG_RETRAIN, 32'hF);
      window_end(start_index);
      expect_training(4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'hF, "RETRAIN of every link");
      traffic(2);

      case_begin("retrain request during a training");
      window_begin();
      reg_write(REG_RETRAIN, 32'hF);
      window_end(start_index);
      expect_training(4'hF, start_index);
      wait_edge(sync_edge(start_index + 3));
      window_begin();
      reg_write(REG_RETRAIN, 32'hF);
      window_end(start_index);
      note("retrain requested again three syncs into the training");
      expect_training(4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'hF, "two RETRAIN requests, the second during the training");

      case_begin("LINK_EN cleared stops one link at once");
      sb_expect_stop(2, core_edge + 300 + longint'(cfg_target()));
      cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hB));
      wait_config_done();
      wait_settled(4'h4, 500);
      expect_quiet(4'h4);
      traffic(3);
      expect_running(4'hB);
      wait_snapshot();
      reg_expect(link_reg(2, REG_LINK_STATUS), ST_IDLE, 32'h2F, "LINK_STATUS of a disabled link");
      check_link_down(4'h4, "LINK_EN[2] cleared");

      case_begin("LINK_EN set again trains that link alone");
      train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'h4, start_index);
      wait_open(4'h4);
      expect_running(4'hF);
      check_all_running(4'hF);
      check_link_down(4'h0, "LINK_EN[2] set again");

      case_begin("irq follows IRQ_ENABLE for LINK_DOWN");
      retrain(4'h4);
      check_all_running(4'hF);
      reg_write(REG_IRQ_STATUS, IRQ_MASK & ~IRQ_LINK_DOWN_MASK);
      link_down_enable(2);
      check_link_down(4'h4, "RETRAIN of link 2");

      case_begin("LINK_DOWN set in the cycle of a write of 1");
      link_down_against_clear(1);

      case_begin("LINK_ERR");
      reg_write(REG_IRQ_STATUS, 32'h1FF);
      cfg_write(REG_FRAME, frame_value(k_run, 0));
      window_begin();
      reg_write(REG_RETRAIN, 32'h1);
      window_end(start_index);
      sb_expect_stop(0, sync_edge(start_index) + longint'(cfg_target()) + 40);
      wait_edge(sync_edge(open_sync(start_index, cfg_syncs())) + longint'(cfg_target()) + 40);
      wait_snapshot();
      expect_quiet(4'h1);
      expect_running(4'hE);
      check_failed(0, FLAG_ALIAS, "ARRIVAL_BOUND of 0");
      reg_expect(REG_IRQ_STATUS, 32'h001 | link_down_bits(4'h1, 4'h0, cfg_ctrl), IRQ_MASK, "LINK_ERR and LINK_DOWN of link 0");
      if (irq !== 1'b1)
        fail("irq low with LINK_ERR set and enabled");
      reg_write(REG_IRQ_ENABLE, 32'h0F0);
      hclk_cycles(2);
      if (irq !== 1'b0)
        fail("irq high with LINK_ERR and LINK_DOWN set but not enabled");
      reg_write(REG_IRQ_STATUS, 32'h001 | link_down_bits(4'h1, 4'h0, cfg_ctrl));
      reg_write(REG_IRQ_ENABLE, IRQ_MASK);

      case_begin("OPEN.SYNCS of 0 fails with LATE");
      cfg_write(REG_OPEN, 32'h0);
      window_begin();
      reg_write(REG_RETRAIN, 32'h8);
      window_end(start_index);
      sb_expect_stop(3, sync_edge(start_index) + longint'(running_target(3)) + 40);
      wait_edge(sync_edge(start_index + 2) + longint'(cfg_target()) + 40);
      wait_snapshot();
      expect_quiet(4'h9);
      expect_running(4'h6);
      check_failed(3, FLAG_LATE, "OPEN.SYNCS of 0");
      check_link_down(4'h8, "RETRAIN of link 3 alone");

      // Links 0 and 3 have failed, so clearing CTRL.EN closes only 1 and 2
      case_begin("CTRL.EN falling and rising brings failed links back");
      cfg_write(REG_OPEN, OPEN_RESET);
      cfg_write(REG_FRAME, default_frame());
      disable_links(4'h6);
      check_link_down(4'h6, "CTRL.EN cleared with links 0 and 3 failed");
      train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'hF, start_index);
      wait_open(4'hF);
      check_all_running(4'hF);
      check_link_down(4'h0, "CTRL.EN set again");
      reg_read(REG_SYNC, value);
      note($sformatf("SYNC.COUNT %0d", value[15:0]));
      if (value[15:0] == 0 || value[16])
        fail($sformatf("SYNC %h after steady syncs", value));

      case_begin("flag and open sync in one cycle");
      flag_at_open_sync();

      // The other causes at full rate are checked above and in the errors run
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      case_begin("CTRL.EN cleared and set again before the snapshot");
      enable_blink(cfg_ctrl);

      case_begin("LINK_EN[1] and LINK_EN[2] written in the cycle of the snapshot");
      link_en_at_snapshot(cfg_ctrl);

      case_begin("RETRAIN arriving around a sync");
      retrain_around_sync();

      case_begin("open sync in the late steps of a training");
      open_or_late();
    endtask

    // Delay link 2's PHY by 24 words, so that its arrival lies late in the
    // sync period and the steps after MEASURE span a sync. Then retrain it
    // with OPEN.SYNCS around the least that it needs. At each open sync the
    // link must open exactly then, or fail with LATE and stay quiet.
    task automatic open_or_late();
      logic [31:0] open;
      logic [31:0] status;
      longint start_index;
      string outcomes;
      open = cfg_open;
      sb_expect_stop(2, core_edge + 300 + longint'(cfg_target()));
      cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hB));
      wait_config_done();
      wait_settled(4'h4, 500);
      rx_run[2][0] = 1'b0;
      wait_fs(3 * HALF_FS);
      phy_latency[2] = phy_latency[2] + 24;
      rx_run[2][0] = 1'b1;
      note($sformatf("PHY %s", phy_text(2)));
      train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'h4, start_index);
      wait_open(4'h4);
      check_all_running(4'hF);
      outcomes = "";
      for (int unsigned syncs = OPEN_LATE_FIRST; syncs <= OPEN_LATE_LAST; syncs++) begin
        cfg_write(REG_OPEN, syncs);
        window_begin();
        reg_write(REG_RETRAIN, 32'h4);
        window_end(start_index);
        sb_expect_open(2, start_index, syncs, cfg_target(), 1'b0);
        sb_may_stay_down[2] = 1;
        wait_edge(sync_edge(open_sync(start_index, syncs)) + longint'(cfg_target()) + 40);
        wait_snapshot();
        if (sb_state[2] == SB_RUN) begin
          check_running(2);
          outcomes = {outcomes, $sformatf(" %0d open", syncs)};
        end else begin
          check_flags(2, 16'h1 << FLAG_LATE, $sformatf("OPEN.SYNCS of %0d", syncs));
          outcomes = {outcomes, $sformatf(" %0d LATE", syncs)};
        end
      end
      note($sformatf("link 2 by OPEN.SYNCS:%s", outcomes));
      cfg_write(REG_OPEN, open);
      retrain(4'h4);
      check_all_running(4'hF);
    endtask

    // Write RETRAIN at five positions, 22 to 10 cycles before a sync, so
    // that the transfer reaches the core before the sync, around it or
    // after it. Each write starts one training, at that sync or at the
    // next, and the links must stop at the start sync of the schedule that
    // they open on. A request kept for more than one cycle across the sync
    // would start a training at the sync and restart it at the next.
    task automatic retrain_around_sync();
      logic [31:0] open;
      logic [31:0] unused;
      bit error;
      int address_waits;
      int data_waits;
      longint sync_index;
      longint start_index;
      int unsigned target;
      string choices;
      open = cfg_open;
      cfg_write(REG_OPEN, 32'd12);
      wait_config_done();
      target = cfg_target();
      for (int lead = 22; lead >= 10; lead -= 3) begin
        sync_index = sync_after(core_edge) + 1;
        wait_edge(sync_edge(sync_index) - lead);
        for (int unsigned link = 0; link < LINKS; link++) begin
          sb_stop_edge[link] = -1;
          sb_expect_open(link, sync_index + 1, cfg_syncs(), target, cfg_half());
          sb_expect_alternative(link, sync_index, cfg_syncs(), target, cfg_half());
        end
        @(negedge hclk);
        ahb_transfer(1'b0, 1'b1, REG_RETRAIN, 32'hF, HSIZE_WORD, unused, error, address_waits, data_waits);
        wait_open(4'hF);
        choices = "";
        for (int unsigned link = 0; link < LINKS; link++) begin
          start_index = sb_choice[link] == 0 ? sync_index + 1 : sync_index;
          choices = {choices, $sformatf(" %0d", start_index - sync_index)};
          if (sb_stop_edge[link] <= sync_edge(start_index - 1) + longint'(target)
              || sb_stop_edge[link] > sync_edge(start_index) + longint'(target))
            fail($sformatf("RETRAIN %0d cycles before sync %0d: link %0d stopped at edge %0d and opened on start sync %0d",
                           lead, sync_index, link, sb_stop_edge[link], start_index));
        end
        note($sformatf("RETRAIN written %0d cycles before sync %0d: start syncs%s after it", lead, sync_index,
                       choices));
      end
      cfg_write(REG_OPEN, open);
      wait_config_done();
      check_all_running(4'hF);
    endtask

    // LOCK_LOSS raised at the open sync: rx_rst_n is asserted at the core
    // edge that samples the open sync, and up to two cycles before or
    // after it. Raised at or before that edge, the flag wins and the link
    // never opens; raised after it, the link opens and then fails. The
    // read side stops before the start word is read, so no word is
    // delivered either way.
    task automatic flag_at_open_sync();
      longint start_index;
      longint open_edge;
      logic [31:0] irq_status;
      logic [31:0] status;
      logic [31:0] open;
      open = cfg_open;
      cfg_write(REG_OPEN, 32'd12);
      for (int offset = -2; offset <= 2; offset++) begin
        reg_write(REG_IRQ_STATUS, 32'h1FF);
        window_begin();
        reg_write(REG_RETRAIN, 32'hF);
        window_end(start_index);
        for (int unsigned link = 0; link < LINKS; link++)
          sb_expect_stop(link, sync_edge(start_index) + longint'(running_target(link)) + 40);
        open_edge = sync_edge(open_sync(start_index, cfg_syncs()));
        note($sformatf("rx_rst_n low at the open sync's edge %s %0d", offset < 0 ? "-" : "+",
                       offset < 0 ? -offset : offset));
        wait_edge(open_edge + offset - 1);
        @(negedge core_clk);
        rx_rst_n = 1'b0;
        wait_fs(9 * NS);
        rx_rst_n = 1'b1;
        wait_edge(open_edge + longint'(cfg_target()) + 17 * 2);
        expect_quiet(4'hF);
        wait_snapshot();
        reg_read(REG_IRQ_STATUS, irq_status);
        if (offset <= 0 && irq_status[7:0] != 8'h0F)
          fail($sformatf("IRQ_STATUS %h, expected LINK_ERR of every link and no LINK_UP", irq_status));
        if (offset > 0 && irq_status[7:0] != 8'hFF)
          fail($sformatf("IRQ_STATUS %h, expected LINK_ERR and LINK_UP of every link", irq_status));
        for (int unsigned link = 0; link < LINKS; link++) begin
          reg_read(link_reg(link, REG_LINK_STATUS), status);
          if (status[3:0] != ST_FAIL || status[5] || status[15:8] != 8'h10)
            fail($sformatf("link %0d LINK_STATUS %h, expected FAIL, not open, with LOCK_LOSS alone", link, status));
        end
      end
      reg_write(REG_IRQ_STATUS, 32'h1FF);
      cfg_write(REG_OPEN, open);
      retrain(4'hF);
      check_all_running(4'hF);
    endtask

    // With LINK_DOWN of one link set alone, irq is high exactly when
    // IRQ_ENABLE holds that bit
    task automatic link_down_enable(int unsigned link);
      logic [31:0] status;
      logic [31:0] settings [5];

      // Fill the settings one by one, because function calls inside an
      // assignment pattern are lost when the bench is verilated
      settings[0] = 32'h0;
      settings[1] = link_down_bits(4'h1 << link, 4'h0, CTRL_MASK);
      settings[2] = link_down_bits(4'h1 << ((link + 1) % LINKS), 4'h0, CTRL_MASK);
      settings[3] = IRQ_MASK & ~IRQ_LINK_DOWN_MASK;
      settings[4] = IRQ_MASK;
      wait_snapshot();
      reg_read(REG_IRQ_STATUS, status);
      if (status != link_down_bits(4'h1 << link, 4'h0, cfg_ctrl))
        fail($sformatf("IRQ_STATUS %h, expected LINK_DOWN of link %0d alone", status, link));
      foreach (settings[index]) begin
        reg_write(REG_IRQ_ENABLE, settings[index]);
        hclk_cycles(2);
        if (irq !== |(status & settings[index]))
          fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, settings[index]));
        else
          note($sformatf("irq %b with IRQ_ENABLE %h", irq, settings[index]));
      end
    endtask

    // Retrain one link with LINK_DOWN alone enabled, and write 1 to
    // LINK_DOWN in every hclk cycle from before the link leaves RUN until
    // well after the snapshot that shows it. The snapshot's cause wins over
    // the write in its cycle, so irq is high for exactly one cycle.
    task automatic link_down_against_clear(int unsigned link);
      longint start_index;
      logic [31:0] status;
      logic [31:0] unused;
      bit error;
      int address_waits;
      int data_waits;
      reg_write(REG_IRQ_ENABLE, IRQ_LINK_DOWN_MASK);
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      window_begin();
      reg_write(REG_RETRAIN, 32'h1 << link);
      window_end(start_index);
      expect_training(4'h1 << link, start_index);
      irq_high_cycles = 0;
      @(negedge hclk);
      for (int clear = 0; clear < 250; clear++) begin
        ahb_transfer(1'b0, 1'b1, REG_IRQ_STATUS, IRQ_LINK_DOWN_MASK, HSIZE_WORD, unused, error, address_waits,
                     data_waits);
        if (error || address_waits != 0 || data_waits != 0)
          fail($sformatf("write of 1 to LINK_DOWN number %0d: error %0d, %0d and %0d waits", clear, error,
                         address_waits, data_waits));
      end
      reg_read(REG_IRQ_STATUS, status);
      if ((status & IRQ_LINK_DOWN_MASK) != 0)
        fail($sformatf("bench: IRQ_STATUS %h, the snapshot came after 250 cycles of writes", status));
      else if (irq_high_cycles != 1)
        fail($sformatf("irq high for %0d hclk cycles while LINK_DOWN was written 1 in every cycle, expected 1",
                       irq_high_cycles));
      else
        note("LINK_DOWN won over the write of 1 in its cycle: irq high for one cycle");
      wait_open(4'h1 << link);
      check_link_down(4'h0, "after the writes of 1");
      reg_write(REG_IRQ_ENABLE, IRQ_MASK);
    endtask

    // Read CFG_STATUS in every hclk cycle behind a configuration write.
    // PENDING reads 1 right behind the write and falls once, when the core
    // domain holds the set. It must not read 0 while the transfer is still
    // in flight, so it never rises again without a new write.
    task automatic pending_falls_once(logic [11:0] address, logic [31:0] data);
      logic [31:0] status;
      logic [31:0] unused;
      bit error;
      int address_waits;
      int data_waits;
      string trace;
      bit cleared;
      bit rose_again;
      trace = "";
      cleared = 0;
      rose_again = 0;
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b1, address, data, HSIZE_WORD, unused, error, address_waits, data_waits);
      for (int read = 0; read < 40; read++) begin
        ahb_transfer(1'b0, 1'b0, REG_CFG_STATUS, 32'h0, HSIZE_WORD, status, error, address_waits, data_waits);
        if (error || address_waits != 0 || data_waits != 0)
          fail($sformatf("CFG_STATUS read %0d behind a write: error %0d, %0d and %0d waits", read, error,
                         address_waits, data_waits));
        trace = {trace, status[CFG_PENDING] ? "1" : "0"};
        if (status[CFG_PENDING] && cleared)
          rose_again = 1;
        if (!status[CFG_PENDING])
          cleared = 1;
      end
      if (trace[0] != "1" || rose_again || !cleared)
        fail($sformatf("CFG_STATUS.PENDING in the cycles behind a write of %h: %s, expected ones then zeros",
                       address, trace));
      else
        note($sformatf("CFG_STATUS.PENDING behind a write of %h: %s", address, trace));
    endtask

    // A transfer pipelined behind an ERROR response is decoded from its own
    // address phase, not from the refused one
    task automatic after_error_response();
      logic [31:0] data;
      logic [31:0] unused;
      bit error;
      int address_waits;
      int data_waits;
      @(negedge hclk);
      ahb_transfer(1'b0, 1'b0, REG_ID, 32'h0, 3'b001, unused, error, address_waits, data_waits);
      if (!error)
        fail("halfword read of ID answered OKAY");
      ahb_transfer(1'b0, 1'b0, REG_ID, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
      if (error || data_waits != 0 || data !== ID_VALUE)
        fail($sformatf("read of ID behind an ERROR response: error %0d, %0d waits, %h", error, data_waits, data));
      ahb_transfer(1'b0, 1'b1, 12'h016, 32'h0, HSIZE_WORD, unused, error, address_waits, data_waits);
      if (!error)
        fail("unaligned write answered OKAY");
      ahb_transfer(1'b0, 1'b0, REG_OPEN, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
      if (error || data_waits != 0 || data !== cfg_open)
        fail($sformatf("read of OPEN behind an ERROR response: error %0d, %0d waits, %h", error, data_waits, data));
      ahb_transfer(1'b0, 1'b0, 12'h080, 32'h0, HSIZE_WORD, unused, error, address_waits, data_waits);
      if (!error)
        fail("read of an unmapped address answered OKAY");
      ahb_transfer(1'b0, 1'b0, REG_WINDOW, 32'h0, HSIZE_WORD, data, error, address_waits, data_waits);
      if (error || data_waits != 0 || data !== cfg_window)
        fail($sformatf("read of WINDOW behind an ERROR response: error %0d, %0d waits, %h", error, data_waits, data));
      note("reads behind ERROR responses return their own registers");
    endtask

    task automatic register_pattern(logic [11:0] address, logic [31:0] pattern, logic [31:0] mask);
      reg_write(address, pattern);
      reg_expect(address, pattern, mask, "written fields");
    endtask

    // IDLE and BUSY get a zero-wait OKAY
    task automatic idle_transfer(logic [1:0] kind);
      @(negedge hclk);
      hsel = 1'b1;
      haddr = REG_CTRL;
      htrans = kind;
      hwrite = 1'b1;
      hsize = HSIZE_WORD;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      #10ps;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("htrans %b not answered with a zero-wait OKAY", kind));
      reg_expect(REG_CTRL, cfg_ctrl, 32'hFFFF_FFFF, "CTRL after an IDLE or BUSY transfer");
    endtask

    // Lane lock after rx_rst_n, timed through LINK_STATUS.LOCK
    task automatic run_relock();
      int relock_positions [3] = '{1, 5, 9};
      case_begin($sformatf("bring-up with K = %0d", k_run));
      power_on(1'b0, 3);
      phy_stagger();
      bring_up_through_release_wait(32'd12);
      traffic(1);
      foreach (relock_positions[index])
        relock(relock_positions[index]);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_flags(link, 16'h1 << FLAG_LOCK_LOSS, "rx_rst_n in traffic");

      case_begin("rx_rst_n pulsed in scan mode, with every link failed and locked");
      rx_reset_in_scan_mode();

      case_begin("RELEASE of 255, past which the read side's cycle count holds");
      release_at_count_limit();

      case_begin("one sync left out, TARGET below the sync period");
      left_out_sync();

      case_begin("RELEASE of 255 at K = 17, TARGET above the sync period");
      train_at_k(17);
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      traffic(2);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++)
        check_running(link);
      reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD at RELEASE 255 and K = 17");
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR with syncs at the trained K");

      case_begin("one sync left out at K = 61, a sync period above 1,023 cycles");
      train_at_k(61);
      left_out_sync();
    endtask

    // Pulse rx_rst_n in scan mode, where scan_clk drives every tree and
    // every reset synchronizer output is held inactive. The read side must
    // not see the rx reset, so LOCK still reads 1 afterwards. scan_clk
    // gives four cycles of 10 ns and then stays low. Scan mode lasts for
    // 684 core_clk edges, across one sync, so the core tree counts exactly
    // one sync period between the syncs that it sees and raises no
    // OFF_PERIOD. The rx trees lose about one frame of words, but a lane
    // unlocks only after three missed markers, 1.9 us at K = 40.
    localparam int SCAN_CORE_EDGES = 684;

    task automatic rx_reset_in_scan_mode();
      logic [31:0] status;
      longint first_edge;
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_read(link_reg(link, REG_LINK_STATUS), status);
        if (status[3:0] != ST_FAIL || !status[4])
          fail($sformatf("bench: link %0d LINK_STATUS %h before scan mode, expected FAIL with LOCK", link, status));
      end

      // Enter scan mode with the clocks low, 20 cycles after a sync
      wait_edge(sync_edge(sync_after(core_edge)) + 20);
      @(negedge core_clk);
      first_edge = core_edge + 1;
      scan_mode = 1'b1;
      rx_rst_n = 1'b0;
      note("scan_mode set, rx_rst_n asserted");

      // Give one scan_clk edge in the rx reset and three after it
      for (int cycle = 0; cycle < 4; cycle++) begin
        wait_fs(5 * NS);
        scan_clk = 1'b1;
        wait_fs(5 * NS);
        scan_clk = 1'b0;
        if (cycle == 0) begin
          rx_rst_n = 1'b1;
          note("rx_rst_n released in scan mode");
        end
      end
      wait_edge(first_edge + SCAN_CORE_EDGES - 1);
      @(negedge core_clk);
      scan_mode = 1'b0;
      note("scan_mode cleared");

      wait_fs(LOCK_PATH_FS + SNAPSHOT_LAG_FS);
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_read(link_reg(link, REG_LINK_STATUS), status);
        if (status[3:0] != ST_FAIL || !status[4] || status[15:8] != 8'((16'h1 << FLAG_LOCK_LOSS) >> 8))
          fail($sformatf("link %0d LINK_STATUS %h after rx_rst_n in scan mode, expected FAIL with LOCK and LOCK_LOSS alone",
                         link, status));
        else
          note($sformatf("link %0d LINK_STATUS %h after rx_rst_n in scan mode", link, status));
      end
    endtask

    // Give every link the PHY latency of one link plus a multiple of 16
    // words. 16 words take exactly 17 core cycles, so ARRIVAL moves by
    // exactly 17 for each, and a MARGIN can be chosen that makes RELEASE
    // 255. With frames of 680 cycles the cycle count then stays at 255 for
    // most of each sync period, and the read side must still release and
    // check only at the release cycle itself.
    task automatic release_at_count_limit();
      int unsigned base_link;
      int unsigned steps;
      int unsigned arrival;
      int unsigned latency;
      base_link = 0;
      for (int unsigned link = 1; link < LINKS; link++)
        if (trained_arrival[link] % 17 > trained_arrival[base_link] % 17)
          base_link = link;
      if (trained_arrival[base_link] % 17 < 2 || trained_arrival[base_link] > 240)
        fail($sformatf("bench: no link has an ARRIVAL that reaches 240 to 254 in steps of 17 (link %0d ARRIVAL %0d)",
                       base_link, trained_arrival[base_link]));
      steps = (240 - trained_arrival[base_link] + 16) / 17;
      arrival = trained_arrival[base_link] + 17 * steps;
      latency = phy_latency[base_link] + 16 * steps;
      for (int unsigned link = 0; link < LINKS; link++) begin
        rx_run[link][0] = 1'b0;
        rx_run[link][1] = 1'b0;
      end
      wait_fs(3 * HALF_FS);
      for (int unsigned link = 0; link < LINKS; link++) begin
        phy_latency[link] = latency;
        rx_run[link][0] = 1'b1;
        rx_run[link][1] = 1'b1;
        note($sformatf("PHY %s", phy_text(link)));
      end
      note($sformatf("expected ARRIVAL %0d, link %0d's %0d plus %0d cycles", arrival, base_link,
                     trained_arrival[base_link], 17 * steps));
      cfg_write(REG_WINDOW, window_value(1, 16));
      cfg_write(REG_LATENCY, latency_value(300, 255 - arrival));
      retrain(4'hF);
      check_all_running(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        if (trained_release[link] != 255)
          fail($sformatf("link %0d ARRIVAL %0d after %0d words more PHY latency, expected %0d", link,
                         trained_arrival[link], 16 * steps, arrival));
      traffic(2);
    endtask

    // Leave out one sync. The read side checks nothing in that period, and
    // the next regular sync finds the start word, so every link runs on
    // with no flag and every word checked, and SYNC.OFF_PERIOD and SYNC_ERR
    // are set. The frame sent at the left-out sync has no sync of its own,
    // so MESH_ARRIVAL is read only after the start word of the next regular
    // sync, where it must read TARGET, and SPREAD 0. With TARGET above the
    // period, the start word of the frame before is still on its way at
    // each sync, so every later start word must still be timed from its
    // own sync.
    task automatic left_out_sync();
      longint skipped;
      reg_write(REG_IRQ_STATUS, IRQ_MASK);
      skipped = sync_after(core_edge) + 1;
      skipped_sync_edge = sync_edge(skipped);
      note($sformatf("sync %0d left out, TARGET %0d", skipped, cfg_target()));
      wait_edge(sync_edge(skipped + 1) + longint'(cfg_target()) + 2);
      skipped_sync_edge = -1;
      wait_snapshot();
      expect_running(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        check_running(link);
      reg_expect(REG_SKEW, 32'h0, 32'h1FF, "SKEW.SPREAD after a left-out sync");
      reg_expect(REG_SYNC, 32'h1_0000, 32'h1_0000, "SYNC.OFF_PERIOD after a left-out sync");
      reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_SYNC_ERR, 32'h1 << IRQ_SYNC_ERR, "IRQ_STATUS.SYNC_ERR after a left-out sync");
    endtask

    // Stop the links, move the transmitter and the syncs to another K while
    // the links are idle, and train them there on the same PHY, LATENCY and
    // MARGIN. The start word arrives as many cycles after its sync at any K,
    // so ARRIVAL and RELEASE keep their values. Until the training starts,
    // the sync check keeps the old K and finds the syncs off-period.
    task automatic train_at_k(int unsigned k);
      longint start_index;
      int unsigned release_before [LINKS];
      for (int unsigned link = 0; link < LINKS; link++)
        release_before[link] = trained_release[link];
      disable_links(4'hF);
      k_run = k;
      note($sformatf("transmitter and syncs at K = %0d, a sync period of %0d cycles", k_run, period_cycles()));
      cfg_write(REG_FRAME, default_frame());
      train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'hF, start_index);
      wait_open(4'hF);
      wait_snapshot();
      for (int unsigned link = 0; link < LINKS; link++) begin
        check_running(link);
        if (trained_release[link] != release_before[link])
          fail($sformatf("link %0d RELEASE %0d at K = %0d, %0d before", link, trained_release[link], k_run,
                         release_before[link]));
      end
      reg_expect(REG_SKEW, 32'h0, 32'h1FF, $sformatf("SKEW.SPREAD at K = %0d", k_run));
    endtask

    // Bring-up polling LINK_STATUS until the links open. The re-arm ends at
    // least 36 cycles after the arrival, past that sync period's release
    // point, so at K = 40 every link waits in RELEASE_WAIT for more than 600
    // cycles, far longer than the snapshot's refresh and lag. Each link must
    // be read there before it reads OPEN_WAIT or RUN.
    //
    // After phy_stagger link n differs from link 0 only by n words of PHY
    // latency, and every link takes the same number of cycles for each
    // step, so link n+1 is never in a later step than link n. The links are
    // read from 3 down to 0 in each round, and as snapshots only move
    // forward, the STATE codes (IDLE to RUN in training order) must not
    // fall from one read to the next.
    task automatic bring_up_through_release_wait(logic [31:0] open);
      longint start_index;
      longint limit;
      logic [31:0] status;
      logic [3:0] waited;
      logic [3:0] early;
      logic [3:0] previous_state;
      bit order_failed;
      wait_config_done();
      cfg_write(REG_FRAME, default_frame());
      cfg_write(REG_LATENCY, LATENCY_RESET);
      cfg_write(REG_WINDOW, WINDOW_RESET);
      cfg_write(REG_OPEN, open);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      cfg_write(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF) & ~32'h1);
      wait_config_done();
      if (sync_from > sync_after(core_edge) + 1)
        sync_from = sync_after(core_edge) + 1;
      wait_edge(sync_edge(sync_from) + 1);
      train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'hF, start_index);

      // Poll every link's state
      waited = 4'h0;
      early = 4'h0;
      limit = core_edge + sync_edge(cfg_syncs() + 4);
      order_failed = 0;
      while (!sb_settled(4'hF) && core_edge < limit) begin
        previous_state = ST_IDLE;
        for (int link = LINKS - 1; link >= 0; link--) begin
          reg_read(link_reg(link, REG_LINK_STATUS), status);
          if (status[3:0] < previous_state && !order_failed) begin
            order_failed = 1;
            fail($sformatf("link %0d LINK_STATUS %h, an earlier step than STATE %0d of link %0d, which has more PHY latency",
                           link, status, previous_state, link + 1));
          end
          if (status[3:0] <= ST_RUN)
            previous_state = status[3:0];
          if (status[3:0] == ST_RELEASE_WAIT) begin
            waited[link] = 1'b1;
          end else if ((status[3:0] == ST_OPEN_WAIT || status[3:0] == ST_RUN) && !waited[link] && !early[link]) begin
            early[link] = 1'b1;
            fail($sformatf("link %0d LINK_STATUS %h, read before RELEASE_WAIT was seen", link, status));
          end
        end
      end
      if (!sb_settled(4'hF))
        fail("links not settled after the bring-up training");
      expect_running(4'hF);
      note($sformatf("RELEASE_WAIT read before the open on links %b", waited));
      check_all_running(4'hF);
    endtask

    // Give all links the clock phases and lane skews of link 0, and link n
    // a PHY latency n words longer. One rx_rst_n edge then stops lane 1 of
    // the four links at four word positions in a row.
    task automatic phy_stagger();
      for (int unsigned link = 0; link < LINKS; link++) begin
        rx_run[link][0] = 1'b0;
        rx_run[link][1] = 1'b0;
      end
      wait_fs(3 * HALF_FS);
      for (int unsigned link = 0; link < LINKS; link++) begin
        phy_latency[link] = phy_latency[0] + link;
        rx_phase[link][0] = rx_phase[0][0];
        rx_phase[link][1] = rx_phase[0][1];
        for (int unsigned lane = 0; lane < LANES; lane++)
          phy_skew[link][lane] = phy_skew[0][lane];
        rx_run[link][0] = 1'b1;
        rx_run[link][1] = 1'b1;
        note($sformatf("PHY %s", phy_text(link)));
      end
    endtask

    // Stop the write sides with rx_rst_n three quarters into the rx cycle
    // that follows the edge position words after lane 1's marker of link 0,
    // which is position - n words after it on link n. rx_rst_n stays low
    // for half a frame, so every lane sees its first marker in the next
    // frame, locks on the fifth and deskews on the sixth. LOCK must read 0
    // just before the sixth frame's markers, and 1 once the lock path and
    // the snapshot's lag have passed after them: a lane that took one
    // marker more or less moves LOCK by a whole frame.
    task automatic relock(int position);
      longint frame;
      longint stop_fs;
      longint first_fs;
      longint last_fs;
      longint marker_time;
      logic [31:0] status;
      case_begin($sformatf("relock after rx_rst_n, lane 1 stopped %0d to %0d words past its marker",
                           position - 3, position));
      frame = sync_after(core_edge) + 1;
      stop_fs = marker_fs(0, frame, 1) + longint'(position) * rx_period[0][0] + 3 * rx_period[0][0] / 4;
      wait_until_fs(stop_fs);
      rx_rst_n = 1'b0;
      for (int unsigned link = 0; link < LINKS; link++)
        sb_expect_stop(link, core_edge + longint'(cfg_target()) + 40);
      note("rx_rst_n asserted");
      wait_fs(longint'(frame_words(1'b0, k_run)) * rx_period[0][0] / 2);
      rx_rst_n = 1'b1;
      note("rx_rst_n released");

      // Markers of the sixth frame after the stop
      first_fs = 64'h7FFF_FFFF_FFFF_FFFF;
      last_fs = 0;
      for (int unsigned link = 0; link < LINKS; link++)
        for (int unsigned lane = 0; lane < LANES; lane++) begin
          marker_time = marker_fs(link, frame + 6, lane);
          if (marker_time < first_fs)
            first_fs = marker_time;
          if (marker_time > last_fs)
            last_fs = marker_time;
        end

      wait_until_fs(first_fs - 60 * NS);
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_read(link_reg(link, REG_LINK_STATUS), status);
        if (status[4])
          fail($sformatf("link %0d LOCK before the markers of the sixth frame after rx_rst_n", link));
      end
      wait_until_fs(last_fs + LOCK_PATH_FS + SNAPSHOT_LAG_FS);
      for (int unsigned link = 0; link < LINKS; link++) begin
        reg_read(link_reg(link, REG_LINK_STATUS), status);
        if (!status[4])
          fail($sformatf("link %0d no LOCK %0d ns after the markers of the sixth frame after rx_rst_n", link,
                         (LOCK_PATH_FS + SNAPSHOT_LAG_FS) / NS));
        else
          note($sformatf("link %0d locked on the sixth frame after rx_rst_n", link));
      end
    endtask

    // Latency runs: random phase, skew and offsets; TARGET first at its
    // reset value, then at pad 0 on the slowest link
    task automatic run_latency(bit half);
      int unsigned release_max;
      int unsigned mesh_first [LINKS];
      int unsigned release_first [LINKS];
      int unsigned arrival_first [LINKS];
      longint flits_first [LINKS];
      longint flit_min_first [LINKS];
      longint flit_max_first [LINKS];
      longint unknown_first [LINKS];
      case_begin($sformatf("latency run, %s rate, seed %0d", half ? "half" : "full", seed));
      flit_start();
      power_on(half, DESKEW_DEPTH);
      bring_up(ctrl_value(half, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h0);
      traffic(8);
      check_flits(4'hF);
      release_max = 0;
      for (int unsigned link = 0; link < LINKS; link++) begin
        mesh_first[link] = sb_mesh_offset[link];
        release_first[link] = trained_release[link];
        arrival_first[link] = trained_arrival[link];
        flits_first[link] = flit_count[link];
        flit_min_first[link] = flit_min[link];
        flit_max_first[link] = flit_max[link];
        unknown_first[link] = flit_unknown[link];
        if (trained_release[link] > release_max)
          release_max = trained_release[link];
      end

      case_begin("latency run at pad 0 on the slowest link");
      cfg_write(REG_LATENCY, latency_value(release_max + 8, cfg_margin()));
      retrain(4'hF);
      check_all_running(4'hF);
      traffic(8);
      expect_running(4'hF);
      check_flits(4'hF);
      for (int unsigned link = 0; link < LINKS; link++)
        $display("LATENCY rate=%s seed=%0d k=%0d link=%0d phase_ps=%0d skew=%0d,%0d,%0d,%0d arrival=%0d release=%0d target=%0d mesh=%0d flits=%0d flit_min=%0d flit_max=%0d zero_target=%0d pad=%0d zero_mesh=%0d zero_flits=%0d zero_flit_min=%0d zero_flit_max=%0d read_to_mesh=%0d unknown=%0d checked=%0d",
                 half ? "half" : "full", seed, k_run, link, rx_phase[link][half] / 1000,
                 phy_skew[link][0], phy_skew[link][1], phy_skew[link][2], phy_skew[link][3],
                 arrival_first[link], release_first[link], LATENCY_RESET[8:0], mesh_first[link],
                 flits_first[link], flit_min_first[link], flit_max_first[link],
                 cfg_target(), trained_pad[link], sb_mesh_offset[link],
                 flit_count[link], flit_min[link], flit_max[link],
                 buffer_to_mesh_cycles(int'(sb_mesh_offset[link]), trained_release[link]),
                 unknown_first[link] + flit_unknown[link], sb_checked[link]);
    endtask

    // Rate switch under traffic, there and back, ending at the same TARGET.
    // Each switch draws a new phase and lane skew.
    task automatic run_latency_switch(bit half);
      string rates;
      string phases [LINKS];
      string skews [LINKS];
      string meshes [LINKS];
      string flits [LINKS];
      longint flit_low [LINKS];
      longint flit_high [LINKS];
      longint unknown [LINKS];
      rates = half ? "half,full,half" : "full,half,full";
      case_begin($sformatf("rate switch latency run, %s, seed %0d", rates, seed));
      flit_start();
      power_on(half, DESKEW_DEPTH);
      bring_up(ctrl_value(half, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h0);
      for (int unsigned step = 0; step < 3; step++) begin
        if (step > 0) begin
          case_begin($sformatf("rate switch to %s rate under traffic", half ^ step[0] ? "half" : "full"));
          rate_switch(half ^ step[0], step == 2, DESKEW_DEPTH);
        end
        traffic(6);
        expect_running(4'hF);
        check_flits(4'hF);
        for (int unsigned link = 0; link < LINKS; link++) begin
          phases[link] = {phases[link], step > 0 ? "," : "", $sformatf("%0d", rx_phase[link][phy_half[link]] / 1000)};
          skews[link] = {skews[link], step > 0 ? "," : "", $sformatf("%0d", skew_spread(link))};
          meshes[link] = {meshes[link], step > 0 ? "," : "", $sformatf("%0d", sb_mesh_offset[link])};
          flits[link] = {flits[link], step > 0 ? "," : "", $sformatf("%0d", flit_count[link])};
          if (step == 0 || flit_min[link] < flit_low[link])
            flit_low[link] = flit_min[link];
          if (step == 0 || flit_max[link] > flit_high[link])
            flit_high[link] = flit_max[link];
          unknown[link] = (step == 0 ? 0 : unknown[link]) + flit_unknown[link];
        end
      end
      for (int unsigned link = 0; link < LINKS; link++)
        $display("SWITCH rates=%s seed=%0d k=%0d link=%0d phase_ps=%s skew=%s target=%0d mesh=%s flits=%s flit_min=%0d flit_max=%0d unknown=%0d checked=%0d",
                 rates, seed, k_run, link, phases[link], skews[link], cfg_target(), meshes[link], flits[link],
                 flit_low[link], flit_high[link], unknown[link], sb_checked[link]);
    endtask

    // Every flit of a running link on TARGET, and every word identified
    task automatic check_flits(logic [3:0] mask);
      for (int unsigned link = 0; link < LINKS; link++) begin
        if (!mask[link])
          continue;
        if (flit_count[link] == 0)
          fail($sformatf("link %0d: no flit timed", link));
        else if (flit_min[link] != longint'(cfg_target()) || flit_max[link] != longint'(cfg_target()))
          fail($sformatf("link %0d: flit latency %0d to %0d cycles, TARGET %0d", link, flit_min[link],
                         flit_max[link], cfg_target()));
        if (flit_unknown[link] != 0)
          fail($sformatf("link %0d: %0d words at the mesh port not found among the words sent", link,
                         flit_unknown[link]));
        note($sformatf("link %0d: %0d flits, each %0d cycles after its frame's sync less its read slot", link,
                       flit_count[link], flit_max[link]));
      end
    endtask

    task automatic run();
      case (test_name)
        "workload": run_workload(1'b0);
        "half_rate": run_workload(1'b1);
        "pads": run_pads();
        "lockstep": run_lockstep();
        "rate_switch": run_rate_switch();
        "resets": run_resets(rate_name == "half");
        "errors": run_errors();
        "registers": run_registers();
        "latency": run_latency(rate_name == "half");
        "relock": run_relock();
        "latency_switch": run_latency_switch(rate_name == "half");
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  dla_tb_cases cases;

  // Run selection and watchdog

  initial begin : main
    longint timeout_us;
    real reference_ns;

    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("rate=%s", rate_name))
      rate_name = "full";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 200;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 40;
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9)
                 ^ (rate_name == "half" ? 64'h94D0_49BB_1331_11EB : 64'h0);
    void'(rand_next());
    reference_ns = real'(REF_FS) / 17.0e6;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < reference_ns * 0.99 || period_ns > reference_ns * 1.01)
        fail($sformatf("period_ns %f is not the core clock of the reference (%f ns)", period_ns, reference_ns));
    end

    // Quiet inputs
    sync_in = 1'b0;
    sync_from = 64'h7FFF_FFFF_FFFF;
    extra_sync_edge = -1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = '0;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int unsigned link = 0; link < LINKS; link++) begin
      phy_data[link] = '0;
      sb_state[link] = SB_IDLE;
      rx_run[link][0] = 1'b0;
      rx_run[link][1] = 1'b0;
    end
    // Take an odd K in the rate switch run, so that one run checks syncs
    // an odd number of cycles apart
    if (test_name == "relock")
      k_run = RELOCK_K;
    else if (test_name == "rate_switch")
      k_run = 5;
    else if (rate_name == "half" || test_name == "half_rate" || test_name == "latency_switch")
      k_run = 6;
    else
      k_run = 4;
    hclk_phase_fs = rand_below(HCLK_FS);
    $display("dla_tb: test %s rate %s seed %0d K %0d", test_name, rate_name, seed, k_run);
    bench_ready = 1'b1;

    fork
      begin
        wait (stop_now);
        finish_run();
      end
      begin
        wait_fs(timeout_us * 1000 * NS);
        fail($sformatf("watchdog: run still going after %0d us", timeout_us));
        finish_run();
      end
    join_none

    cases = new;
    cases.run();
    note($sformatf("%0d words checked on links 0 to 3: %0d %0d %0d %0d", sb_checked[0] + sb_checked[1]
                   + sb_checked[2] + sb_checked[3], sb_checked[0], sb_checked[1], sb_checked[2], sb_checked[3]));
    if (sb_checked[0] + sb_checked[1] + sb_checked[2] + sb_checked[3] == 0)
      fail("no mesh word was checked");
    finish_run();
  end

endmodule
