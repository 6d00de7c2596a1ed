// ---------------------------------------------------------------------------
// txs_tb.sv: self-checking top-level testbench of txs
// ---------------------------------------------------------------------------

module txs_tb;

  import txs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real LANE_PERIOD  = 2.0345;
  localparam real ETH_PERIOD   = 3.1030;
  localparam real LANE_RESET   = 16 * LANE_PERIOD;
  localparam real CORE_RESET   = 16 * ETH_PERIOD;
  localparam real ETH_RESET    = 16 * ETH_PERIOD;

  real  core_period = 1.01725;

  logic       core_clk  = 1'b0;
  logic       eth_clk   = 1'b0;
  logic [7:0] lane_clk  = '0;
  // Resets start released, so that each test's first assertion is a falling
  // edge. The reset synchronizers then clear on it, as their asynchronous
  // clear does in silicon, and not one clock edge later.
  logic       core_rst_n = 1'b1;
  logic       eth_rst_n  = 1'b1;
  logic [7:0] lane_rst_n = '1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.7;
    forever #(ETH_PERIOD / 2.0) eth_clk = ~eth_clk;
  end

  // Each lane starts at its own phase, as the beamformer clusters do.
  for (genvar n = 0; n < 8; n++) begin : gen_lane_clock
    initial begin
      #(0.11 + 0.237 * n);
      forever #(LANE_PERIOD / 2.0) lane_clk[n] = ~lane_clk[n];
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [31:0]  iq_tdata  [8];
  logic [15:0]  iq_tuser  [8];
  logic [7:0]   iq_tvalid;
  logic [7:0]   iq_tlast;
  logic [7:0]   iq_tready;

  logic [511:0] egr_tdata;
  logic [63:0]  egr_tkeep;
  logic         egr_tvalid;
  logic         egr_tlast;
  logic         egr_tready;

  logic [63:0]  cfg_in_tdata  = '0;
  logic [7:0]   cfg_in_tkeep  = '0;
  logic         cfg_in_tvalid = 1'b0;
  logic         cfg_in_tlast  = 1'b0;
  logic         cfg_in_tready;
  logic [63:0]  cfg_out_tdata;
  logic [7:0]   cfg_out_tkeep;
  logic         cfg_out_tvalid;
  logic         cfg_out_tlast;
  logic         cfg_out_tready = 1'b0;

  logic         sym_strobe = 1'b0;
  logic [23:0]  sym_num    = '0;
  logic [35:0]  scan_out;

  txs dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane0_clk       (lane_clk[0]),
    .lane0_rst_n     (lane_rst_n[0]),
    .lane0_iq_tdata  (iq_tdata[0]),
    .lane0_iq_tuser  (iq_tuser[0]),
    .lane0_iq_tvalid (iq_tvalid[0]),
    .lane0_iq_tlast  (iq_tlast[0]),
    .lane0_iq_tready (iq_tready[0]),
    .lane1_clk       (lane_clk[1]),
    .lane1_rst_n     (lane_rst_n[1]),
    .lane1_iq_tdata  (iq_tdata[1]),
    .lane1_iq_tuser  (iq_tuser[1]),
    .lane1_iq_tvalid (iq_tvalid[1]),
    .lane1_iq_tlast  (iq_tlast[1]),
    .lane1_iq_tready (iq_tready[1]),
    .lane2_clk       (lane_clk[2]),
    .lane2_rst_n     (lane_rst_n[2]),
    .lane2_iq_tdata  (iq_tdata[2]),
    .lane2_iq_tuser  (iq_tuser[2]),
    .lane2_iq_tvalid (iq_tvalid[2]),
    .lane2_iq_tlast  (iq_tlast[2]),
    .lane2_iq_tready (iq_tready[2]),
    .lane3_clk       (lane_clk[3]),
    .lane3_rst_n     (lane_rst_n[3]),
    .lane3_iq_tdata  (iq_tdata[3]),
    .lane3_iq_tuser  (iq_tuser[3]),
    .lane3_iq_tvalid (iq_tvalid[3]),
    .lane3_iq_tlast  (iq_tlast[3]),
    .lane3_iq_tready (iq_tready[3]),
    .lane4_clk       (lane_clk[4]),
    .lane4_rst_n     (lane_rst_n[4]),
    .lane4_iq_tdata  (iq_tdata[4]),
    .lane4_iq_tuser  (iq_tuser[4]),
    .lane4_iq_tvalid (iq_tvalid[4]),
    .lane4_iq_tlast  (iq_tlast[4]),
    .lane4_iq_tready (iq_tready[4]),
    .lane5_clk       (lane_clk[5]),
    .lane5_rst_n     (lane_rst_n[5]),
    .lane5_iq_tdata  (iq_tdata[5]),
    .lane5_iq_tuser  (iq_tuser[5]),
    .lane5_iq_tvalid (iq_tvalid[5]),
    .lane5_iq_tlast  (iq_tlast[5]),
    .lane5_iq_tready (iq_tready[5]),
    .lane6_clk       (lane_clk[6]),
    .lane6_rst_n     (lane_rst_n[6]),
    .lane6_iq_tdata  (iq_tdata[6]),
    .lane6_iq_tuser  (iq_tuser[6]),
    .lane6_iq_tvalid (iq_tvalid[6]),
    .lane6_iq_tlast  (iq_tlast[6]),
    .lane6_iq_tready (iq_tready[6]),
    .lane7_clk       (lane_clk[7]),
    .lane7_rst_n     (lane_rst_n[7]),
    .lane7_iq_tdata  (iq_tdata[7]),
    .lane7_iq_tuser  (iq_tuser[7]),
    .lane7_iq_tvalid (iq_tvalid[7]),
    .lane7_iq_tlast  (iq_tlast[7]),
    .lane7_iq_tready (iq_tready[7]),
    .eth_clk         (eth_clk),
    .eth_rst_n       (eth_rst_n),
    .egr_tdata       (egr_tdata),
    .egr_tkeep       (egr_tkeep),
    .egr_tvalid      (egr_tvalid),
    .egr_tlast       (egr_tlast),
    .egr_tready      (egr_tready),
    .cfg_in_tdata    (cfg_in_tdata),
    .cfg_in_tkeep    (cfg_in_tkeep),
    .cfg_in_tvalid   (cfg_in_tvalid),
    .cfg_in_tlast    (cfg_in_tlast),
    .cfg_in_tready   (cfg_in_tready),
    .cfg_out_tdata   (cfg_out_tdata),
    .cfg_out_tkeep   (cfg_out_tkeep),
    .cfg_out_tvalid  (cfg_out_tvalid),
    .cfg_out_tlast   (cfg_out_tlast),
    .cfg_out_tready  (cfg_out_tready),
    .sym_strobe      (sym_strobe),
    .sym_num         (sym_num),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (36'h0),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Lane sources and MAC sink
  // ===========================================================================

  logic [7:0] lane_in_reset;
  logic       count_stalls = 1'b0;
  int         lane_stalls   [8];
  int         lane_accepted [8];

  for (genvar n = 0; n < 8; n++) begin : gen_lane
    assign lane_in_reset[n] = !lane_rst_n[n] || !core_rst_n;

    txs_tb_lane_source #(.LANE(n)) u_source (
      .clk          (lane_clk[n]),
      .in_reset     (lane_in_reset[n]),
      .count_stalls (count_stalls),
      .tdata        (iq_tdata[n]),
      .tuser        (iq_tuser[n]),
      .tvalid       (iq_tvalid[n]),
      .tlast        (iq_tlast[n]),
      .tready       (iq_tready[n]),
      .stall_cycles (lane_stalls[n]),
      .accepted     (lane_accepted[n])
    );
  end

  logic   cut_window    = 1'b0;
  logic   measure       = 1'b0;
  int     ready_percent = 100;
  logic   ready_hold    = 1'b0;
  int     mac_frames;
  int     mac_cut;
  int     mac_reset_drops;
  int     mac_gaps;
  longint span_beats;
  longint span_cycles;
  real    last_beat_ns;

  txs_tb_mac_sink u_mac (
    .clk             (eth_clk),
    .rst_n           (eth_rst_n),
    .cut_window      (cut_window),
    .measure         (measure),
    .ready_percent   (ready_percent),
    .ready_hold      (ready_hold),
    .tdata           (egr_tdata),
    .tkeep           (egr_tkeep),
    .tvalid          (egr_tvalid),
    .tlast           (egr_tlast),
    .tready          (egr_tready),
    .frames          (mac_frames),
    .frames_cut_seen (mac_cut),
    .frames_reset    (mac_reset_drops),
    .frame_gaps      (mac_gaps),
    .span_beats      (span_beats),
    .span_cycles     (span_cycles),
    .last_beat_ns    (last_beat_ns)
  );

  // ===========================================================================
  // Configuration port
  // ===========================================================================

  localparam logic [7:0] OP_WRITE  = 8'h01;
  localparam logic [7:0] OP_READ   = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;

  localparam logic [7:0] ST_OK      = 8'h00;
  localparam logic [7:0] ST_BUSY    = 8'h01;
  localparam logic [7:0] ST_REFUSED = 8'h02;
  localparam logic [7:0] ST_BAD     = 8'h03;

  localparam logic [31:0] A_GAIN     = 32'h0000;
  localparam logic [31:0] A_MTU      = 32'h0100;
  localparam logic [31:0] A_SCHEDULE = 32'h0200;
  localparam logic [31:0] A_STATUS   = 32'h0300;
  localparam logic [31:0] A_COUNTERS = 32'h0301;

  logic [64:0] response_beats [$];
  logic [31:0] response_lfsr = 32'h6b8b4567;
  logic        response_stalled = 1'b0;
  logic [72:0] response_held;
  logic [7:0]  request_tag = 8'h00;

  always @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      if (cfg_out_tvalid) fail("cfg_out_tvalid high while eth is in reset");
      if (cfg_in_tvalid && cfg_in_tready) fail("cfg_in took a beat while eth is in reset");
      response_stalled <= 1'b0;
    end else begin
      if (response_stalled && (!cfg_out_tvalid || response_held != {cfg_out_tlast, cfg_out_tkeep, cfg_out_tdata})) begin
        fail("cfg_out beat changed or withdrawn before its ready");
      end
      response_stalled <= cfg_out_tvalid && !cfg_out_tready;
      response_held    <= {cfg_out_tlast, cfg_out_tkeep, cfg_out_tdata};
      if (cfg_out_tvalid && cfg_out_tready) begin
        if (cfg_out_tkeep != 8'hff) fail($sformatf("cfg_out TKEEP %02h", cfg_out_tkeep));
        response_beats.push_back({cfg_out_tlast, cfg_out_tdata});
      end
    end
    response_lfsr  = {response_lfsr[30:0], response_lfsr[31] ^ response_lfsr[21] ^ response_lfsr[1] ^ response_lfsr[0]};
    #(DRIVE_SKEW);
    cfg_out_tready = response_lfsr[2:0] != 3'b000;
  end

  task automatic cfg_send_beat(input logic [63:0] data, input logic last);
    int waited;
    #(DRIVE_SKEW);
    cfg_in_tdata  = data;
    cfg_in_tkeep  = 8'hff;
    cfg_in_tlast  = last;
    cfg_in_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge eth_clk);
      waited++;
      if (waited == 4000) fail("cfg_in_tready stays low for 4000 cycles");
    end while (!(cfg_in_tready && eth_rst_n));
  endtask

  task automatic cfg_idle();
    #(DRIVE_SKEW);
    cfg_in_tvalid = 1'b0;
    cfg_in_tlast  = 1'b0;
  endtask

  // last_beat moves TLAST for a malformed request (-1: after the last word).
  task automatic cfg_request(input logic [7:0] opcode, input logic [31:0] address, input int count,
                             input logic [63:0] words [$], input int last_beat,
                             output logic [7:0] status, output logic [63:0] read_words [$]);
    logic [63:0] header;
    logic [64:0] beat;
    int          beats;
    int          waited;
    logic [7:0]  tag;

    tag         = request_tag;
    request_tag = request_tag + 8'd1;
    header      = {opcode, tag, 8'(count), 8'h00, address};
    beats       = words.size();

    @(posedge eth_clk);
    cfg_send_beat(header, (last_beat < 0) ? (beats == 0) : (last_beat == 0));
    for (int i = 0; i < beats && (last_beat < 0 || i < last_beat); i++) begin
      cfg_send_beat(words[i], (last_beat < 0) ? (i == beats - 1) : (last_beat == i + 1));
    end
    cfg_idle();

    read_words.delete();
    status = 8'hff;
    waited = 0;
    while (response_beats.size() == 0) begin
      @(posedge eth_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no response to request opcode %02h address %08h", opcode, address));
        return;
      end
    end

    beat   = response_beats.pop_front();
    status = beat[39:32];
    if (beat[63:56] != opcode || beat[55:48] != tag || beat[31:0] != address) begin
      fail($sformatf("response header %016h does not echo opcode %02h tag %02h address %08h", beat[63:0], opcode, tag, address));
    end

    while (!beat[64]) begin
      while (response_beats.size() == 0) begin
        @(posedge eth_clk);
        waited++;
        if (waited > 4000) begin
          fail("response packet never ends");
          return;
        end
      end
      beat = response_beats.pop_front();
      read_words.push_back(beat[63:0]);
    end

    if (opcode == OP_READ && status == ST_OK && read_words.size() != count) begin
      fail($sformatf("read of %0d words at %08h returned %0d", count, address, read_words.size()));
    end
    if (opcode != OP_READ && read_words.size() != 0) begin
      fail($sformatf("response to opcode %02h carries %0d data beats", opcode, read_words.size()));
    end
  endtask

  task automatic cfg_expect(input logic [7:0] opcode, input logic [31:0] address, input logic [63:0] words [$],
                            input logic [7:0] expected);
    logic [7:0]  status;
    logic [63:0] read_words [$];
    cfg_request(opcode, address, (opcode == OP_WRITE) ? words.size() : 1, words, -1, status, read_words);
    if (status != expected) begin
      fail($sformatf("opcode %02h at %08h answered status %02h, expected %02h", opcode, address, status, expected));
    end
  endtask

  // Writes wait out a commit that is still being taken.
  task automatic cfg_write(input logic [31:0] address, input logic [63:0] words [$]);
    logic [7:0]  status;
    logic [63:0] read_words [$];
    for (int attempt = 0; attempt < 400; attempt++) begin
      cfg_request(OP_WRITE, address, words.size(), words, -1, status, read_words);
      if (status != ST_BUSY) break;
      #200;
    end
    if (status != ST_OK) fail($sformatf("write of %0d words at %08h answered status %02h", words.size(), address, status));
  endtask

  task automatic cfg_read(input logic [31:0] address, input int count, output logic [63:0] read_words [$]);
    logic [7:0]  status;
    logic [63:0] none [$];
    cfg_request(OP_READ, address, count, none, -1, status, read_words);
    if (status != ST_OK) fail($sformatf("read at %08h answered status %02h", address, status));
  endtask

  task automatic cfg_commit(output logic [7:0] status);
    logic [63:0] none [$];
    logic [63:0] read_words [$];
    for (int attempt = 0; attempt < 400; attempt++) begin
      cfg_request(OP_COMMIT, 32'h0, 0, none, -1, status, read_words);
      if (status != ST_BUSY) break;
      #200;
    end
  endtask

  task automatic wait_unlocked();
    logic [63:0] words [$];
    for (int attempt = 0; attempt < 400; attempt++) begin
      cfg_read(A_STATUS, 1, words);
      if (words.size() == 1 && !words[0][0]) return;
      #200;
    end
    fail("commit still pending after 400 status reads");
  endtask

  // ===========================================================================
  // Configuration contents
  // ===========================================================================

  int config_serial = 0;

  function automatic config_t make_config(int mtu, bit unity, logic [31:0] scheduled);
    config_t cfg;
    int      count;

    config_serial++;
    cfg.known    = 1;
    cfg.mtu      = mtu;
    cfg.dst_mac  = {16'h02aa, mix(seed ^ config_serial)};
    cfg.src_mac  = {16'h02bb, mix(seed ^ config_serial ^ 32'h55)};
    cfg.vlan_tci = 16'(mix(config_serial * 7));
    cfg.overdue  = 16'd4096;
    foreach (cfg.gain[i]) begin
      cfg.gain[i] = unity ? 16'h8000 : 16'(random_below(65536));
    end
    foreach (cfg.entry[i]) cfg.entry[i] = '0;

    count = 0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (!scheduled[position]) continue;
      cfg.entry[count] = schedule_entry(position % 8, position / 8, {8'(config_serial), 8'(position)},
                                        12'(random_below(4096)), 10'(random_below(1024)));
      count++;
    end
    return cfg;
  endfunction

  task automatic write_config(input config_t cfg);
    logic [63:0] words [$];

    words.delete();
    foreach (cfg.gain[i]) words.push_back({48'h0, cfg.gain[i]});
    cfg_write(A_GAIN, words);

    words.delete();
    words.push_back(64'(cfg.mtu));
    words.push_back({16'h0, cfg.dst_mac});
    words.push_back({16'h0, cfg.src_mac});
    words.push_back({48'h0, cfg.vlan_tci});
    words.push_back({48'h0, cfg.overdue});
    cfg_write(A_MTU, words);

    words.delete();
    foreach (cfg.entry[i]) begin
      words.push_back(cfg.entry[i]);
      if (!cfg.entry[i][63]) break;
    end
    cfg_write(A_SCHEDULE, words);
  endtask

  task automatic commit_config(input config_t cfg);
    logic [7:0] status;
    cfg_commit(status);
    if (status != ST_OK) fail($sformatf("commit answered status %02h", status));
    else push_config(cfg);
  endtask

  task automatic apply_config(input config_t cfg);
    write_config(cfg);
    commit_config(cfg);
  endtask

  // ===========================================================================
  // Symbols and strobes
  // ===========================================================================

  // A strobe with a time (at, ns) follows the symbol timing alone. One
  // without (at < 0) follows the first beat offered of its symbol, plus
  // delay, or goes at once for symbol -1.
  typedef struct {
    int          symbol;
    logic [23:0] number;
    real         delay;
    real         at;
  } strobe_t;

  strobe_t     strobes [$];
  int          symbol_count    = 0;
  logic [23:0] next_sym_num    = 24'h0a1203;
  bit          walk_seq_reset  = 0;
  int          walk_floor      = 0;
  real         strobe_delay    = 60.0;

  function automatic bit strobe_due(strobe_t strobe);
    if (strobe.at >= 0.0) return $realtime >= strobe.at;
    if (strobe.symbol < 0) return 1;
    return symbol_offered.exists(strobe.symbol) && $realtime >= symbol_offered[strobe.symbol] + strobe.delay;
  endfunction

  // A timed strobe is struck even while the core is in reset, as the radio
  // does, and then starts no walk.
  always @(posedge core_clk) begin
    logic        pulse;
    logic [23:0] number;
    pulse = 1'b0;
    if (!core_rst_n && strobes.size() > 0 && strobes[0].at >= 0.0 && strobe_due(strobes[0])) begin
      pulse  = 1'b1;
      number = strobes[0].number;
      void'(strobes.pop_front());
    end else if (core_rst_n && strobes.size() > 0) begin
      if (strobe_due(strobes[0])) begin
        walk_t walk;
        walk.sym_num      = strobes[0].number;
        walk.symbol       = strobes[0].symbol;
        walk.loose        = 0;
        walk.seq_reset    = walk_seq_reset;
        walk.config_floor = walk_floor;
        walk_seq_reset    = 0;
        push_walk(walk);
        pulse  = 1'b1;
        number = strobes[0].number;
        void'(strobes.pop_front());
      end
    end
    #(DRIVE_SKEW);
    sym_strobe = pulse;
    if (pulse) sym_num = number;
  end

  function automatic logic [23:0] advance(logic [23:0] number);
    logic [7:0] frame_id;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol;
    {frame_id, subframe, slot, symbol} = number;
    symbol++;
    if (symbol == 14) begin
      symbol = 0;
      slot++;
      if (slot == 2) begin
        slot = 0;
        subframe++;
        if (subframe == 10) begin
          subframe = 0;
          frame_id++;
        end
      end
    end
    return {frame_id, subframe, slot, symbol};
  endfunction

  // samples[lane][stream] gives each section's beat count, 0 omits it.
  // Lanes in early offer their first beat at once. A symbol with a start
  // time (not_before) has its strobe at that time plus strobe_delay.
  task automatic queue_symbol(input int samples [8][4], input int pattern, input real not_before,
                              input bit strobe, input logic [7:0] early, output int symbol);
    beat_t       beat;
    logic [23:0] number;
    logic [3:0]  tag;
    bit          first;

    symbol       = symbol_count++;
    number       = next_sym_num;
    next_sym_num = advance(next_sym_num);
    tag          = number[3:0];

    for (int lane = 0; lane < LANES; lane++) begin
      first = 1;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (samples[lane][stream] == 0) continue;
        add_section(symbol, lane, stream, samples[lane][stream], pattern);
        for (int i = 0; i < samples[lane][stream]; i++) begin
          beat.data       = sample_word(symbol, lane, stream, i, pattern);
          beat.user       = {8'h00, tag, 2'(stream), 1'b0, 1'(first)};
          beat.last       = (i == samples[lane][stream] - 1);
          beat.symbol     = symbol;
          beat.first      = first;
          beat.not_before = (first && !early[lane]) ? not_before : 0.0;
          lane_beats[lane].push_back(beat);
          first = 0;
        end
      end
    end

    if (strobe) strobes.push_back('{symbol, number, strobe_delay, (not_before > 0.0) ? not_before + strobe_delay : -1.0});
  endtask

  // Appends a fifth section to the symbol last queued on a lane. Beat
  // sos_beat (if above 0) carries tuser[0] with the next symbol's tag and
  // stream 0, which the lane must ignore inside the section as well.
  task automatic queue_fifth_section(input int lane, input int beats, input int sos_beat);
    beat_t       beat;
    logic [31:0] words [$];
    logic [3:0]  tag;
    int          symbol;

    symbol = symbol_count - 1;
    tag    = next_sym_num[3:0];

    for (int i = 0; i < beats; i++) begin
      beat.data       = sample_word(symbol, lane, 3, 512 + i, 0);
      beat.user       = {8'h00, tag, 2'd0, 1'b0, 1'(sos_beat > 0 && i == sos_beat)};
      beat.last       = (i == beats - 1);
      beat.symbol     = symbol;
      beat.first      = 0;
      beat.not_before = 0.0;
      lane_beats[lane].push_back(beat);
      words.push_back(beat.data);
    end
    add_discarded_section(symbol, lane, 0, sos_beat, words);
  endtask

  function automatic void uniform(output int samples [8][4], input int prbs [4]);
    foreach (samples[lane, stream]) samples[lane][stream] = 12 * prbs[stream];
  endfunction

  function automatic real symbol_ns(int samples [8][4]);
    int longest;
    int total;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = 0;
      for (int stream = 0; stream < STREAMS; stream++) total += samples[lane][stream];
      if (total > longest) longest = total;
    end
    return longest * LANE_PERIOD;
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) if (lane_beats[lane].size() > 0) return 0;
    return 1;
  endfunction

  // Waits until every queued beat and strobe has gone and egress is quiet.
  task automatic drain(input real quiet_ns);
    while (!lanes_empty() || strobes.size() > 0) #100;
    while ($realtime - last_beat_ns < quiet_ns || egr_tvalid) #100;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Newest symbol of a lane that a reset can cut or leave in a bank now: the
  // one whose beats are on the port, else the one before the next to start.
  function automatic int lane_front(int lane);
    if (lane_beats[lane].size() == 0) return symbol_count - 1;
    if (lane_beats[lane][0].first) return lane_beats[lane][0].symbol - 1;
    return lane_beats[lane][0].symbol;
  endfunction

  task automatic begin_eth_reset();
    eth_rst_n = 1'b0;
    loosen_walks(1);
  endtask

  // A core reset restarts the sequence numbers and leaves the header
  // template and schedule unknown until the next commit.
  task automatic begin_core_reset();
    config_t defaults;
    core_rst_n = 1'b0;
    cut_window = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flush[lane] = 1;
      lane_disturbed(lane, lane_front(lane) - 2, lane_front(lane));
    end
    loosen_walks(0);
    defaults       = configs[configs.size() - 1];
    defaults.known = 0;
    foreach (defaults.gain[i]) defaults.gain[i] = 16'h8000;
    push_config(defaults);
    walk_floor     = configs.size() - 1;
    walk_seq_reset = 1;
  endtask

  task automatic close_cut_window();
    #1500;
    cut_window = 1'b0;
  endtask

  // Until the first commit every lane scales by 1.0 and nothing is scheduled.
  task automatic reset_all();
    config_t defaults;
    defaults.known = 0;
    foreach (defaults.gain[i]) defaults.gain[i] = 16'h8000;
    foreach (defaults.entry[i]) defaults.entry[i] = '0;
    defaults.mtu = 1500;
    push_config(defaults);
    walk_floor = configs.size() - 1;
    foreach (lane_epoch_floor[lane]) lane_epoch_floor[lane] = configs.size() - 1;
    walk_seq_reset = 1;
    core_rst_n = 1'b0;
    eth_rst_n  = 1'b0;
    lane_rst_n = '0;
    #120;
    eth_rst_n  = 1'b1;
    #7;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      #3.1;
      lane_rst_n[lane] = 1'b1;
    end
    #80;
  endtask

  task automatic power_on(input config_t cfg);
    reset_all();
    apply_config(cfg);
    #100;
  endtask

  // ===========================================================================
  // Traffic helpers
  // ===========================================================================

  string test_name   = "workload";
  real   deadline_ns = 100000.0;
  real   next_start  = 0.0;
  bit    streaming   = 0;

  // A full-load symbol carries 150 PRBs a lane. The pace adds 16 lane
  // cycles so that every lane, whatever its phase, ends one symbol before
  // the next one is due.
  localparam int  PACE_PRBS   = 150;
  localparam real SYMBOL_PACE = (12 * PACE_PRBS + 16) * LANE_PERIOD;

  // Queues one symbol that starts no earlier than the running schedule.
  task automatic paced_samples(input int samples [8][4], input real period, input int pattern,
                               input logic [7:0] early, output int symbol);
    if (next_start < $realtime) next_start = $realtime;
    queue_symbol(samples, pattern, next_start, 1, early, symbol);
    next_start = next_start + period;
  endtask

  task automatic paced_symbol(input int prbs [4], input real period, input int pattern,
                              input logic [7:0] early, output int symbol);
    int samples [8][4];
    uniform(samples, prbs);
    paced_samples(samples, period, pattern, early, symbol);
  endtask

  task automatic wait_offered(input int symbol);
    while (!symbol_offered.exists(symbol)) #10;
  endtask

  task automatic wait_strobe();
    do @(posedge core_clk); while (!sym_strobe);
  endtask

  // Keeps every lane loaded with symbols of the given sizes until count
  // symbols have been queued.
  task automatic stream_symbols(input int count, input int prbs [4], input int pattern);
    int samples [8][4];
    int symbol;
    uniform(samples, prbs);
    for (int k = 0; k < count; k++) begin
      while (lane_beats[0].size() > 12 * (prbs[0] + prbs[1] + prbs[2] + prbs[3])) #50;
      queue_symbol(samples, pattern, 0.0, 1, 8'h00, symbol);
    end
  endtask

  // Returns just after the first beat of a frame of more than 1000 bytes
  // has been taken at the MAC.
  task automatic wait_long_frame();
    bit open;
    open = 0;
    forever begin
      @(posedge eth_clk);
      if (egr_tvalid && egr_tready) begin
        if (!open && {egr_tdata[167:160], egr_tdata[175:168]} > 16'd1000) break;
        open = !egr_tlast;
      end
    end
  endtask

  task automatic read_counter(input logic [31:0] address, output int value);
    logic [63:0] words [$];
    cfg_read(address, 1, words);
    value = (words.size() == 1) ? int'(words[0][15:0]) : -1;
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  // Every stream carries a section in every symbol and the lanes never
  // pause, which is the rate the egress and ingest goals are judged at.
  task automatic run_workload();
    config_t cfg;
    int      samples [8][4];
    int      prbs [4];
    int      symbol;
    real     start_ns;
    real     stop_ns;
    int      stalls;

    cfg = make_config(1500, 0, '1);
    power_on(cfg);

    prbs = '{30, 36, 44, 40};
    uniform(samples, prbs);
    count_stalls = 1'b1;
    measure      = 1'b1;
    start_ns     = $realtime;
    queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
    for (int k = 1; k < 8; k++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        prbs[stream] = prbs[stream] * (7 + random_below(7)) / 10;
        if (prbs[stream] < 24) prbs[stream] = 24;
        if (prbs[stream] > 60) prbs[stream] = 60;
      end
      uniform(samples, prbs);
      queue_symbol(samples, k % 3 == 2, 0.0, 1, 8'h00, symbol);
    end

    while (!lanes_empty()) #50;
    stop_ns      = $realtime;
    count_stalls = 1'b0;
    drain(600);
    measure = 1'b0;

    stalls = 0;
    foreach (lane_stalls[lane]) stalls += lane_stalls[lane];
    if (mac_frames == 0) fail("workload sent no frame");
    $display("FIGURE egress_line_rate_pct %0.2f", (span_cycles == 0) ? 0.0 : 100.0 * real'(span_beats) / real'(span_cycles));
    $display("FIGURE ingest_stall_cycles %0d", stalls);
    $display("FIGURE cycles %0d", int'((stop_ns - start_ns) / core_period));
  endtask

  // ===========================================================================
  // Run: idle
  // ===========================================================================

  // The idle span is a downlink slot: the lanes stay online and send
  // nothing while the strobes keep their pace. It ends with a beat waiting
  // at every lane, a request at cfg_in and a strobe, all offered together
  // (R9).
  task automatic run_idle();
    config_t     cfg;
    logic [63:0] words [$];
    int          prbs [4];
    int          none [4];
    int          symbol;
    real         idle_end;

    cfg = make_config(1500, 0, '1);
    power_on(cfg);
    prbs = '{8, 6, 10, 7};
    none = '{0, 0, 0, 0};
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    drain(400);

    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_end   = $realtime + 4000.0;
    next_start = $realtime;
    while (next_start + strobe_delay < idle_end) paced_symbol(none, SYMBOL_PACE, 0, 8'h00, symbol);
    #(idle_end - $realtime);
    $display("FIGURE idle_end_ns %0d", int'($realtime));

    strobe_delay = 0.0;
    next_start   = $realtime;
    paced_symbol(prbs, 0.0, 1, 8'hff, symbol);
    cfg_read(A_MTU, 1, words);
    if (words.size() != 1 || words[0] != 64'(cfg.mtu)) fail("MTU read after the idle span is wrong");
    drain(400);
    if (mac_frames == 0) fail("idle run sent no frame");
  endtask

  // ===========================================================================
  // Run: slot
  // ===========================================================================

  // One symbol of the radio, 1 / 28,000 s
  localparam real RADIO_SYMBOL = 1.0e9 / 28000.0;

  real strobes_seen [$];

  always @(posedge core_clk) begin
    if (sym_strobe) strobes_seen.push_back($realtime);
  end

  // A downlink slot at the radio's timing, which starts and ends as the idle
  // run does (R9). Each strobe is due 10 ps before a core edge. The strobe
  // that opens the window is then seen one edge later, and each later one
  // no earlier than a whole number of symbols after it, so the window never
  // takes in the strobe that follows it.
  task automatic run_slot();
    config_t     cfg;
    logic [63:0] words [$];
    int          prbs [4];
    int          none [4];
    int          symbol;
    int          counts [5];
    int          in_window;
    real         edge_ns;
    real         slot_start;
    real         slot_end;

    deadline_ns = 150000.0;
    cfg = make_config(1500, 0, '1);
    power_on(cfg);
    prbs = '{8, 6, 10, 7};
    none = '{0, 0, 0, 0};
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    drain(400);

    // two empty symbols at the radio's pace
    strobe_delay = 0.0;
    @(posedge core_clk);
    edge_ns = $realtime;
    @(posedge core_clk);
    next_start = 2.0 * $realtime - edge_ns - 0.01;
    paced_symbol(none, RADIO_SYMBOL, 0, 8'h00, symbol);
    paced_symbol(none, RADIO_SYMBOL, 0, 8'h00, symbol);

    wait_strobe();
    slot_start = $realtime;
    slot_end   = slot_start + 2.0 * RADIO_SYMBOL;
    $display("FIGURE slot_start_ns %0.3f", slot_start);
    #(slot_end - $realtime);
    $display("FIGURE slot_end_ns %0.3f", $realtime);

    next_start = $realtime;
    paced_symbol(prbs, 0.0, 1, 8'hff, symbol);
    cfg_read(A_MTU, 1, words);
    if (words.size() != 1 || words[0] != 64'(cfg.mtu)) fail("MTU read after the slot is wrong");
    drain(400);
    if (mac_frames == 0) fail("slot run sent no frame");

    // strobes and counters after the window
    in_window = 0;
    foreach (strobes_seen[i]) if (strobes_seen[i] >= slot_start && strobes_seen[i] < slot_end) in_window++;
    for (int i = 0; i < 5; i++) read_counter(A_COUNTERS + i, counts[i]);
    $display("FIGURE slot_strobes %0d", in_window);
    $display("slot: SKIPPED %0d OVERDUES %0d STALE %0d ABORTED %0d OVERFLOW %0d", counts[0], counts[1], counts[2],
             counts[3], counts[4]);
    if (in_window != 2) fail($sformatf("slot window holds %0d strobes, not 2", in_window));
    if (counts[4] != 0) fail($sformatf("slot run dropped %0d strobes", counts[4]));
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  localparam int SMALL_PERIOD = 440;

  // Every reset together at its minimum length, random beats, strobes and MAC
  // stalls, then every reset together again in mid-traffic (R6 from a random
  // state). The first reset is needed because the design's assertions cannot
  // judge registers that no reset has reached, and a gate-level simulation
  // starts them at random values.
  task automatic random_start();
    beat_t beat;
    judging       = 0;
    scoreboard_on = 0;
    core_rst_n    = 1'b0;
    eth_rst_n     = 1'b0;
    lane_rst_n    = '0;
    #(CORE_RESET);
    core_rst_n    = 1'b1;
    eth_rst_n     = 1'b1;
    lane_rst_n    = '1;
    ready_percent = 70;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 300; i++) begin
        beat.data       = mix(i * 8 + lane);
        beat.user       = 16'(mix(i ^ lane));
        beat.last       = random_below(20) == 0;
        beat.symbol     = -1;
        beat.first      = 0;
        beat.not_before = 0.0;
        lane_beats[lane].push_back(beat);
      end
    end
    for (int i = 0; i < 6; i++) strobes.push_back('{-1, 24'(mix(i)), 0.0, -1.0});
    #700;

    core_rst_n = 1'b0;
    eth_rst_n  = 1'b0;
    lane_rst_n = '0;
    foreach (lane_flush[lane]) lane_flush[lane] = 1;
    #(CORE_RESET);
    foreach (lane_beats[lane]) lane_beats[lane].delete();
    strobes.delete();
    walks.delete();
    received_frames.delete();
    response_beats.delete();
    core_rst_n = 1'b1;
    eth_rst_n  = 1'b1;
    lane_rst_n = '1;
    ready_percent = 100;
    #100;
    judging       = 1;
    scoreboard_on = 1;
  endtask

  task automatic core_reset_and_restart(input config_t cfg, input real length, input bit with_eth);
    int prbs [4];
    int symbol;

    prbs = '{3, 2, 3, 2};
    begin_core_reset();
    if (with_eth) begin
      begin_eth_reset();
      lane_rst_n = '0;
    end
    paced_symbol(prbs, SMALL_PERIOD, 0, 8'hff, symbol);
    fork
      apply_config(cfg);
      begin
        #(length);
        core_rst_n = 1'b1;
        if (with_eth) begin
          eth_rst_n = 1'b1;
          lane_rst_n = '1;
          loosen_walks(1);
        end
      end
    join
    fork
      close_cut_window();
    join_none
  endtask

  task automatic eth_reset_with_request(input real length);
    logic [63:0] words [$];
    begin_eth_reset();
    fork
      begin
        #5;
        cfg_read(A_MTU, 1, words);
        if (words.size() != 1 || words[0] != 64'd1500) fail("MTU read offered across an eth reset is wrong");
      end
      begin
        #(length);
        eth_rst_n = 1'b1;
        loosen_walks(1);
      end
    join
  endtask

  task automatic run_resets();
    config_t cfg;
    int      prbs [4];
    int      symbol;
    int      target;

    random_start();
    cfg = make_config(1500, 1, '1);
    apply_config(cfg);
    prbs = '{3, 2, 3, 2};
    next_start = $realtime;
    for (int k = 0; k < 2; k++) paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);

    // each reset alone, then all together
    for (target = 0; target < 11; target++) begin
      paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
      wait_offered(symbol);
      #(30 + random_below(150));

      if (target < 8) begin
        lane_rst_n[target] = 1'b0;
        lane_flush[target] = 1;
        lane_gains_reset(target);
        lane_disturbed(target, lane_front(target) - 2, lane_front(target));
        paced_symbol(prbs, SMALL_PERIOD, 0, 8'(1 << target), symbol);
        #(LANE_RESET);
        lane_rst_n[target] = 1'b1;
      end else if (target == 8) begin
        eth_reset_with_request(ETH_RESET);
      end else if (target == 9) begin
        core_reset_and_restart(cfg, CORE_RESET, 0);
      end else begin
        core_reset_and_restart(cfg, CORE_RESET, 1);
      end

      paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
    end

    for (int k = 0; k < 2; k++) paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
    drain(800);
  endtask

  // ===========================================================================
  // Run: reset_phases
  // ===========================================================================

  // A core reset while the MAC holds egr_tready low with a beat of a frame
  // waiting (S1). The hold outlasts the reset, so the flush still waits on
  // the MAC after core_rst_n has risen.
  task automatic core_reset_under_hold(input config_t cfg, input int big [4]);
    logic [576:0] waiting;
    logic [576:0] taken [2];
    int           count;
    int           symbol;

    paced_symbol(big, 2.0 * SMALL_PERIOD * 4, 0, 8'h00, symbol);
    wait_long_frame();
    repeat (2) @(posedge eth_clk);
    ready_hold = 1'b1;
    repeat (4) @(posedge eth_clk);
    waiting = {egr_tlast, egr_tkeep, egr_tdata};
    if (!egr_tvalid || egr_tlast) fail("MAC hold: no beat of an open frame waits on egr_*");

    #0.3;
    begin_core_reset();
    #(CORE_RESET);
    core_rst_n = 1'b1;
    #400;

    // the next two beats taken
    ready_hold = 1'b0;
    count = 0;
    for (int cycle = 0; cycle < 400 && count < 2; cycle++) begin
      @(posedge eth_clk);
      if (egr_tvalid && egr_tready) begin
        taken[count] = {egr_tlast, egr_tkeep, egr_tdata};
        count++;
      end
    end

    if (count < 2) begin
      fail($sformatf("MAC hold: %0d beats in 400 cycles after egr_tready rose", count));
    end else begin
      if (taken[0] != waiting) fail("MAC hold: the first beat taken is not the beat that waited through the core reset");
      if (taken[1] != {1'b1, 64'h1, 512'h0}) begin
        fail($sformatf("MAC hold: the beat after the waiting one has TLAST %0d TKEEP %016h, not the closing beat",
                       taken[1][576], taken[1][575:512]));
      end
    end

    apply_config(cfg);
    close_cut_window();
  endtask

  // Lane resets land on every beat of a word crossing into core, core and
  // eth resets on successive cycles of a frame crossing to the MAC (R6, R7).
  task automatic run_reset_phases();
    config_t cfg;
    int      prbs [4];
    int      big [4];
    int      symbol;
    int      lane;
    int      frames_before;

    cfg = make_config(1500, 1, '1);
    power_on(cfg);
    prbs = '{3, 2, 3, 2};
    big  = '{40, 3, 40, 3};
    next_start = $realtime;
    paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);

    for (int offset = 0; offset < 14; offset++) begin
      lane = offset % 8;
      paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
      wait_offered(symbol);
      repeat (20 + offset) @(posedge lane_clk[lane]);
      #0.3;
      lane_rst_n[lane] = 1'b0;
      lane_flush[lane] = 1;
      lane_gains_reset(lane);
      lane_disturbed(lane, lane_front(lane) - 2, lane_front(lane));
      paced_symbol(prbs, SMALL_PERIOD, 0, 8'(1 << lane), symbol);
      #(LANE_RESET);
      lane_rst_n[lane] = 1'b1;
    end

    for (int offset = 0; offset < 6; offset++) begin
      paced_symbol(big, 2.0 * SMALL_PERIOD * 4, 0, 8'h00, symbol);
      wait_long_frame();
      repeat (offset) @(posedge eth_clk);
      #0.4;
      eth_reset_with_request(ETH_RESET);
    end

    for (int offset = 0; offset < 6; offset++) begin
      paced_symbol(big, 2.0 * SMALL_PERIOD * 4, 0, 8'h00, symbol);
      wait_long_frame();
      frames_before = mac_cut;
      repeat (offset) @(posedge core_clk);
      #0.2;
      core_reset_and_restart(cfg, CORE_RESET, 0);
      #300;
      // The frame has at least 16 beats left, so the flush must close it short.
      if (mac_cut == frames_before) fail($sformatf("core reset %0d cycles into a frame left no terminated frame", offset));
    end

    core_reset_under_hold(cfg, big);

    for (int k = 0; k < 2; k++) paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
    drain(800);
  endtask

  // ===========================================================================
  // Run: config
  // ===========================================================================

  task automatic expect_status(input logic [7:0] opcode, input logic [31:0] address, input int count,
                               input logic [63:0] words [$], input int last_beat, input logic [7:0] expected,
                               input string what);
    logic [7:0]  status;
    logic [63:0] read_words [$];
    cfg_request(opcode, address, count, words, last_beat, status, read_words);
    if (status != expected) fail($sformatf("%s: status %02h, expected %02h", what, status, expected));
  endtask

  // Changes land at several phases of the strobe period and are taken at
  // symbol and walk boundaries, never inside one (R3).
  task automatic run_config();
    config_t     cfg [6];
    config_t     flipped;
    config_t     lane_major;
    logic [63:0] words [$];
    logic [63:0] none [$];
    int          prbs [4];
    real         phase [5];
    int          value;
    real         period;

    cfg[0] = make_config(1500, 0, '1);
    cfg[1] = make_config(1500, 0, '1);
    cfg[2] = make_config(1500, 0, 32'hdfff_fbff);
    cfg[3] = make_config(200, 0, '1);
    cfg[4] = make_config(100, 0, 32'hffff_00ff);
    cfg[5] = make_config(1500, 0, '1);
    power_on(cfg[0]);

    prbs   = '{6, 5, 7, 6};
    period = 12 * 24 * LANE_PERIOD;
    phase  = '{0.1, 0.5, 0.9, 0.0, 0.7};
    streaming = 1;
    fork
      begin
        stream_symbols(22, prbs, 0);
        streaming = 0;
      end
    join_none
    wait_offered(1);

    for (int change = 1; change < 6; change++) begin
      write_config(cfg[change]);
      wait_strobe();
      #(phase[change - 1] * period);
      commit_config(cfg[change]);

      // locked until every consumer has taken it
      words = '{64'h1234};
      expect_status(OP_WRITE, A_GAIN, 1, words, -1, ST_BUSY, "gain write while locked");
      expect_status(OP_COMMIT, 32'h0, 0, none, -1, ST_BUSY, "commit while locked");
      wait_unlocked();
    end

    // A commit with no writes switches back to the older page and keeps the
    // registers last written, which shows the refused write changed nothing.
    flipped       = cfg[5];
    flipped.entry = cfg[4].entry;
    wait_strobe();
    #(0.3 * period);
    commit_config(flipped);
    wait_unlocked();

    // R1: a lane-major page and a page with a position twice are refused
    lane_major = cfg[5];
    foreach (lane_major.entry[i]) lane_major.entry[i] = '0;
    for (int i = 0; i < 32; i++) lane_major.entry[i] = schedule_entry(i / 4, i % 4, 16'(i), 12'(i), 10'(i));
    write_config(lane_major);
    expect_status(OP_COMMIT, 32'h0, 0, none, -1, ST_REFUSED, "commit of a lane-major page");
    lane_major.entry[1] = lane_major.entry[0];
    foreach (lane_major.entry[i]) lane_major.entry[i] = '0;
    lane_major.entry[0] = schedule_entry(2, 1, 16'h1, 12'h1, 10'h1);
    lane_major.entry[1] = schedule_entry(2, 1, 16'h2, 12'h2, 10'h2);
    cfg_write(A_SCHEDULE, '{lane_major.entry[0], lane_major.entry[1], 64'h0});
    expect_status(OP_COMMIT, 32'h0, 0, none, -1, ST_REFUSED, "commit of a page with a position twice");
    read_counter(A_COUNTERS + 5, value);
    if (value != 2) fail($sformatf("REFUSALS reads %0d after two refused commits", value));

    // An order fault behind 32 good entries is found on both pages
    words.delete();
    for (int i = 0; i < 32; i++) words.push_back(cfg[5].entry[i]);
    words.push_back(cfg[5].entry[31]);
    words.push_back(64'h0);
    for (int page = 0; page < 2; page++) begin
      cfg_write(A_SCHEDULE, words);
      expect_status(OP_COMMIT, 32'h0, 0, none, -1, ST_REFUSED, "commit of a page with a position twice at entry 32");
      if (page == 0) begin
        write_config(flipped);
        commit_config(flipped);
        wait_unlocked();
      end
    end
    read_counter(A_COUNTERS + 5, value);
    if (value != 4) fail($sformatf("REFUSALS reads %0d after four refused commits", value));

    // malformed requests change nothing
    expect_status(8'h7f, A_MTU, 1, none, -1, ST_BAD, "unknown opcode");
    expect_status(OP_WRITE, A_MTU, 2, '{64'd2000, 64'h0}, 1, ST_BAD, "write with TLAST early");
    expect_status(OP_WRITE, A_MTU, 1, '{64'd2000, 64'h0}, -1, ST_BAD, "write with TLAST late");
    expect_status(OP_WRITE, A_MTU, 1, '{64'd63}, -1, ST_BAD, "MTU below 64");
    expect_status(OP_WRITE, A_MTU, 1, '{64'd9001}, -1, ST_BAD, "MTU above 9000");
    expect_status(OP_WRITE, A_STATUS, 1, '{64'd1}, -1, ST_BAD, "write of STATUS");
    expect_status(OP_READ, A_SCHEDULE, 1, none, -1, ST_BAD, "read of SCHEDULE");
    cfg_read(A_MTU, 1, words);
    if (words.size() != 1 || words[0] != 64'(cfg[5].mtu)) fail("MTU changed by a refused write");
    cfg_read(A_GAIN, 32, words);
    foreach (words[i]) if (words[i] != 64'(flipped.gain[i])) begin
      fail($sformatf("GAIN %0d reads %04h, committed %04h", i, words[i][15:0], flipped.gain[i]));
      break;
    end

    while (streaming) #100;
    drain(800);
  endtask

  // ===========================================================================
  // Run: mtu
  // ===========================================================================

  // Section sizes around the 255-PRB numPrbu limit and the whole carrier,
  // at the jumbo and standard MTU and the smallest legal one (R5).
  task automatic run_mtu();
    config_t cfg_jumbo;
    config_t cfg_standard;
    config_t cfg_small;
    int      samples [8][4];
    int      sizes [8];
    int      symbol;
    int      prbs [4];

    cfg_jumbo    = make_config(9000, 0, '1);
    cfg_standard = make_config(1500, 0, '1);
    cfg_small    = make_config(64, 0, '1);
    for (int i = 0; i < 32; i++) cfg_jumbo.entry[i][9:0] = 10'(1000 + i);
    power_on(cfg_jumbo);

    sizes = '{273, 270, 256, 1, 255, 272, 274, 52};
    foreach (samples[lane, stream]) samples[lane][stream] = (stream == 0) ? 12 * sizes[lane] : 24;
    samples[3][1] = 12 * 273;
    queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
    queue_symbol(samples, 1, 0.0, 1, 8'h00, symbol);
    drain(600);

    apply_config(cfg_standard);
    queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
    drain(600);

    apply_config(cfg_small);
    prbs = '{5, 3, 2, 1};
    uniform(samples, prbs);
    queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
    drain(600);
  endtask

  // ===========================================================================
  // Run: tlast
  // ===========================================================================

  // Early and late TLAST, an omitted stream, a missing schedule entry,
  // fifth sections and a missing strobe, each followed by normal symbols
  // (R8).
  task automatic run_tlast();
    config_t cfg;
    int      samples [8][4];
    int      prbs [4];
    int      symbol;
    int      stale_before;
    int      stale_after;

    cfg = make_config(1500, 0, ~(32'h1 << (8 + 5)));
    power_on(cfg);
    prbs = '{6, 4, 5, 3};
    next_start = $realtime;

    uniform(samples, prbs);
    samples[0][0] = 12 * 5 + 7;
    samples[1][2] = 1;
    samples[3][3] = 11;
    samples[7][1] = 12 * 9 + 1;
    queue_symbol(samples, 0, next_start, 1, 8'h00, symbol);

    uniform(samples, prbs);
    samples[2][0] = 12 * 300 + 5;
    samples[6][3] = 12 * 293;
    samples[0][1] = 12 * 295 + 3;
    queue_symbol(samples, 1, 0.0, 1, 8'h00, symbol);

    // every lane ends PRBs early at four slots of its own
    foreach (samples[lane, stream]) samples[lane][stream] = 12 * (1 + stream) + (lane + 3 * stream) % 12 + 1;
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);

    uniform(samples, prbs);
    samples[4][2] = 0;
    samples[6][1] = 0;
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);

    // fifth sections, one with a stray sos beat
    uniform(samples, prbs);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    queue_fifth_section(2, 12 * 3 + 5, 1);
    queue_fifth_section(5, 12 * 2 + 7, 0);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);

    // every other lane, so that a fault in any one lane's drop shows
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 2 && lane != 5) queue_fifth_section(lane, 12 + lane, 1);
    end
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    drain(800);

    // A symbol without a strobe leaves streams 0 and 1 of every lane older
    // than the next walk, which releases each of them unread and counts it
    // once in STALE, whether it is at the walk's position or not.
    read_counter(A_COUNTERS + 2, stale_before);
    foreach (samples[lane, stream]) samples[lane][stream] = (stream < 2) ? 12 * (2 + stream) : 0;
    queue_symbol(samples, 0, 0.0, 0, 8'h00, symbol);
    uniform(samples, prbs);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    drain(800);
    read_counter(A_COUNTERS + 2, stale_after);
    if (stale_after - stale_before != 2 * LANES) begin
      fail($sformatf("STALE rose by %0d for %0d sections of a symbol without a strobe", stale_after - stale_before, 2 * LANES));
    end
  endtask

  // ===========================================================================
  // Run: backpressure
  // ===========================================================================

  // A long egr_tready stall fills the egress FIFO to its credit limit and
  // the banks behind it, then the backlog drains in order (R12).
  task automatic run_backpressure();
    config_t cfg;
    int      prbs [4];

    cfg = make_config(1500, 0, '1);
    power_on(cfg);
    prbs = '{24, 20, 28, 22};

    ready_percent = 55;
    streaming = 1;
    fork
      begin
        stream_symbols(9, prbs, 0);
        streaming = 0;
      end
    join_none
    wait_offered(2);
    ready_hold = 1'b1;
    #5000;
    ready_hold = 1'b0;
    wait_offered(5);
    ready_percent = 90;
    wait_offered(7);
    ready_percent = 100;
    while (streaming) #100;
    drain(800);
  endtask

  // ===========================================================================
  // Run: review
  // ===========================================================================

  // R1 full load on a page that leaves streams out, R2 cut-through reads of
  // sections still being written, R8 a missing section and a missing symbol,
  // and a lane held in reset while the others keep their frames.
  task automatic run_review();
    config_t cfg;
    int      samples [8][4];
    int      prbs [4];
    int      symbol;

    cfg = make_config(1500, 0, 32'hfeff_ffbf);
    power_on(cfg);

    // R2: 120-PRB sections leave in 52-PRB frames while written
    prbs = '{120, 100, 110, 90};
    uniform(samples, prbs);
    queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);

    // R8: lane 3 misses stream 0, lane 5 misses a whole symbol
    prbs = '{8, 6, 7, 5};
    uniform(samples, prbs);
    samples[3][0] = 0;
    for (int stream = 0; stream < STREAMS; stream++) samples[5][stream] = 0;
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    uniform(samples, prbs);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    while (!lanes_empty()) #50;

    // lane 6 held in reset for three symbols, then back at gain 1.0
    drain(300);
    lane_rst_n[6] = 1'b0;
    lane_gains_reset(6);
    for (int k = 0; k < 3; k++) begin
      uniform(samples, prbs);
      for (int stream = 0; stream < STREAMS; stream++) samples[6][stream] = 0;
      queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    end
    while (!lanes_empty()) #50;
    lane_rst_n[6] = 1'b1;
    #40;
    uniform(samples, prbs);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
    drain(800);

    lane_reset_at_full_load();
  endtask

  // S5 at full load: lane 6 is held in reset for three symbols while the
  // other seven lanes keep sending full-load symbols at the bench's pace.
  task automatic lane_reset_at_full_load();
    int  full [8][4];
    int  without [8][4];
    int  prbs [4];
    int  stalls_before [8];
    int  symbol;
    int  last_before;
    real rejoin_ns;

    prbs = '{30, 36, 44, 40};
    uniform(full, prbs);
    uniform(without, prbs);
    for (int stream = 0; stream < STREAMS; stream++) without[6][stream] = 0;

    foreach (stalls_before[lane]) stalls_before[lane] = lane_stalls[lane];
    count_stalls = 1'b1;
    next_start   = $realtime;
    for (int k = 0; k < 7; k++) begin
      if (k == 5) rejoin_ns = next_start;
      paced_samples((k >= 2 && k < 5) ? without : full, SYMBOL_PACE, k % 2, 8'h00, symbol);
      if (k == 1) last_before = symbol;
    end

    // The reset waits for the first frame of the next walk, so every frame
    // of lane 6 before it has gone out.
    while (!(head_open && head.symbol > last_before)) #20;
    lane_rst_n[6] = 1'b0;
    lane_gains_reset(6);
    #(rejoin_ns - 200.0 - $realtime);
    lane_rst_n[6] = 1'b1;

    while (!lanes_empty()) #50;
    count_stalls = 1'b0;
    drain(800);

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 6 && lane_stalls[lane] != stalls_before[lane]) begin
        fail($sformatf("lane 6 in reset at full load: lane %0d stalled %0d cycles", lane, lane_stalls[lane] - stalls_before[lane]));
      end
    end
  endtask

  // ===========================================================================
  // Run: downlink
  // ===========================================================================

  // A downlink slot of six strobes at the bench's pace, with every lane
  // online and nothing sent, between full-load symbols. The strobes are
  // timed as the radio gives them and do not wait for data.
  task automatic run_downlink();
    config_t cfg;
    walk_t   walk;
    int      full [4];
    int      none [4];
    int      symbol;
    int      first_uplink;
    int      stalls_before [8];
    int      received;
    int      expected;
    int      counts [5];
    real     uplink_ns;

    deadline_ns = 200000.0;
    cfg = make_config(1500, 0, '1);
    power_on(cfg);
    full = '{30, 36, 44, 40};
    none = '{0, 0, 0, 0};

    count_stalls = 1'b1;
    next_start   = $realtime;
    for (int k = 0; k < 2; k++) paced_symbol(full, SYMBOL_PACE, 0, 8'h00, symbol);
    for (int k = 0; k < 6; k++) paced_symbol(none, SYMBOL_PACE, 0, 8'h00, symbol);
    uplink_ns = next_start;
    for (int k = 0; k < 4; k++) begin
      paced_symbol(full, SYMBOL_PACE, k % 2, 8'h00, symbol);
      if (k == 0) first_uplink = symbol;
    end

    #(uplink_ns - $realtime);
    foreach (stalls_before[lane]) stalls_before[lane] = lane_stalls[lane];
    while (!lanes_empty()) #50;
    count_stalls = 1'b0;
    drain(800);

    // ingest after the slot
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_stalls[lane] != 0) begin
        fail($sformatf("downlink: lane %0d iq_tready low with iq_tvalid high for %0d cycles, %0d after the slot",
                       lane, lane_stalls[lane], lane_stalls[lane] - stalls_before[lane]));
      end
    end

    // first uplink symbol
    walk.symbol = first_uplink;
    expected    = walk_frames(walk, configs.size() - 1).size();
    received    = frames_of_walk.exists(first_uplink) ? frames_of_walk[first_uplink] : 0;
    if (received != expected) begin
      fail($sformatf("downlink: first uplink symbol %0d has %0d of its %0d frames", first_uplink, received, expected));
    end

    for (int i = 0; i < 5; i++) read_counter(A_COUNTERS + i, counts[i]);
    $display("downlink: SKIPPED %0d OVERDUES %0d STALE %0d ABORTED %0d OVERFLOW %0d", counts[0], counts[1], counts[2],
             counts[3], counts[4]);
  endtask

  // ===========================================================================
  // Run: gain_stall
  // ===========================================================================

  // Lane 0 port, sampled half a cycle ahead of each transfer. A stall is
  // iq_tready low for eight cycles with a beat waiting.
  int  port_taken     = 0;
  int  port_sos_taken = 0;
  int  port_low       = 0;
  int  port_stall_at  = -1;
  int  port_stall_sos = -1;
  real port_stall_ns  = 0.0;

  always @(negedge lane_clk[0]) begin
    if (iq_tvalid[0] && iq_tready[0]) begin
      port_taken++;
      if (iq_tuser[0][0]) port_sos_taken++;
      port_low = 0;
    end else if (iq_tvalid[0]) begin
      port_low++;
      if (port_low == 1) port_stall_ns = $realtime;
      if (port_low == 8 && port_stall_at < 0) begin
        port_stall_at  = port_taken;
        port_stall_sos = port_sos_taken;
      end
    end else begin
      port_low = 0;
    end
  end

  // Frames at the MAC, kept whole for checks of one test
  bit           watch_egress = 0;
  bytes_t       watched_frames [$];
  byte unsigned watched_bytes [$];

  always @(posedge eth_clk) begin
    if (watch_egress && eth_rst_n && egr_tvalid && egr_tready) begin
      for (int b = 0; b < 64; b++) if (egr_tkeep[b]) watched_bytes.push_back(egr_tdata[8 * b +: 8]);
      if (egr_tlast) begin
        watched_frames.push_back(watched_bytes);
        watched_bytes.delete();
      end
    end
  end

  function automatic void scaled_prb(input int symbol, input int lane, input int stream, input int samples,
                                     input int prb, input logic [15:0] gain, output byte unsigned out [28]);
    logic signed [15:0] values [24];
    logic [31:0]        word;
    int                 index;

    for (int s = 0; s < 12; s++) begin
      index = 12 * prb + s;
      word  = (index < samples) ? sample_word(symbol, lane, stream, index, 0) : 32'h0;
      values[2 * s]     = apply_gain($signed(word[15:0]), gain);
      values[2 * s + 1] = apply_gain($signed(word[31:16]), gain);
    end
    prb_bytes(values, out);
  endfunction

  // Every frame of lane 0 for sym_num must carry its PRBs at the given
  // gains. The first PRB that does not is named with both exponents.
  task automatic check_lane0_gains(input int symbol, input logic [23:0] number, input int samples,
                                   input logic [15:0] expected, input logic [15:0] other, input string what);
    byte unsigned want [28];
    byte unsigned alternative [28];
    bytes_t       frame;
    int           position;
    int           found;
    bit           differs;
    bit           as_other;

    found = 0;
    foreach (watched_frames[f]) begin
      frame = watched_frames[f];
      if (frame.size() < HEADER || {frame[27], frame[28], frame[29]} != number) continue;
      position = frame[23];
      if (position % 8 != 0) continue;
      found++;
      for (int prb = 0; HEADER + PRB_BYTES * (prb + 1) <= frame.size(); prb++) begin
        scaled_prb(symbol, 0, position / 8, samples, prb, expected, want);
        differs = 0;
        for (int b = 0; b < PRB_BYTES; b++) if (frame[HEADER + PRB_BYTES * prb + b] != want[b]) differs = 1;
        if (differs) begin
          scaled_prb(symbol, 0, position / 8, samples, prb, other, alternative);
          as_other = 1;
          for (int b = 0; b < PRB_BYTES; b++) if (frame[HEADER + PRB_BYTES * prb + b] != alternative[b]) as_other = 0;
          fail($sformatf("%s: stream %0d PRB %0d carries exponent %0d, gains %04h give %0d and %04h give %0d%s",
                         what, position / 8, prb, frame[HEADER + PRB_BYTES * prb], expected, want[0], other,
                         alternative[0], as_other ? ", and the PRB matches the second" : ""));
          break;
        end
      end
    end
    if (found != STREAMS) fail($sformatf("%s: %0d frames of lane 0 at the MAC, %0d expected", what, found, STREAMS));
  endtask

  // Symbol A leaves stream 3 out, so the lane stays inside it, and its
  // stream 2 waits for bank 0 because no strobe has come. Symbol B follows
  // at once, and the commit lands 1.5 us into the stall. The offset returned
  // is the number of beats taken after B's sos beat before iq_tready fell,
  // negative when the sos beat was still to come.
  localparam int STALL_PRB_SAMPLES = 24;

  task automatic gain_stall_trial(input int length, input config_t next, output int offset);
    int          samples [8][4];
    int          symbol_a;
    int          symbol_b;
    logic [23:0] number_a;
    logic [23:0] number_b;
    logic [63:0] none [$];
    int          taken_before;
    int          sos_before;
    int          old_epoch;
    int          new_epoch;
    bit          held;
    real         started;

    // A then B on lane 0
    write_config(next);
    foreach (samples[lane, stream]) samples[lane][stream] = 0;
    samples[0] = '{STALL_PRB_SAMPLES, STALL_PRB_SAMPLES, length, 0};
    taken_before  = port_taken;
    sos_before    = port_sos_taken;
    port_stall_at = -1;
    number_a      = next_sym_num;
    queue_symbol(samples, 0, 0.0, 0, 8'h00, symbol_a);
    samples[0] = '{STALL_PRB_SAMPLES, STALL_PRB_SAMPLES, STALL_PRB_SAMPLES, STALL_PRB_SAMPLES};
    number_b   = next_sym_num;
    queue_symbol(samples, 0, 0.0, 0, 8'h00, symbol_b);

    started = $realtime;
    while (port_stall_at < 0 && $realtime < started + 5000.0) #20;
    if (port_stall_at < 0) begin
      fail($sformatf("gain_stall: lane 0 never stalled with stream 2 of %0d beats waiting for bank 0", length));
      offset = 1 << 20;
      return;
    end
    offset = port_stall_at - taken_before - (2 * STALL_PRB_SAMPLES + length + 1);
    held   = port_stall_sos - sos_before == 2;

    // commit 1.5 us into the stall
    #(port_stall_ns + 1500.0 - $realtime);
    old_epoch = configs.size() - 1;
    expect_status(OP_COMMIT, 32'h0, 0, none, -1, ST_OK, "gain_stall: commit during the lane 0 stall");
    push_config(next);
    new_epoch = configs.size() - 1;
    section_epoch[symbol_a * LANES] = old_epoch;
    section_epoch[symbol_b * LANES] = held ? old_epoch : new_epoch;

    // strobes of A and B
    strobes.push_back('{symbol_a, number_a, 0.0, $realtime + 300.0});
    strobes.push_back('{symbol_b, number_b, 0.0, $realtime + 400.0});
    watched_frames.delete();
    drain(400);

    $display("gain_stall: stream 2 of %0d beats, %0d beats taken after B's sos beat when iq_tready fell, B at gains %04h",
             length, offset, configs[held ? old_epoch : new_epoch].gain[0]);
    check_lane0_gains(symbol_b, number_b, STALL_PRB_SAMPLES, configs[held ? old_epoch : new_epoch].gain[0],
                      configs[held ? new_epoch : old_epoch].gain[0],
                      $sformatf("gain_stall: symbol B (sym_num %06h, sos beat taken %s the commit)", number_b,
                                held ? "before" : "after"));
  endtask

  // Stalls just after B's sos beat (offsets 0 and 1, the sos beat in the
  // input buffer) and just before it (offset -1). Each trial moves stream 2
  // by the distance from the stall it wants, since the stall point depends
  // on the write queue depth.
  task automatic run_gain_stall();
    config_t cfg;
    config_t next;
    int      samples [8][4];
    int      wanted [3];
    bit      reached [3];
    int      length;
    int      offset;
    int      symbol;

    cfg = make_config(1500, 1, '1);
    foreach (cfg.gain[i]) cfg.gain[i] = 16'h4000;
    power_on(cfg);
    wait_unlocked();
    watch_egress = 1;

    wanted  = '{0, 1, -1};
    reached = '{0, 0, 0};
    length  = 103;
    offset  = wanted[0];
    next    = cfg;
    foreach (wanted[target]) begin
      for (int attempt = 0; attempt < 4 && !reached[target]; attempt++) begin
        length += offset - wanted[target];
        if (length < 1 || length > 400) break;
        foreach (next.gain[i]) next.gain[i] = (next.gain[i] == 16'h4000) ? 16'h8000 : 16'h4000;
        gain_stall_trial(length, next, offset);
        foreach (wanted[k]) if (offset == wanted[k]) reached[k] = 1;
      end
      if (!reached[target]) begin
        fail($sformatf("gain_stall: no stall with %0d beats taken after B's sos beat", wanted[target]));
      end
    end

    // C takes the gains of the last commit from its own sos beat
    foreach (samples[lane, stream]) samples[lane][stream] = 0;
    samples[0] = '{STALL_PRB_SAMPLES, STALL_PRB_SAMPLES, STALL_PRB_SAMPLES, STALL_PRB_SAMPLES};
    queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
    section_epoch[symbol * LANES] = configs.size() - 1;
    drain(400);
  endtask

  // ===========================================================================
  // Run: egress_gap
  // ===========================================================================

  real gap_cursor [8];
  real eth_edge_ns = 0.0;

  always @(posedge eth_clk) eth_edge_ns = $realtime;

  // Returns at a lane 1 edge that follows an eth edge by phase (a fraction
  // of the eth period, within 1/32).
  task automatic wait_eth_phase(input real phase);
    real offset;
    forever begin
      @(posedge lane_clk[1]);
      offset = ($realtime - eth_edge_ns) / ETH_PERIOD;
      if (offset - phase < 1.0 / 32.0 && phase - offset < 1.0 / 32.0) break;
    end
  endtask

  // Beat times are fixed when the symbol is queued, with 0 to 2 idle lane
  // cycles before each beat, so a lane that has stalled catches up back to
  // back. The strobe follows the symbol's first beat by delay.
  task automatic gap_symbol(input int samples [8][4], input real delay, output int symbol);
    beat_t       beat;
    logic [23:0] number;
    bit          first;

    symbol       = symbol_count++;
    number       = next_sym_num;
    next_sym_num = advance(next_sym_num);

    for (int lane = 0; lane < LANES; lane++) begin
      if (gap_cursor[lane] < $realtime) gap_cursor[lane] = $realtime;
      first = 1;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (samples[lane][stream] == 0) continue;
        add_section(symbol, lane, stream, samples[lane][stream], 0);
        for (int i = 0; i < samples[lane][stream]; i++) begin
          gap_cursor[lane] += (1 + random_below(3)) * LANE_PERIOD;
          beat.data       = sample_word(symbol, lane, stream, i, 0);
          beat.user       = {8'h00, number[3:0], 2'(stream), 1'b0, 1'(first)};
          beat.last       = (i == samples[lane][stream] - 1);
          beat.symbol     = symbol;
          beat.first      = first;
          beat.not_before = gap_cursor[lane];
          lane_beats[lane].push_back(beat);
          first = 0;
        end
      end
    end

    if (delay >= 0.0) strobes.push_back('{symbol, number, delay, -1.0});
  endtask

  // Lane 1 sends a 15-PRB section on stream 1 whose last PRB holds one
  // sample, so its last three words reach bank 3 within a few core cycles.
  // Lane 0 closes a one-PRB section on stream 1 lead lane cycles earlier,
  // and the walk, held at that position until the close, comes to lane 1
  // when its first frame can be read.
  task automatic race_symbol(input int lead, output int symbol);
    int          samples [8][4];
    real         start;
    beat_t       beat;
    logic [23:0] number;
    int          count;

    foreach (samples[lane, stream]) samples[lane][stream] = (lane < 2) ? 12 : 0;
    samples[1][1] = 12 * 14 + 1;

    symbol       = symbol_count++;
    number       = next_sym_num;
    next_sym_num = advance(next_sym_num);
    start        = $realtime + LANE_PERIOD / 2.0;

    for (int lane = 0; lane < 2; lane++) begin
      count = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        add_section(symbol, lane, stream, samples[lane][stream], 0);
        if (lane == 0 && stream == 1) count = samples[1][0] + samples[1][1] - samples[0][1] - lead;
        for (int i = 0; i < samples[lane][stream]; i++) begin
          beat.data       = sample_word(symbol, lane, stream, i, 0);
          beat.user       = {8'h00, number[3:0], 2'(stream), 1'b0, 1'(stream == 0 && i == 0)};
          beat.last       = (i == samples[lane][stream] - 1);
          beat.symbol     = symbol;
          beat.first      = stream == 0 && i == 0;
          beat.not_before = start + count * LANE_PERIOD;
          lane_beats[lane].push_back(beat);
          count++;
        end
      end
    end
    strobes.push_back('{symbol, number, 0.0, -1.0});
  endtask

  // Frames of up to eight words at MTU 283 (9 PRBs, 288 bytes) and at
  // random MTUs up to 463 (15 PRBs), with the MAC always ready. The MAC
  // sink fails every idle cycle inside a frame.
  task automatic run_egress_gap();
    config_t cfg;
    int      samples [8][4];
    int      symbol;
    int      gaps_before;

    deadline_ns = 300000.0;
    cfg = make_config(283, 0, '1);
    cfg.overdue = 16'd12000;
    power_on(cfg);

    // The core side falls behind only when the close lands on the first
    // reads of the frame, so the lead and the eth phase are swept.
    for (int lead = 10; lead < 14; lead++) begin
      gaps_before = mac_gaps;
      for (int k = 0; k < 16; k++) begin
        wait_eth_phase((k + 0.5) / 16.0);
        race_symbol(lead, symbol);
        drain(150);
      end
      $display("egress_gap: %0.1f ns, lane 0 closes %0d lane cycles ahead, %0d idle cycles inside frames", $realtime,
               lead, mac_gaps - gaps_before);
    end

    // every lane, random sections
    for (int m = 0; m < 4; m++) begin
      cfg = make_config((m < 2) ? 283 : 74 + random_below(463 - 74 + 1), 0, '1);
      cfg.overdue = 16'd12000;
      apply_config(cfg);
      gaps_before = mac_gaps;
      for (int k = 0; k < 6; k++) begin
        while (lane_beats[0].size() > 600) #50;
        foreach (samples[lane, stream]) samples[lane][stream] = 1 + random_below(12 * 25);
        gap_symbol(samples, real'(random_below(600)), symbol);
      end
      drain(400);
      $display("egress_gap: %0.1f ns, every lane, MTU %0d, %0d idle cycles inside frames", $realtime, cfg.mtu,
               mac_gaps - gaps_before);
    end
    $display("egress_gap: %0d frames, %0d idle cycles inside frames", mac_frames, mac_gaps);
  endtask

  // ===========================================================================
  // Run: frame_steps
  // ===========================================================================

  // Frames whose last beat starts in the upper half of a FIFO word and ends
  // past the next word boundary, such as 8 PRBs from PRB 0 (260 bytes),
  // at MTUs from 242 (8 PRBs) to 9000. Only the design's own pointer
  // assertion sees the step, since the port shows the same frames either
  // way. MTU 1500 at full load follows.
  task automatic run_frame_steps();
    config_t cfg;
    int      mtus [5];
    int      samples [8][4];
    int      prbs [4];
    int      symbol;

    mtus = '{242, 283, 463, 1500, 9000};
    foreach (mtus[m]) begin
      cfg = make_config(mtus[m], 0, '1);
      if (m == 0) power_on(cfg);
      else apply_config(cfg);

      foreach (samples[lane, stream]) samples[lane][stream] = 12 * 8;
      queue_symbol(samples, 0, $realtime, 1, 8'h00, symbol);
      foreach (samples[lane, stream]) samples[lane][stream] = 12 * (8 + random_below(40)) + random_below(12);
      queue_symbol(samples, 0, 0.0, 1, 8'h00, symbol);
      drain(400);
    end

    prbs       = '{30, 36, 44, 40};
    next_start = $realtime;
    for (int k = 0; k < 3; k++) paced_symbol(prbs, SYMBOL_PACE, k % 2, 8'h00, symbol);
    drain(600);
  endtask

  // ===========================================================================
  // Run: section_rate
  // ===========================================================================

  localparam real ETH_MHZ        = 322.27;
  localparam int  WIRE_OVERHEAD  = 24;
  localparam real LINE_RATE_GBPS = 100.0;

  // egress beats seen while the rate is watched
  bit     rate_watch = 0;
  longint rate_cycle = 0;
  longint rate_first = -1;
  longint rate_last  = 0;
  longint rate_beats = 0;
  longint rate_bytes = 0;
  int     rate_frames = 0;
  int     rate_frame_min = 0;
  int     rate_frame_max = 0;
  int     rate_frame_size = 0;

  always @(posedge eth_clk) begin
    rate_cycle++;
    if (rate_watch && egr_tvalid && egr_tready) begin
      if (rate_first < 0) rate_first = rate_cycle;
      rate_last = rate_cycle;
      rate_beats++;
      rate_frame_size += $countones(egr_tkeep);
      if (egr_tlast) begin
        if (rate_frames == 0 || rate_frame_size < rate_frame_min) rate_frame_min = rate_frame_size;
        if (rate_frame_size > rate_frame_max) rate_frame_max = rate_frame_size;
        rate_bytes += rate_frame_size;
        rate_frames++;
        rate_frame_size = 0;
      end
    end
  end

  // Streams 0 and 1 of every lane are written and closed before their
  // strobe, so the walk finds 16 sections waiting and the port's busy share
  // from the first beat to the end of the last frame is the rate with a
  // backlog. The lanes' pipelines are not visible at the ports, so the
  // strobe waits 1 us after the last lane beat is taken.
  task automatic run_section_rate();
    config_t     cfg;
    walk_t       walk;
    int          samples [8][4];
    int          prbs;
    int          mtu;
    int          symbol;
    int          expected;
    logic [23:0] number;
    longint      cycles;
    real         wire_gbps;

    prbs = 1;
    mtu  = 9000;
    void'($value$plusargs("rate_prbs=%d", prbs));
    void'($value$plusargs("rate_mtu=%d", mtu));
    $display("section_rate: %0d PRBs a section, MTU %0d", prbs, mtu);
    if (prbs < 1 || prbs > CARRIER || mtu < 64 || mtu > 9000) begin
      fail($sformatf("section_rate: %0d PRBs at MTU %0d is outside 1 to 273 PRBs and MTU 64 to 9000", prbs, mtu));
      return;
    end

    deadline_ns = 200000.0;
    cfg = make_config(mtu, 0, '1);
    power_on(cfg);

    // sections written, then the strobe
    foreach (samples[lane, stream]) samples[lane][stream] = (stream < 2) ? 12 * prbs : 0;
    number = next_sym_num;
    queue_symbol(samples, 0, 0.0, 0, 8'h00, symbol);
    while (!lanes_empty()) #50;
    #1000;
    rate_watch = 1;
    strobes.push_back('{symbol, number, 0.0, $realtime});
    drain(1000);
    rate_watch = 0;

    walk.symbol = symbol;
    expected    = walk_frames(walk, configs.size() - 1).size();
    if (rate_frames != expected) begin
      fail($sformatf("section_rate: %0d frames sent, the 16 sections make %0d", rate_frames, expected));
    end
    if (rate_first < 0) begin
      fail("section_rate: no beat on egr_*");
      return;
    end

    // 100GbE line rate
    cycles    = rate_last - rate_first + 1;
    wire_gbps = 8.0 * real'(rate_bytes + WIRE_OVERHEAD * rate_frames) * ETH_MHZ / 1000.0 / real'(cycles);
    $display("FIGURE section_busy_pct %0.2f", 100.0 * real'(rate_beats) / real'(cycles));
    $display("FIGURE section_frames %0d", rate_frames);
    $display("FIGURE section_bytes %0d", rate_bytes);
    $display("FIGURE section_frame_min_bytes %0d", rate_frame_min);
    $display("FIGURE section_frame_max_bytes %0d", rate_frame_max);
    $display("FIGURE section_eth_cycles %0d", cycles);
    $display("FIGURE section_line_rate_pct %0.2f", 100.0 * wire_gbps / LINE_RATE_GBPS);
  endtask

  // ===========================================================================
  // Run: startup
  // ===========================================================================

  // Queues a symbol at the radio's timing. The strobe goes at strobe_ns
  // whatever the data does, and each lane offers its first beat at a time
  // of its own, 0.1 to 1.5 us after the strobe.
  task automatic radio_symbol(input int samples, input real strobe_ns, output int symbol);
    beat_t       beat;
    logic [23:0] number;
    logic [3:0]  tag;
    real         start_ns;

    symbol       = symbol_count++;
    number       = next_sym_num;
    next_sym_num = advance(next_sym_num);
    tag          = number[3:0];

    for (int lane = 0; lane < LANES; lane++) begin
      start_ns = strobe_ns + 100.0 + real'(random_below(1401));
      for (int stream = 0; stream < STREAMS; stream++) begin
        add_section(symbol, lane, stream, samples, symbol % 2);
        for (int i = 0; i < samples; i++) begin
          beat.data       = sample_word(symbol, lane, stream, i, symbol % 2);
          beat.first      = (stream == 0 && i == 0);
          beat.user       = {8'h00, tag, 2'(stream), 1'b0, 1'(beat.first)};
          beat.last       = (i == samples - 1);
          beat.symbol     = symbol;
          beat.not_before = beat.first ? start_ns : 0.0;
          lane_beats[lane].push_back(beat);
        end
      end
    end
    strobes.push_back('{symbol, number, 0.0, strobe_ns});
  endtask

  // Waits for the queued beats, strobes and frames, up to limit_ns. A lane
  // kept a symbol behind never empties, so the run ends on the limit and
  // reports what is left.
  task automatic settle(input string run, input real limit_ns);
    while (!(lanes_empty() && strobes.size() == 0) && $realtime < limit_ns) #100;
    while (($realtime - last_beat_ns < 800.0 || egr_tvalid) && $realtime < limit_ns) #100;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_beats[lane].size() > 0) begin
        fail($sformatf("%s: lane %0d still holds %0d beats at %0.1f us", run, lane, lane_beats[lane].size(),
                       $realtime / 1000.0));
      end
    end
  endtask

  task automatic expect_whole_walk(input string run, input int symbol);
    walk_t walk;
    int    expected;
    int    received;
    walk.symbol = symbol;
    expected    = walk_frames(walk, configs.size() - 1).size();
    received    = frames_of_walk.exists(symbol) ? frames_of_walk[symbol] : 0;
    $display("%s: symbol %0d sent %0d of its %0d frames", run, symbol, received, expected);
    if (received != expected) fail($sformatf("%s: symbol %0d sent %0d of its %0d frames", run, symbol, received, expected));
  endtask

  task automatic expect_walk_counters(input string run, input int skipped, input int overdues, input int stale);
    int counts [3];
    for (int i = 0; i < 3; i++) read_counter(A_COUNTERS + i, counts[i]);
    $display("%s: SKIPPED %0d OVERDUES %0d STALE %0d", run, counts[0], counts[1], counts[2]);
    if (counts[0] != skipped || counts[1] != overdues || counts[2] != stale) begin
      fail($sformatf("%s: SKIPPED %0d OVERDUES %0d STALE %0d, expected %0d %0d %0d", run, counts[0], counts[1], counts[2],
                     skipped, overdues, stale));
    end
  endtask

  task automatic expect_no_stalls(input string run, input int baseline [8]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_stalls[lane] != baseline[lane]) begin
        fail($sformatf("%s: lane %0d held iq_tready low under a beat for %0d cycles", run, lane,
                       lane_stalls[lane] - baseline[lane]));
      end
    end
  endtask

  // Full load from a cold start: the first strobe finds every lane offline,
  // so symbol 0 may be lost, and every later symbol must go out whole with
  // no ingest stall.
  task automatic run_startup();
    config_t cfg;
    int      symbols [6];
    int      stalls [8];
    real     strobe_ns;

    deadline_ns = 260000.0;
    cfg = make_config(1500, 0, '1);
    power_on(cfg);

    strobe_ns = $realtime + 500.0;
    for (int k = 0; k < 6; k++) radio_symbol(12 * CARRIER, strobe_ns + k * RADIO_SYMBOL, symbols[k]);
    for (int lane = 0; lane < LANES; lane++) lane_disturbed(lane, symbols[0], symbols[0]);

    count_stalls = 1'b1;
    #(strobe_ns + RADIO_SYMBOL - $realtime);
    foreach (stalls[lane]) stalls[lane] = lane_stalls[lane];
    $display("startup: %0d stall cycles on all lanes in symbol 0", stalls.sum());
    settle("startup", strobe_ns + 6.0 * RADIO_SYMBOL);
    count_stalls = 1'b0;

    expect_no_stalls("startup after symbol 0", stalls);
    for (int k = 1; k < 6; k++) expect_whole_walk("startup", symbols[k]);
    expect_walk_counters("startup", POSITIONS, 0, POSITIONS);
  endtask

  // ===========================================================================
  // Run: startup_reset
  // ===========================================================================

  // A core reset in the middle of a full-load symbol leaves every lane
  // offline at the next strobe, as at start-up. The lanes are online before
  // the first timed strobe, so the symbols ahead of the reset are walked in
  // full.
  task automatic run_startup_reset();
    config_t cfg;
    int      prbs [4];
    int      symbol;
    int      symbols [7];
    int      early [8];
    int      stalls [8];
    real     strobe_ns;

    deadline_ns = 300000.0;
    cfg = make_config(1500, 0, '1);
    power_on(cfg);
    prbs = '{8, 6, 10, 7};
    next_start = $realtime;
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    drain(400);

    strobe_ns = $realtime + 500.0;
    for (int k = 0; k < 7; k++) radio_symbol(12 * CARRIER, strobe_ns + k * RADIO_SYMBOL, symbols[k]);
    for (int lane = 0; lane < LANES; lane++) lane_disturbed(lane, symbols[2], symbols[2]);

    // reset 10 us into symbol 1
    foreach (early[lane]) early[lane] = lane_stalls[lane];
    count_stalls = 1'b1;
    #(strobe_ns + RADIO_SYMBOL + 10000.0 - $realtime);
    count_stalls = 1'b0;
    expect_no_stalls("startup_reset before the core reset", early);
    expect_whole_walk("startup_reset", symbols[0]);

    begin_core_reset();
    #(CORE_RESET);
    core_rst_n = 1'b1;
    apply_config(cfg);
    fork
      close_cut_window();
    join_none

    #(strobe_ns + 3.0 * RADIO_SYMBOL - $realtime);
    foreach (stalls[lane]) stalls[lane] = lane_stalls[lane];
    count_stalls = 1'b1;
    settle("startup_reset", strobe_ns + 7.0 * RADIO_SYMBOL);
    count_stalls = 1'b0;

    expect_no_stalls("startup_reset after the first symbol", stalls);
    for (int k = 3; k < 7; k++) expect_whole_walk("startup_reset", symbols[k]);
    expect_walk_counters("startup_reset", POSITIONS, 0, POSITIONS);
  endtask

  // ===========================================================================
  // Run: gain_readback
  // ===========================================================================

  task automatic expect_gain_reads(input string what, input logic [15:0] expected [32]);
    logic [63:0] words [$];
    int          wrong;
    cfg_read(A_GAIN, 32, words);
    wrong = 0;
    foreach (words[i]) begin
      if (words[i] != 64'(expected[i])) begin
        if (wrong < 4) fail($sformatf("%s: GAIN %0d reads %04h, expected %04h", what, i, words[i][15:0], expected[i]));
        wrong++;
      end
    end
    if (words.size() == 32) begin
      $display("gain_readback: %s: GAIN 12 to 15 read %04h %04h %04h %04h, %0d of 32 wrong", what, words[12][15:0],
               words[13][15:0], words[14][15:0], words[15][15:0], wrong);
    end
  endtask

  // Every lane's frames from now on are judged against the newest gains
  // alone.
  function automatic void gains_settled();
    foreach (lane_epoch_floor[lane]) lane_epoch_floor[lane] = configs.size() - 1;
  endfunction

  function automatic config_t with_gains(config_t cfg, logic [15:0] base);
    foreach (cfg.gain[i]) cfg.gain[i] = base + 16'(i);
    return cfg;
  endfunction

  // A commit that lane 3 drops through its reset, first with the reset held
  // across the commit, then with the reset inside a symbol while the commit
  // waits for the lane's next sos. GAIN keeps the gains that lane 3 took,
  // and the lane runs at 1.0 until a later commit reaches it.
  task automatic run_gain_readback();
    config_t     first;
    config_t     dropped;
    config_t     later;
    config_t     pending;
    config_t     running;
    logic [15:0] expected [32];
    logic [63:0] words [$];
    logic [7:0]  status;
    int          prbs [4];
    int          long_prbs [4];
    int          symbol;

    prbs      = '{6, 5, 7, 4};
    long_prbs = '{40, 40, 40, 40};
    first     = with_gains(make_config(1500, 0, '1), 16'h1000);
    dropped   = with_gains(first, 16'h7000);
    later     = with_gains(first, 16'h2000);
    pending   = with_gains(first, 16'h6000);

    power_on(first);
    wait_unlocked();
    gains_settled();
    expect_gain_reads("every lane took 0x1000 + i", first.gain);
    next_start = $realtime;
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    drain(400);
    expect_whole_walk("gain_readback", symbol);

    // lane 3 held in reset across the commit
    lane_rst_n[3] = 1'b0;
    #(LANE_RESET);
    write_config(dropped);
    cfg_commit(status);
    if (status != ST_OK) fail($sformatf("commit with lane 3 in reset answered status %02h", status));
    running = dropped;
    for (int stream = 0; stream < STREAMS; stream++) running.gain[12 + stream] = 16'h8000;
    push_config(running);
    wait_unlocked();
    expected = dropped.gain;
    for (int stream = 0; stream < STREAMS; stream++) expected[12 + stream] = first.gain[12 + stream];
    expect_gain_reads("commit dropped by a held lane 3 reset", expected);

    lane_rst_n[3] = 1'b1;
    #100;
    gains_settled();
    paced_symbol(prbs, 0.0, 1, 8'h00, symbol);
    drain(400);
    expect_whole_walk("gain_readback", symbol);
    expect_gain_reads("lane 3 back at 1.0", expected);

    // a later commit reaches lane 3 again
    apply_config(later);
    wait_unlocked();
    gains_settled();
    expect_gain_reads("every lane took 0x2000 + i", later.gain);
    paced_symbol(prbs, 0.0, 0, 8'h00, symbol);
    drain(400);
    expect_whole_walk("gain_readback", symbol);

    // lane 3 reset inside a symbol while the commit waits for its next sos
    write_config(pending);
    paced_symbol(long_prbs, 0.0, 0, 8'h00, symbol);
    wait_offered(symbol);
    #300;
    cfg_commit(status);
    if (status != ST_OK) fail($sformatf("commit inside a symbol answered status %02h", status));
    running = pending;
    for (int stream = 0; stream < STREAMS; stream++) running.gain[12 + stream] = 16'h8000;
    push_config(running);
    cfg_read(A_STATUS, 1, words);
    if (words.size() != 1 || !words[0][0] || lane_beats[3].size() < 12 * 40) begin
      fail("lane 3 left its symbol or took the commit before its reset, so the case was not reached");
    end
    lane_rst_n[3] = 1'b0;
    lane_flush[3] = 1;
    lane_disturbed(3, lane_front(3) - 2, lane_front(3));
    #(LANE_RESET);
    lane_rst_n[3] = 1'b1;
    drain(400);
    wait_unlocked();
    expected = pending.gain;
    for (int stream = 0; stream < STREAMS; stream++) expected[12 + stream] = later.gain[12 + stream];
    expect_gain_reads("commit dropped by a lane 3 reset inside a symbol", expected);

    gains_settled();
    paced_symbol(prbs, 0.0, 1, 8'h00, symbol);
    drain(400);
    expect_whole_walk("gain_readback", symbol);
    expect_gain_reads("lane 3 back at 1.0 after the second reset", expected);
  endtask

  // ===========================================================================
  // Run: reset_release
  // ===========================================================================

  // The lane and eth sides leave reset on the fifth edge of their clock after
  // the raw reset rises, so a beat offered through the release must find
  // ready low on edges 1 to 5. Ready and valid are sampled at the falling
  // edge before each rising edge, where they are settled.
  localparam int RELEASE_EDGES = 5;
  localparam int RELEASE_LIMIT = 40;

  task automatic expect_lane_release(input int lane);
    int taken;
    taken = 0;
    for (int count = 1; count <= RELEASE_LIMIT && taken == 0; count++) begin
      @(negedge lane_clk[lane]);
      if (count <= RELEASE_EDGES && !iq_tvalid[lane]) begin
        fail($sformatf("reset_release: no beat offered on lane %0d at edge %0d after lane%0d_rst_n rose", lane, count, lane));
        return;
      end
      if (iq_tvalid[lane] && iq_tready[lane]) taken = count;
      @(posedge lane_clk[lane]);
    end
    if (taken == 0) begin
      fail($sformatf("reset_release: lane %0d took no beat in %0d edges after lane%0d_rst_n rose", lane, RELEASE_LIMIT, lane));
    end else if (taken <= RELEASE_EDGES) begin
      fail($sformatf("reset_release: lane %0d took a beat on edge %0d after lane%0d_rst_n rose, while its lane side is in reset up to edge %0d",
                     lane, taken, lane, RELEASE_EDGES));
    end else begin
      $display("reset_release: lane %0d took its first beat on edge %0d after lane%0d_rst_n rose", lane, taken, lane);
    end
  endtask

  task automatic expect_eth_release();
    int taken;
    taken = 0;
    for (int count = 1; count <= RELEASE_LIMIT && taken == 0; count++) begin
      @(negedge eth_clk);
      if (count <= RELEASE_EDGES && !cfg_in_tvalid) begin
        fail($sformatf("reset_release: no request beat offered on cfg_in at edge %0d after eth_rst_n rose", count));
        return;
      end
      if (cfg_in_tvalid && cfg_in_tready) taken = count;
      @(posedge eth_clk);
    end
    if (taken == 0) begin
      fail($sformatf("reset_release: cfg_in took no beat in %0d edges after eth_rst_n rose", RELEASE_LIMIT));
    end else if (taken <= RELEASE_EDGES) begin
      fail($sformatf("reset_release: cfg_in took a beat on edge %0d after eth_rst_n rose, while the eth side is in reset up to edge %0d",
                     taken, RELEASE_EDGES));
    end else begin
      $display("reset_release: cfg_in took its first beat on edge %0d after eth_rst_n rose", taken);
    end
  endtask

  // Each lane reset lands in mid-traffic with the next symbol queued early
  // on that lane, so its start beat waits on the port through the release.
  // The release falls at a different phase of each lane clock.
  task automatic run_reset_release();
    config_t     cfg;
    int          prbs [4];
    int          symbol;
    logic [63:0] words [$];

    cfg = make_config(1500, 1, '1);
    power_on(cfg);
    prbs = '{3, 2, 3, 2};
    next_start = $realtime;
    paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);

    for (int lane = 0; lane < LANES; lane++) begin
      paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
      wait_offered(symbol);
      #(30 + random_below(150));

      lane_rst_n[lane] = 1'b0;
      lane_flush[lane] = 1;
      lane_gains_reset(lane);
      lane_disturbed(lane, lane_front(lane) - 2, lane_front(lane));
      paced_symbol(prbs, SMALL_PERIOD, 0, 8'(1 << lane), symbol);
      #(LANE_RESET);
      @(posedge lane_clk[lane]);
      #(0.2 + 0.1 * lane);
      lane_rst_n[lane] = 1'b1;
      expect_lane_release(lane);
    end

    // eth side, with a request waiting on cfg_in
    paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
    drain(400);
    @(posedge eth_clk);
    #0.4;
    begin_eth_reset();
    fork
      begin
        #5;
        cfg_read(A_MTU, 1, words);
        if (words.size() != 1 || words[0] != 64'd1500) fail("reset_release: MTU read offered across an eth reset is wrong");
      end
      begin
        #(ETH_RESET);
        @(posedge eth_clk);
        #0.4;
        eth_rst_n = 1'b1;
        loosen_walks(1);
        expect_eth_release();
      end
    join

    for (int k = 0; k < 2; k++) paced_symbol(prbs, SMALL_PERIOD, 0, 8'h00, symbol);
    drain(800);
  endtask

  // ===========================================================================
  // Run: vectors
  // ===========================================================================

  // The model writes, per case, one file per lane ({last, user, data} in
  // 52 bits), the configuration requests and responses ({last, keep, data}
  // in 76 bits), the strobes ({wait, sym_num} in 36 bits, wait counting the
  // symbols started on the first lane that has traffic, 0xff for none) and
  // the egress beats ({last, keep, data} in 580 bits). A line with only its
  // top bit set ends each file.
  localparam int LANE_LINES   = 16384;
  localparam int CONFIG_LINES = 1024;
  localparam int STROBE_LINES = 64;
  localparam int EGRESS_LINES = 8192;

  logic [51:0]  vector_lane    [LANE_LINES];
  logic [75:0]  vector_cfg_in  [CONFIG_LINES];
  logic [75:0]  vector_cfg_out [CONFIG_LINES];
  logic [35:0]  vector_strobe  [STROBE_LINES];
  logic [579:0] vector_egress  [EGRESS_LINES];

  task automatic run_vector_case(input string name);
    string       prefix;
    beat_t       beat;
    logic [64:0] response;
    bytes_t      expected [$];
    bytes_t      frame;
    int          line;
    int          out_line;
    int          first_lane;
    int          starts;
    int          waited;

    prefix = {"tests/cases/", name};
    foreach (vector_lane[i])    vector_lane[i]    = 52'h1 << 51;
    foreach (vector_cfg_in[i])  vector_cfg_in[i]  = 76'h1 << 75;
    foreach (vector_cfg_out[i]) vector_cfg_out[i] = 76'h1 << 75;
    foreach (vector_strobe[i])  vector_strobe[i]  = 36'h1 << 35;
    foreach (vector_egress[i])  vector_egress[i]  = 580'h1 << 579;
    $readmemh({prefix, "_cfg_in.hex"}, vector_cfg_in);
    $readmemh({prefix, "_cfg_out.hex"}, vector_cfg_out);
    $readmemh({prefix, "_strobe.hex"}, vector_strobe);
    $readmemh({prefix, "_egress.hex"}, vector_egress);

    reset_all();
    received_frames.delete();

    // configuration, one packet at a time
    line     = 0;
    out_line = 0;
    while (!vector_cfg_in[line][75]) begin
      @(posedge eth_clk);
      do begin
        cfg_send_beat(vector_cfg_in[line][63:0], vector_cfg_in[line][72]);
        line++;
      end while (!vector_cfg_in[line - 1][72] && !vector_cfg_in[line][75]);
      cfg_idle();

      waited = 0;
      do begin
        while (response_beats.size() == 0 && waited < 4000) begin
          @(posedge eth_clk);
          waited++;
        end
        if (response_beats.size() == 0) begin
          fail($sformatf("%s: no response to the request ending on line %0d", name, line));
          return;
        end
        response = response_beats.pop_front();
        if (vector_cfg_out[out_line][75] || response != {vector_cfg_out[out_line][72], vector_cfg_out[out_line][63:0]}) begin
          fail($sformatf("%s: response beat %0d is %016h, expected %016h", name, out_line, response[63:0],
                         vector_cfg_out[out_line][63:0]));
        end
        out_line++;
      end while (!response[64]);
    end
    if (!vector_cfg_out[out_line][75]) fail($sformatf("%s: expected responses left over", name));

    // lane beats at full rate, symbols numbered per lane
    first_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh($sformatf("%s_lane%0d.hex", prefix, lane), vector_lane);
      starts = 0;
      for (int i = 0; i < LANE_LINES && !vector_lane[i][51]; i++) begin
        beat.data       = vector_lane[i][31:0];
        beat.user       = vector_lane[i][47:32];
        beat.last       = vector_lane[i][48];
        beat.first      = vector_lane[i][32];
        beat.symbol     = lane * 100000 + starts - (beat.first ? 0 : 1);
        beat.not_before = 0.0;
        if (beat.first) starts++;
        lane_beats[lane].push_back(beat);
      end
      if (first_lane < 0 && starts > 0) first_lane = lane;
      foreach (vector_lane[i]) vector_lane[i] = 52'h1 << 51;
    end

    for (int i = 0; i < STROBE_LINES && !vector_strobe[i][35]; i++) begin
      strobes.push_back('{(vector_strobe[i][31:24] == 8'hff) ? -1 : first_lane * 100000 + int'(vector_strobe[i][31:24]) - 1,
                          vector_strobe[i][23:0], strobe_delay, -1.0});
    end

    // expected frames
    frame.delete();
    for (int i = 0; i < EGRESS_LINES && !vector_egress[i][579]; i++) begin
      for (int b = 0; b < 64; b++) if (vector_egress[i][512 + b]) frame.push_back(vector_egress[i][8 * b +: 8]);
      if (vector_egress[i][576]) begin
        expected.push_back(frame);
        frame.delete();
      end
    end

    drain(1500);
    if (received_frames.size() != expected.size()) begin
      fail($sformatf("%s: %0d frames at the MAC, the model expects %0d", name, received_frames.size(), expected.size()));
    end
    for (int f = 0; f < received_frames.size() && f < expected.size(); f++) begin
      if (received_frames[f].size() != expected[f].size()) begin
        fail($sformatf("%s: frame %0d has %0d bytes, expected %0d", name, f, received_frames[f].size(), expected[f].size()));
        continue;
      end
      foreach (expected[f][b]) if (received_frames[f][b] != expected[f][b]) begin
        fail($sformatf("%s: frame %0d byte %0d is %02h, expected %02h", name, f, b, received_frames[f][b], expected[f][b]));
        break;
      end
    end
    frames_checked += (received_frames.size() < expected.size()) ? received_frames.size() : expected.size();
  endtask

  task automatic run_vectors();
    scoreboard_on = 0;
    run_vector_case("basic");
    run_vector_case("jumbo");
  endtask

  // In the gaps case the symbol without a strobe holds lane 5 on its other
  // bank until the next walk releases that bank's older section.
  task automatic run_vectors_gaps();
    scoreboard_on = 0;
    deadline_ns   = 400000.0;
    run_vector_case("gaps");
  endtask

  // ===========================================================================
  // Sequence and verdict
  // ===========================================================================

  // One process a test keeps each test's inlined tasks in a function of
  // its own, which the simulator's C++ compiler handles far faster than one.
  bit test_started  = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      run_idle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "slot") begin
      run_slot();
      test_finished = 1'b1;
    end
  end

  // The bench holds twelve runs at most, so the cases of the later RTL mends
  // follow an older run of the same kind.
  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      run_resets();
      run_reset_release();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_phases") begin
      run_reset_phases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      run_config();
      run_gain_readback();
      run_gain_stall();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mtu") begin
      run_mtu();
      run_frame_steps();
      run_egress_gap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tlast") begin
      run_tlast();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      run_review();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "downlink") begin
      run_downlink();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "section_rate") begin
      run_section_rate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "vectors") begin
      run_vectors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "vectors_gaps") begin
      run_vectors_gaps();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "startup") begin
      run_startup();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "startup_reset") begin
      run_startup_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "gain_readback") begin
      run_gain_readback();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_release") begin
      run_reset_release();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "gain_stall") begin
      run_gain_stall();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "egress_gap") begin
      run_egress_gap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "frame_steps") begin
      run_frame_steps();
      test_finished = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    foreach (lane_flush[lane]) lane_flush[lane] = 0;
    foreach (lane_epoch_floor[lane]) lane_epoch_floor[lane] = 0;
    foreach (seq_known[p]) seq_known[p] = 0;
    foreach (seq_next[p]) seq_next[p] = 0;
    foreach (lane_seen[lane]) lane_seen[lane] = 0;
    seed      = mix(seed ^ 32'h7a3c);
    data_seed = mix(seed);
    $display("txs_tb: test %s seed %0d core period %0.5f ns", test_name, seed, core_period);

    if (!(test_name inside {"workload", "idle", "slot", "resets", "reset_phases", "config", "mtu", "tlast",
                            "backpressure", "review", "downlink", "section_rate", "vectors", "vectors_gaps", "startup",
                            "startup_reset", "gain_readback", "reset_release", "gain_stall", "egress_gap",
                            "frame_steps"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    test_started = 1'b1;
    wait (test_finished);

    if (scoreboard_on) begin
      finish_walks();
      check_latest_taken();
    end
    $display("txs_tb: %0d frames at the MAC, %0d checked, %0d closed short by a core reset, %0d cut by an eth reset",
             mac_frames, frames_checked, mac_cut, mac_reset_drops);
    if (frames_checked == 0) fail("no frame was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #1;
    while ($realtime < deadline_ns) #1000;
    $display("BENCH FAIL watchdog at %0.1f ns in test %s: %0d frames, the last beat at %0.1f ns, %0d beats queued on lane 0",
             $realtime, test_name, mac_frames, last_beat_ns, lane_beats[0].size());
    $finish;
  end

endmodule
