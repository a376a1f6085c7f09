// Oronoco-DLA reference model

package dla_model_pkg;

  // Link format
  localparam int unsigned LINKS = 4;
  localparam int unsigned LANES = 4;
  localparam logic [31:0] MARKER = 32'hBC4A_F31D;
  localparam logic [127:0] START_WORD = {LANES{MARKER}};

  // The tolerated lane skew is DESKEW_DEPTH - 1 words. This copy must
  // follow the value that the link partition is built with.
  localparam int unsigned DESKEW_DEPTH = 12;

  // Register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FRAME       = 12'h008;
  localparam logic [11:0] REG_LATENCY     = 12'h00C;
  localparam logic [11:0] REG_WINDOW      = 12'h010;
  localparam logic [11:0] REG_OPEN        = 12'h014;
  localparam logic [11:0] REG_RETRAIN     = 12'h018;
  localparam logic [11:0] REG_CFG_STATUS  = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h024;
  localparam logic [11:0] REG_SYNC        = 12'h028;
  localparam logic [11:0] REG_SKEW        = 12'h02C;
  localparam logic [11:0] REG_LINK_STATUS = 12'h040;
  localparam logic [11:0] REG_LINK_TRAIN  = 12'h044;
  localparam logic [11:0] REG_LINK_TRACK  = 12'h048;
  localparam logic [11:0] LINK_STRIDE     = 12'h010;

  // Reset values
  localparam logic [31:0] ID_VALUE      = 32'h444C_4131;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_00F0;
  localparam logic [31:0] FRAME_RESET   = 32'h0000_3004;
  localparam logic [31:0] LATENCY_RESET = 32'h0003_0064;
  localparam logic [31:0] WINDOW_RESET  = 32'h0000_0C01;
  localparam logic [31:0] OPEN_RESET    = 32'h0000_0018;

  // Writable fields
  localparam logic [31:0] CTRL_MASK       = 32'h0000_03F1;
  localparam logic [31:0] FRAME_MASK      = 32'h0000_FFFF;
  localparam logic [31:0] LATENCY_MASK    = 32'h000F_01FF;
  localparam logic [31:0] WINDOW_MASK     = 32'h0000_1F1F;
  localparam logic [31:0] OPEN_MASK       = 32'h0000_00FF;
  localparam logic [31:0] IRQ_MASK        = 32'h0000_1FFF;

  // CTRL fields
  localparam int unsigned CTRL_EN = 0;
  localparam int unsigned CTRL_LINK_EN = 4;
  localparam int unsigned CTRL_RATE = 8;
  localparam int unsigned CTRL_AUTO_RETRAIN = 9;

  // CFG_STATUS and IRQ_STATUS fields
  localparam int unsigned CFG_PENDING = 0;
  localparam int unsigned CFG_CORE_READY = 1;
  localparam int unsigned IRQ_LINK_ERR = 0;
  localparam int unsigned IRQ_LINK_UP = 4;
  localparam int unsigned IRQ_SYNC_ERR = 8;
  localparam int unsigned IRQ_LINK_DOWN = 9;
  localparam logic [31:0] IRQ_LINK_DOWN_MASK = 32'h0000_1E00;

  // LINK_STATUS flags, as bits of the register
  localparam int unsigned FLAG_OVERFLOW   = 8;
  localparam int unsigned FLAG_UNDERFLOW  = 9;
  localparam int unsigned FLAG_WINDOW     = 10;
  localparam int unsigned FLAG_START_MISS = 11;
  localparam int unsigned FLAG_LOCK_LOSS  = 12;
  localparam int unsigned FLAG_PAD_ERR    = 13;
  localparam int unsigned FLAG_ALIAS      = 14;
  localparam int unsigned FLAG_LATE       = 15;

  // Sequencer states
  localparam int unsigned ST_IDLE         = 0;
  localparam int unsigned ST_RESET        = 1;
  localparam int unsigned ST_LOCK_WAIT    = 2;
  localparam int unsigned ST_MEASURE      = 3;
  localparam int unsigned ST_REARM        = 4;
  localparam int unsigned ST_RELEASE_WAIT = 5;
  localparam int unsigned ST_OPEN_WAIT    = 6;
  localparam int unsigned ST_RUN          = 7;
  localparam int unsigned ST_FAIL         = 8;

  // Pipeline edges after the sync, from the latency rule
  localparam int unsigned EB_READ_EDGE = 4;
  localparam int unsigned MESH_EDGE = 8;
  localparam int unsigned PAD_MAX = 127;

  // Register addresses of one link
  function automatic logic [11:0] link_reg(int unsigned link, logic [11:0] offset);
    return offset + LINK_STRIDE * 12'(link);
  endfunction

  // Frame sizes
  function automatic int unsigned frame_words(bit half, int unsigned k);
    return half ? 8 * k : 16 * k;
  endfunction

  function automatic int unsigned sync_period(int unsigned k);
    return 17 * k;
  endfunction

  // Mix a 64-bit key into a 32-bit payload word
  function automatic logic [31:0] mix(logic [63:0] key);
    logic [63:0] x;
    x = key;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  // Transmitted lane word: the marker at word 0, a payload that never
  // equals the marker elsewhere
  function automatic logic [31:0] lane_word(int unsigned seed, int unsigned link, bit half,
                                            longint frame, int unsigned word, int unsigned lane);
    logic [63:0] key;
    logic [31:0] value;
    if (word == 0)
      return MARKER;
    key = {seed[11:0], link[1:0], half, lane[1:0], frame[28:0], word[17:0]};
    value = mix(key);
    if (value == MARKER)
      value = ~value;
    return value;
  endfunction

  // Word that the transmitter sends in place of a lost marker
  function automatic logic [31:0] lost_marker_word(int unsigned seed, int unsigned link, bit half,
                                                   longint frame, int unsigned lane);
    logic [31:0] value;
    value = mix({8'hA7, seed[11:0], link[1:0], half, lane[1:0], frame[38:0]});
    if (value == MARKER)
      value = ~value;
    return value;
  endfunction

  // A change that the PHY makes to one lane's transmitted words in frames
  // first to last. With word 0 the lane loses its marker, in every frame or
  // with a period in the last frame of every period. With another word a
  // false marker starts at bit shift of that word, and runs into the next
  // word unless shift is 0. A lost marker with a non-zero flip is replaced
  // by the marker with those bits inverted.
  class dla_stream_edit;
    int unsigned lane;
    longint first;
    longint last;
    longint period;
    int unsigned word;
    int unsigned shift;
    logic [31:0] flip;

    function new(int unsigned lane, longint first, longint last, longint period, int unsigned word,
                 int unsigned shift, logic [31:0] flip = 32'h0);
      this.lane = lane;
      this.first = first;
      this.last = last;
      this.period = period;
      this.word = word;
      this.shift = shift;
      this.flip = flip;
    endfunction

    function logic [31:0] apply(int unsigned seed, int unsigned link, bit half, longint frame,
                                int unsigned j, logic [31:0] value);
      logic [63:0] low_bits;
      if (frame < first || frame > last)
        return value;
      if (word == 0) begin
        if (j == 0 && (period <= 0 || (frame - first) % period == period - 1))
          return flip != 0 ? MARKER ^ flip : lost_marker_word(seed, link, half, frame, lane);
        return value;
      end
      low_bits = (64'h1 << shift) - 64'h1;
      if (j == word)
        return (value & low_bits[31:0]) | (MARKER << shift);
      if (j == word + 1 && shift != 0)
        return (value & ~low_bits[31:0]) | (MARKER >> (32 - shift));
      return value;
    endfunction
  endclass

  // Transmitted link word, lanes 3 to 0
  function automatic logic [127:0] link_word(int unsigned seed, int unsigned link, bit half,
                                             longint frame, int unsigned word);
    logic [127:0] value;
    for (int unsigned lane = 0; lane < LANES; lane++)
      value[32*lane +: 32] = lane_word(seed, link, half, frame, word, lane);
    return value;
  endfunction

  // Training arithmetic
  function automatic int release_offset(int arrival, int margin);
    return arrival + margin;
  endfunction

  function automatic int pad_of(int target, int release_cycles);
    return target - release_cycles - int'(MESH_EDGE);
  endfunction

  function automatic bit pad_ok(int pad);
    return pad >= 0 && pad <= int'(PAD_MAX);
  endfunction

  function automatic bit arrival_ok(int arrival, int bound);
    return arrival <= bound;
  endfunction

  // Occupancy at every release check with the PHY at its nominal rate. The
  // start word shows as one entry at ARRIVAL, and each of the MARGIN cycles
  // up to the release adds one more in 16 of 17 cycles (8 of 17 at half
  // rate), so the count is one plus the floor or the ceiling of that share.
  function automatic int occupancy_low(bit half, int margin);
    int words;
    words = 1 + (half ? 8 : 16) * margin / 17;
    return words < 16 ? words : 16;
  endfunction

  function automatic int occupancy_high(bit half, int margin);
    int words;
    words = 1 + ((half ? 8 : 16) * margin + 16) / 17;
    return words < 16 ? words : 16;
  endfunction

  // Cycles from the elastic-buffer read to the mesh port, counting both
  // registers, for a start word seen at S + mesh_offset
  function automatic int buffer_to_mesh_cycles(int mesh_offset, int release_cycles);
    return mesh_offset - (int'(EB_READ_EDGE) + release_cycles) + 1;
  endfunction

  // Offset of word j of a frame from S + TARGET
  function automatic int unsigned word_offset(bit half, int unsigned j);
    if (half)
      return 17 * (j / 8) + 2 * (j % 8);
    return j + j / 16;
  endfunction

  // Word at an offset from S + TARGET within one frame period
  function automatic bit word_at(bit half, int unsigned offset, output int unsigned j);
    int unsigned slot;
    int unsigned group;
    slot = offset % 17;
    group = offset / 17;
    j = 0;
    if (half) begin
      if (slot >= 16 || slot % 2 != 0)
        return 0;
      j = 8 * group + slot / 2;
      return 1;
    end
    if (slot == 16)
      return 0;
    j = 16 * group + slot;
    return 1;
  endfunction

  // IRQ_STATUS bits that one snapshot sets after another: LINK_DOWN for
  // every link open before and not open now, if CTRL, as it stands in the
  // hclk cycle of the snapshot, has EN and the link's LINK_EN at 1
  function automatic logic [3:0] link_watched(logic [31:0] ctrl);
    return ctrl[CTRL_EN] ? ctrl[CTRL_LINK_EN +: 4] : 4'h0;
  endfunction

  function automatic logic [31:0] link_down_bits(logic [3:0] open_before, logic [3:0] open_now, logic [31:0] ctrl);
    return {19'h0, open_before & ~open_now & link_watched(ctrl), 9'h0};
  endfunction

  // The open sync rule
  function automatic longint open_sync(longint start_sync, int unsigned syncs);
    return start_sync + longint'(syncs);
  endfunction

  // A link's delivery schedule after its open sync. Syncs are numbered on
  // one grid: sync m is sampled at core edge grid0 + m * 17 * K, and the
  // transmitter starts frame m at that sync.
  class dla_mesh_model;
    int unsigned seed;
    int unsigned link;
    bit half;
    int unsigned k;
    int unsigned target;
    longint grid0;
    longint open_index;
    dla_stream_edit edits [$];

    function new(int unsigned seed, int unsigned link, bit half, int unsigned k,
                 int unsigned target, longint grid0, longint open_index);
      this.seed = seed;
      this.link = link;
      this.half = half;
      this.k = k;
      this.target = target;
      this.grid0 = grid0;
      this.open_index = open_index;
    endfunction

    function longint sync_edge(longint index);
      return grid0 + index * longint'(sync_period(k));
    endfunction

    // Edge after which the first delivered start word is at the mesh port
    function longint open_edge();
      return sync_edge(open_index) + longint'(target);
    endfunction

    function longint word_edge(longint frame, int unsigned j);
      return sync_edge(frame) + longint'(target) + longint'(word_offset(half, j));
    endfunction

    // Expected mesh word after an edge; returns 0 for an empty slot
    function bit expect_word(longint edge_index, output logic [127:0] data, output bit start,
                             output longint frame, output int unsigned j);
      longint offset;
      longint period;
      data = '0;
      start = 0;
      frame = 0;
      j = 0;
      offset = edge_index - open_edge();
      if (offset < 0)
        return 0;
      period = longint'(sync_period(k));
      frame = open_index + offset / period;
      if (!word_at(half, int'(offset % period), j))
        return 0;
      data = link_word(seed, link, half, frame, j);
      start = (j == 0);

      // Lanes pass on what the PHY sent, lost markers and false ones too
      foreach (edits[index])
        data[32*edits[index].lane +: 32] = edits[index].apply(seed, link, half, frame, j,
                                                               data[32*edits[index].lane +: 32]);
      return 1;
    endfunction
  endclass

endpackage
