// ---------------------------------------------------------------------------
// txs_tb_pkg.sv: testbench types, arithmetic and scoreboard
// ---------------------------------------------------------------------------

package txs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Sizes and formats
  // ===========================================================================

  localparam int LANES       = 8;
  localparam int STREAMS     = 4;
  localparam int POSITIONS   = 32;
  localparam int MAX_PRBS    = 292;
  localparam int CARRIER     = 273;
  localparam int HEADER      = 36;
  localparam int PRB_BYTES   = 28;
  localparam int MAX_CHUNK   = 255;
  localparam real DRIVE_SKEW = 0.1;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [31:0] data;
    logic [15:0] user;
    logic        last;
    int          symbol;
    bit          first;
    real         not_before;
  } beat_t;

  typedef struct {
    logic [15:0] gain [32];
    int          mtu;
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] vlan_tci;
    logic [15:0] overdue;
    logic [63:0] entry [64];
    bit          known;
  } config_t;

  typedef struct {
    int samples;
    int pattern;
    int base;
    bit optional;
  } section_t;

  typedef struct {
    logic [23:0] sym_num;
    int          symbol;
    bit          loose;
    bit          seq_reset;
    int          config_floor;
  } walk_t;

  typedef struct {
    int position;
    int symbol;
    int first;
    int count;
    bit whole;
    int entry;
  } frame_ref_t;

  typedef frame_ref_t refs_t[$];

  typedef struct {
    int symbol;
    int lane;
    int stream;
    int beats;
    int sos_beat;
  } discarded_t;

  // ===========================================================================
  // Shared state
  // ===========================================================================

  int unsigned seed            = 1;
  int unsigned data_seed       = 1;
  int          errors          = 0;
  bit          judging         = 1;
  int          error_prints    = 0;

  beat_t       lane_beats [LANES][$];
  bit          lane_flush [LANES];
  real         symbol_offered [int];

  config_t     configs [$];
  section_t    sections [int];
  int          section_epoch [int];
  int          lane_epoch_floor [LANES];
  walk_t       walks [$];
  bytes_t      frame_bytes;
  logic [31:0] sample_store [$];
  bit          scoreboard_on = 1;
  bytes_t      received_frames [$];
  discarded_t  discarded [$];

  int          frames_checked  = 0;
  int          frames_of_walk [int];
  int          frames_missing  = 0;
  int          frames_cut      = 0;
  int          frames_optional = 0;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string text);
    if (!judging) return;
    errors++;
    if (error_prints < 40) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
      error_prints++;
    end
  endfunction

  // ===========================================================================
  // Stimulus samples
  // ===========================================================================

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    seed = mix(seed + 32'h9e3779b9);
    return seed % limit;
  endfunction

  function automatic logic [31:0] section_key(int symbol, int lane, int stream);
    return mix(data_seed ^ mix(symbol * 32 + stream * 8 + lane + 32'h51ed));
  endfunction

  // Pattern 0 shifts each PRB by its own amount so that every exponent
  // occurs, pattern 1 picks full-scale and boundary values to saturate.
  function automatic logic [31:0] sample_word(int symbol, int lane, int stream, int index, int pattern);
    logic [31:0] key;
    logic [31:0] value;
    logic [31:0] shape;
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    logic signed [15:0] corner [10];

    key   = section_key(symbol, lane, stream);
    value = mix(key ^ (index * 32'h2545f491));
    shape = mix(key ^ (index / 12) * 32'h68e31da4 ^ 32'h1b873593);

    if (pattern == 1) begin
      corner = '{16'sh7fff, -16'sh8000, 16'sh0000, -16'sh0001, 16'sh00ff,
                 -16'sh0100, 16'sh0100, -16'sh0101, 16'sh4000, -16'sh4001};
      i_part = corner[value[7:0] % 10];
      q_part = corner[value[15:8] % 10];
    end else begin
      i_part = $signed(value[15:0]) >>> (shape[3:0] % 9);
      q_part = $signed(value[31:16]) >>> (shape[7:4] % 9);
    end
    return {q_part, i_part};
  endfunction

  // ===========================================================================
  // Lane arithmetic
  // ===========================================================================

  function automatic logic signed [15:0] apply_gain(logic signed [15:0] x, logic [15:0] gain);
    longint product;
    product = longint'(x) * longint'({16'h0, gain}) + 64'sd16384;
    product = product >>> 15;
    if (product > 32767) return 16'sh7fff;
    if (product < -32768) return -16'sh8000;
    return product[15:0];
  endfunction

  function automatic int bits_needed(logic signed [15:0] value);
    for (int width = 1; width <= 16; width++) begin
      if (value >= -(32'sd1 <<< (width - 1)) && value < (32'sd1 <<< (width - 1))) return width;
    end
    return 16;
  endfunction

  function automatic void prb_bytes(input logic signed [15:0] values [24], output byte unsigned out [28]);
    int           widest;
    int           exponent;
    logic [215:0] stream;
    logic signed [15:0] mantissa;

    widest = 1;
    foreach (values[i]) if (bits_needed(values[i]) > widest) widest = bits_needed(values[i]);
    exponent = (widest > 9) ? widest - 9 : 0;

    stream = '0;
    for (int i = 0; i < 24; i++) begin
      mantissa = values[i] >>> exponent;
      stream[215 - 9 * i -: 9] = mantissa[8:0];
    end

    out[0] = byte'(exponent);
    for (int j = 1; j < 28; j++) out[j] = stream[215 - 8 * (j - 1) -: 8];
  endfunction

  function automatic int section_prbs(int samples);
    int prbs;
    prbs = (samples + 11) / 12;
    return (prbs > MAX_PRBS) ? MAX_PRBS : prbs;
  endfunction

  // ===========================================================================
  // Configuration helpers
  // ===========================================================================

  function automatic logic [63:0] schedule_entry(int lane, int stream, logic [15:0] eaxc,
                                                 logic [11:0] section_id, logic [9:0] start_prbu);
    logic [63:0] entry;
    entry          = '0;
    entry[63]      = 1'b1;
    entry[58:56]   = 3'(lane);
    entry[53:52]   = 2'(stream);
    entry[47:32]   = eaxc;
    entry[27:16]   = section_id;
    entry[9:0]     = start_prbu;
    return entry;
  endfunction

  function automatic int find_entry(int config_index, int lane, int stream);
    logic [63:0] entry;
    for (int i = 0; i < 64; i++) begin
      entry = configs[config_index].entry[i];
      if (!entry[63]) return -1;
      if (entry[58:56] == 3'(lane) && entry[53:52] == 2'(stream)) return i;
    end
    return -1;
  endfunction

  function automatic int chunk_prbs(int mtu);
    return (mtu - 18) / PRB_BYTES;
  endfunction

  // ===========================================================================
  // Expected frames
  // ===========================================================================

  function automatic int skey(int symbol, int position);
    return symbol * POSITIONS + position;
  endfunction

  function automatic refs_t walk_frames(walk_t walk, int config_index);
    refs_t      refs;
    config_t    cfg;
    frame_ref_t item;
    int         total;
    int         chunk;
    int         entry;

    cfg = configs[config_index];
    if (!cfg.known) return refs;

    for (int position = 0; position < POSITIONS; position++) begin
      entry = find_entry(config_index, position % 8, position / 8);
      if (entry < 0) continue;
      if (!sections.exists(skey(walk.symbol, position))) continue;

      total          = section_prbs(sections[skey(walk.symbol, position)].samples);
      item.position  = position;
      item.symbol    = walk.symbol;
      item.entry     = entry;

      if (chunk_prbs(cfg.mtu) >= CARRIER && total == CARRIER) begin
        item.first = 0;
        item.count = CARRIER;
        item.whole = 1;
        refs.push_back(item);
        continue;
      end

      chunk = chunk_prbs(cfg.mtu);
      if (chunk > MAX_CHUNK) chunk = MAX_CHUNK;
      for (int first = 0; first < total; first += chunk) begin
        item.first = first;
        item.count = (total - first < chunk) ? total - first : chunk;
        item.whole = 0;
        refs.push_back(item);
      end
    end
    return refs;
  endfunction

  function automatic void frame_header(input frame_ref_t item, input int config_index,
                                       input logic [23:0] sym_num, output byte unsigned head [36]);
    config_t     cfg;
    logic [63:0] entry;
    logic [15:0] payload;
    logic [9:0]  start;

    cfg     = configs[config_index];
    entry   = cfg.entry[item.entry];
    payload = 16'(14 + PRB_BYTES * item.count);
    start   = entry[9:0] + 10'(item.first);

    for (int i = 0; i < 6; i++) head[i]     = cfg.dst_mac[47 - 8 * i -: 8];
    for (int i = 0; i < 6; i++) head[6 + i] = cfg.src_mac[47 - 8 * i -: 8];
    head[12] = 8'h81;
    head[13] = 8'h00;
    head[14] = cfg.vlan_tci[15:8];
    head[15] = cfg.vlan_tci[7:0];
    head[16] = 8'hae;
    head[17] = 8'hfe;
    head[18] = 8'h10;
    head[19] = 8'h00;
    head[20] = payload[15:8];
    head[21] = payload[7:0];
    head[22] = entry[47:40];
    head[23] = entry[39:32];
    head[24] = 8'h00;
    head[25] = 8'h80;
    head[26] = 8'h10;
    head[27] = sym_num[23:16];
    head[28] = sym_num[15:8];
    head[29] = sym_num[7:0];
    head[30] = entry[27:20];
    head[31] = {entry[19:16], 2'b00, start[9:8]};
    head[32] = start[7:0];
    head[33] = item.whole ? 8'h00 : 8'(item.count);
    head[34] = 8'h91;
    head[35] = 8'h00;
  endfunction

  // Compares the PRB data of a frame with one gain epoch, from byte 36 of
  // the received frame up to limit (shorter for a terminated frame).
  function automatic bit payload_matches(frame_ref_t item, int epoch, int limit);
    section_t           section;
    logic [15:0]        gain;
    logic signed [15:0] values [24];
    byte unsigned       packed_prb [28];
    logic [31:0]        word;
    int                 lane;
    int                 stream;
    int                 index;
    int                 offset;

    section = sections[skey(item.symbol, item.position)];
    lane    = item.position % 8;
    stream  = item.position / 8;
    gain    = configs[epoch].gain[lane * 4 + stream];

    for (int prb = 0; prb < item.count; prb++) begin
      offset = HEADER + PRB_BYTES * prb;
      if (offset >= limit) return 1;
      for (int s = 0; s < 12; s++) begin
        index = (item.first + prb) * 12 + s;
        if (index >= section.samples) word = 32'h0;
        else if (section.base >= 0) word = sample_store[section.base + index];
        else word = sample_word(item.symbol, lane, stream, index, section.pattern);
        values[2 * s]     = apply_gain($signed(word[15:0]), gain);
        values[2 * s + 1] = apply_gain($signed(word[31:16]), gain);
      end
      prb_bytes(values, packed_prb);
      for (int b = 0; b < PRB_BYTES; b++) begin
        if (offset + b >= limit) return 1;
        if (frame_bytes[offset + b] != packed_prb[b]) return 0;
      end
    end
    return 1;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  bit          head_open = 0;
  walk_t       head;
  int          candidate_config [$];
  refs_t       candidate_refs [4];
  int          candidate_cursor [4];
  bit          candidate_live [4];
  int          config_current = 0;
  int          seq_next [POSITIONS];
  bit          lane_seen [LANES];
  bit          lane_on_latest [LANES];
  bit          seq_known [POSITIONS];

  function automatic void push_config(config_t cfg);
    configs.push_back(cfg);
  endfunction

  function automatic void add_section(int symbol, int lane, int stream, int samples, int pattern);
    section_t section;
    section.samples  = samples;
    section.pattern  = pattern;
    section.base     = -1;
    section.optional = 0;
    sections[skey(symbol, stream * 8 + lane)] = section;
  endfunction

  function automatic void add_given_section(int symbol, int lane, int stream, logic [31:0] words [$]);
    section_t section;
    section.samples  = words.size();
    section.pattern  = 0;
    section.base     = sample_store.size();
    section.optional = 0;
    foreach (words[i]) sample_store.push_back(words[i]);
    sections[skey(symbol, stream * 8 + lane)] = section;
  endfunction

  // A fifth section is never expected at the MAC. Its beats from the
  // stray sos beat on are kept under a negative symbol, so that a frame
  // that carries them can be named.
  function automatic void add_discarded_section(int symbol, int lane, int stream, int sos_beat,
                                                logic [31:0] words [$]);
    discarded_t entry;
    section_t   section;

    entry.symbol   = symbol;
    entry.lane     = lane;
    entry.stream   = stream;
    entry.beats    = words.size();
    entry.sos_beat = sos_beat;

    section.samples  = words.size() - sos_beat;
    section.pattern  = 0;
    section.base     = sample_store.size();
    section.optional = 0;
    for (int i = sos_beat; i < words.size(); i++) sample_store.push_back(words[i]);
    sections[skey(-1 - discarded.size(), stream * 8 + lane)] = section;
    discarded.push_back(entry);
  endfunction

  function automatic void lane_disturbed(int lane, int first_symbol, int last_symbol);
    for (int symbol = first_symbol; symbol <= last_symbol; symbol++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (sections.exists(skey(symbol, stream * 8 + lane))) sections[skey(symbol, stream * 8 + lane)].optional = 1;
      end
    end
  endfunction

  // A lane reset returns that lane alone to gain 1.0 until the next commit.
  function automatic void lane_gains_reset(int lane);
    config_t cfg;
    cfg = configs[configs.size() - 1];
    for (int stream = 0; stream < STREAMS; stream++) cfg.gain[lane * 4 + stream] = 16'h8000;
    configs.push_back(cfg);
  endfunction

  function automatic void push_walk(walk_t walk);
    walks.push_back(walk);
  endfunction

  // Every walk not yet finished may lose frames, and the sequence numbers
  // are learned again from the next frame of each position.
  function automatic void loosen_walks(bit forget_sequence);
    foreach (walks[i]) walks[i].loose = 1;
    if (head_open) head.loose = 1;
    if (forget_sequence) foreach (seq_known[p]) seq_known[p] = 0;
  endfunction

  function automatic bit ref_optional(frame_ref_t item);
    return head.loose || sections[skey(item.symbol, item.position)].optional;
  endfunction

  function automatic bit same_walk(int first, int second);
    return configs[first].known == configs[second].known && configs[first].mtu == configs[second].mtu &&
           configs[first].dst_mac == configs[second].dst_mac && configs[first].src_mac == configs[second].src_mac &&
           configs[first].vlan_tci == configs[second].vlan_tci && configs[first].entry == configs[second].entry;
  endfunction

  function automatic void open_walk();
    walk_t walk;
    int    floor_index;

    walk = walks.pop_front();
    head = walk;
    head_open = 1;
    if (walk.seq_reset) begin
      foreach (seq_next[p]) begin
        seq_next[p]  = 0;
        seq_known[p] = 1;
      end
    end

    floor_index = (walk.config_floor > config_current) ? walk.config_floor : config_current;
    candidate_config.delete();
    for (int c = floor_index; c < configs.size() && candidate_config.size() < 4; c++) begin
      if (candidate_config.size() == 0 || !same_walk(candidate_config[candidate_config.size() - 1], c)) begin
        candidate_config.push_back(c);
      end
    end
    foreach (candidate_config[i]) begin
      candidate_refs[i] = walk_frames(walk, candidate_config[i]);
      candidate_cursor[i] = 0;
      candidate_live[i]   = 1;
    end
  endfunction

  // The oldest configuration that explains the walk is kept, so that a
  // commit the sequencer has not yet taken stays a candidate for the next.
  function automatic void close_walk();
    int chosen;
    int best_missing;
    int missing;

    chosen       = -1;
    best_missing = 1 << 30;
    foreach (candidate_config[i]) begin
      if (!candidate_live[i]) continue;
      missing = 0;
      for (int j = candidate_cursor[i]; j < candidate_refs[i].size(); j++) begin
        if (!ref_optional(candidate_refs[i][j])) missing++;
      end
      if (missing < best_missing) begin
        best_missing = missing;
        chosen       = i;
      end
    end

    if (chosen < 0) begin
      fail($sformatf("walk of symbol %0d (sym_num %06h): no configuration explains its frames", head.symbol, head.sym_num));
    end else begin
      if (best_missing > 0) begin
        fail($sformatf("walk of symbol %0d (sym_num %06h): %0d frames missing", head.symbol, head.sym_num, best_missing));
        frames_missing += best_missing;
      end
      config_current = candidate_config[chosen];
    end
    head_open = 0;
  endfunction

  function automatic bit frame_matches(input frame_ref_t item, input int config_index, input bit cut,
                                       output int epoch);
    byte unsigned head_bytes [36];
    int           length;
    int           key;
    int           last_epoch;

    epoch  = -1;
    length = HEADER + PRB_BYTES * item.count;
    if (cut ? (frame_bytes.size() >= length) : (frame_bytes.size() != length)) return 0;
    if (frame_bytes.size() < HEADER) return 0;

    frame_header(item, config_index, head.sym_num, head_bytes);
    for (int i = 0; i < HEADER; i++) begin
      if (i != 24 && frame_bytes[i] != head_bytes[i]) return 0;
    end

    key = item.symbol * LANES + item.position % 8;
    if (section_epoch.exists(key)) begin
      if (payload_matches(item, section_epoch[key], frame_bytes.size())) begin
        epoch = section_epoch[key];
        return 1;
      end
      return 0;
    end

    last_epoch = configs.size() - 1;
    for (int e = lane_epoch_floor[item.position % 8]; e <= last_epoch; e++) begin
      if (payload_matches(item, e, frame_bytes.size())) begin
        epoch = e;
        return 1;
      end
    end
    return 0;
  endfunction

  // A section takes a single gain set, and a lane never goes back to an
  // older one, so the first frame_bytes that tells the epochs apart fixes it.
  function automatic void note_epoch(frame_ref_t item, int epoch);
    int key;
    int lane;
    bit ambiguous;

    lane = item.position % 8;
    key  = item.symbol * LANES + lane;
    if (section_epoch.exists(key)) return;

    ambiguous = 0;
    for (int e = epoch + 1; e < configs.size(); e++) begin
      if (payload_matches(item, e, frame_bytes.size())) ambiguous = 1;
    end
    if (ambiguous) return;

    section_epoch[key] = epoch;
    if (epoch > lane_epoch_floor[lane]) lane_epoch_floor[lane] = epoch;
  endfunction

  function automatic string describe(frame_ref_t item);
    return $sformatf("lane %0d stream %0d symbol %0d PRBs %0d+%0d", item.position % 8, item.position / 8,
                     item.symbol, item.first, item.count);
  endfunction

  function automatic bit names_discarded();
    frame_ref_t item;
    discarded_t entry;

    if (frame_bytes.size() <= HEADER || (frame_bytes.size() - HEADER) % PRB_BYTES != 0) return 0;
    foreach (discarded[k]) begin
      entry         = discarded[k];
      item.position = entry.stream * 8 + entry.lane;
      item.symbol   = -1 - k;
      item.first    = 0;
      item.count    = (frame_bytes.size() - HEADER) / PRB_BYTES;
      item.whole    = 0;
      for (int epoch = 0; epoch < configs.size(); epoch++) begin
        if (payload_matches(item, epoch, frame_bytes.size())) begin
          fail($sformatf("lane %0d symbol %0d: a frame (pcid %02h%02h, numPrbu %0d) carries beats %0d to %0d of the fifth section, which must be discarded",
                         entry.lane, entry.symbol, frame_bytes[22], frame_bytes[23], frame_bytes[33],
                         entry.sos_beat, entry.beats - 1));
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void report_mismatch(int ci);
    byte unsigned head_bytes [36];
    frame_ref_t   item;
    int           cursor;
    int           epoch;

    if (names_discarded()) return;

    cursor = candidate_cursor[ci];
    while (cursor < candidate_refs[ci].size() && ref_optional(candidate_refs[ci][cursor])) cursor++;
    if (cursor >= candidate_refs[ci].size()) begin
      fail($sformatf("frame of %0d bytes for sym_num %06h pcid %02h%02h: walk has no frame left",
                     frame_bytes.size(), head.sym_num, frame_bytes[22], frame_bytes[23]));
      return;
    end

    item = candidate_refs[ci][cursor];
    frame_header(item, candidate_config[ci], head.sym_num, head_bytes);
    if (frame_bytes.size() != HEADER + PRB_BYTES * item.count) begin
      fail($sformatf("expected %s, %0d bytes, got %0d bytes (numPrbu %0d pcid %02h%02h)", describe(item),
                     HEADER + PRB_BYTES * item.count, frame_bytes.size(), frame_bytes[33], frame_bytes[22], frame_bytes[23]));
      return;
    end
    for (int i = 0; i < HEADER; i++) begin
      if (i != 24 && frame_bytes[i] != head_bytes[i]) begin
        fail($sformatf("expected %s, header byte %0d is %02h, not %02h", describe(item), i, frame_bytes[i], head_bytes[i]));
        return;
      end
    end

    // A section whose gain epoch is fixed is judged against that epoch alone
    epoch = section_epoch.exists(item.symbol * LANES + item.position % 8) ?
            section_epoch[item.symbol * LANES + item.position % 8] : -1;
    for (int b = HEADER; epoch >= 0 && b < frame_bytes.size(); b++) begin
      if (!payload_matches(item, epoch, b + 1)) begin
        fail($sformatf("expected %s, byte %0d (PRB %0d) is %02h, not the value of gain epoch %0d, which the section carries",
                       describe(item), b, (b - HEADER) / PRB_BYTES, frame_bytes[b], epoch));
        return;
      end
    end
    for (int b = HEADER; b < frame_bytes.size(); b++) begin
      if (!payload_matches(item, configs.size() - 1, b + 1)) begin
        fail($sformatf("expected %s, byte %0d (PRB %0d) is %02h under gain epoch %0d and no later epoch matches",
                       describe(item), b, (b - HEADER) / PRB_BYTES, frame_bytes[b], configs.size() - 1));
        return;
      end
    end
    fail($sformatf("expected %s, PRB data differs from every gain epoch", describe(item)));
  endfunction

  function automatic bit header_matches(frame_ref_t item, int config_index);
    byte unsigned head_bytes [36];
    if (frame_bytes.size() != HEADER + PRB_BYTES * item.count) return 0;
    frame_header(item, config_index, head.sym_num, head_bytes);
    for (int i = 0; i < HEADER; i++) if (i != 24 && frame_bytes[i] != head_bytes[i]) return 0;
    return 1;
  endfunction

  function automatic void check_frame(bytes_t received, bit cut);
    logic [23:0] sym_num;
    int          cursor;
    int          epoch;
    int          found_epoch [4];
    int          found_cursor [4];
    bit          any;
    frame_ref_t  item;

    frame_bytes = received;
    if (frame_bytes.size() < 30) begin
      fail($sformatf("frame of %0d bytes is shorter than its headers", frame_bytes.size()));
      return;
    end
    sym_num = {frame_bytes[27], frame_bytes[28], frame_bytes[29]};

    // walk of this frame_bytes
    while (!head_open || head.sym_num != sym_num) begin
      if (head_open) close_walk();
      if (walks.size() == 0) begin
        fail($sformatf("frame for sym_num %06h belongs to no walk", sym_num));
        return;
      end
      open_walk();
    end

    // match against every live candidate
    any = 0;
    foreach (candidate_config[i]) begin
      found_cursor[i] = -1;
      if (!candidate_live[i]) continue;
      cursor = candidate_cursor[i];
      while (cursor < candidate_refs[i].size()) begin
        if (frame_matches(candidate_refs[i][cursor], candidate_config[i], cut, epoch)) break;
        if (!ref_optional(candidate_refs[i][cursor])) begin
          cursor = candidate_refs[i].size();
          break;
        end
        cursor++;
      end
      if (cursor < candidate_refs[i].size()) begin
        found_cursor[i] = cursor;
        found_epoch[i]  = epoch;
        any = 1;
      end
    end

    // A frame whose header names a later frame of the walk moves the walk
    // on, so one fault is reported once.
    if (!any) begin
      for (int i = candidate_config.size() - 1; i >= 0; i--) if (candidate_live[i]) begin
        report_mismatch(i);
        break;
      end
      foreach (candidate_config[i]) if (candidate_live[i]) begin
        for (int j = candidate_cursor[i]; j < candidate_refs[i].size(); j++) begin
          if (header_matches(candidate_refs[i][j], candidate_config[i])) begin
            candidate_cursor[i] = j + 1;
            seq_next[candidate_refs[i][j].position] = frame_bytes[24] + 1;
            break;
          end
        end
      end
      return;
    end

    foreach (candidate_config[i]) begin
      if (!candidate_live[i]) continue;
      if (found_cursor[i] < 0) begin
        candidate_live[i] = 0;
        continue;
      end
      candidate_cursor[i] = found_cursor[i] + 1;
    end

    // gain epoch and sequence number
    foreach (candidate_config[i]) if (candidate_live[i]) begin
      item = candidate_refs[i][found_cursor[i]];
      if (!cut) begin
        note_epoch(item, found_epoch[i]);
        lane_seen[item.position % 8]      = 1;
        lane_on_latest[item.position % 8] = payload_matches(item, configs.size() - 1, frame_bytes.size());
      end
      break;
    end

    if (head.loose) begin
      seq_known[item.position] = 0;
    end else begin
      if (seq_known[item.position] && frame_bytes[24] != 8'(seq_next[item.position])) begin
        fail($sformatf("%s: ecpriSeqid %0d, expected %0d", describe(item), frame_bytes[24], seq_next[item.position]));
      end
      seq_next[item.position]  = frame_bytes[24] + 1;
      seq_known[item.position] = 1;
    end

    if (cut) frames_cut++;
    frames_checked++;
    if (frames_of_walk.exists(head.symbol)) frames_of_walk[head.symbol]++;
    else frames_of_walk[head.symbol] = 1;
  endfunction

  // A commit that the sequencer or a lane never took would otherwise pass
  // as frames of the older configuration.
  function automatic void check_latest_taken();
    if (frames_checked > 0 && !same_walk(config_current, configs.size() - 1)) begin
      fail($sformatf("the last walk used configuration %0d, the last commit was %0d", config_current, configs.size() - 1));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_seen[lane] && !lane_on_latest[lane]) fail($sformatf("lane %0d never took the gains of the last commit", lane));
    end
  endfunction

  function automatic void finish_walks();
    while (head_open || walks.size() > 0) begin
      if (head_open) close_walk();
      if (walks.size() > 0) open_walk();
    end
  endfunction

endpackage
