// ---------------------------------------------------------------------------
// top_read_loop.sv: next-read loop with bank-busy check
// ---------------------------------------------------------------------------

module top_read_loop (
  input  logic         clk,
  input  logic         rst_n,

  // Frame descriptor from the sequencer
  input  logic         desc_valid,
  output logic         desc_take,
  input  logic [3:0]   desc_bank,
  input  logic [7:0]   desc_word,
  input  logic [7:0]   desc_beats,
  input  logic [4:0]   desc_skip,
  input  logic [13:0]  desc_length,
  input  logic [6:0]   desc_words,
  input  logic [69:0]  desc_fields,

  // First write stage of every lane
  input  logic [7:0]   stage1_valid,
  input  logic [7:0]   stage1_bank,

  input  logic         credit_ok,
  output logic [6:0]   last_word,
  input  logic         egress_abort,

  // Bank read
  output logic         read_issue,
  output logic [15:0]  read_select,
  output logic [3:0]   read_bank,
  output logic [7:0]   read_address,

  // Beat to the frame builder
  output logic         beat_valid,
  output logic         beat_header,
  output logic         beat_discard,
  output logic         beat_last,
  output logic [4:0]   beat_skip,
  output logic [12:0]  beat_start,
  output logic [12:0]  beat_end,
  output logic [13:0]  beat_length,
  output logic [69:0]  beat_fields,

  output logic         active,
  output logic         abort_frame
);

  logic [15:0] busy_bank;
  logic        header_pending;
  logic        discard;
  logic [3:0]  bank;
  logic [15:0] bank_select;
  logic [7:0]  address;
  logic [7:0]  beats_left;
  logic        last_beat;
  logic        first_beat;
  logic [4:0]  skip;
  logic [12:0] start;
  logic [12:0] finish;
  logic [13:0] length;
  logic [69:0] fields;
  logic [6:0]  next_base;

  logic        busy;
  logic        go;
  logic        header_issue;
  logic        frame_done;
  logic [12:0] frame_origin;
  logic        start_is_wrapped;

  // ---------------------------------------------------------------------------
  // Busy check
  // ---------------------------------------------------------------------------

  // This copy of the first write stage equals the second stage's per-bank
  // write, which is the write that meets a read issued now at the SRAM edge.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      busy_bank[2*lane]   <= stage1_valid[lane] && !stage1_bank[lane];
      busy_bank[2*lane+1] <= stage1_valid[lane] && stage1_bank[lane];
    end
  end

  assign busy = |(busy_bank & bank_select);

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Frames that are being thrown away need no FIFO space.
  assign go           = discard || credit_ok;
  assign header_issue = active && header_pending && go;
  assign read_issue   = active && !header_pending && !busy && go;
  assign frame_done   = read_issue && last_beat;
  assign desc_take    = desc_valid && (!active || frame_done);

  assign read_select  = bank_select & {16{read_issue}};
  assign read_bank    = bank;
  assign read_address = address;

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  assign frame_origin = egress_abort ? 13'd0 : {next_base, 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      header_pending <= 1'b0;
      discard        <= 1'b0;
      next_base      <= 7'd0;
    end else begin
      if (desc_take) begin
        active         <= 1'b1;
        header_pending <= 1'b1;
        discard        <= egress_abort;
      end else begin
        if (frame_done) begin
          active <= 1'b0;
        end
        if (header_issue) begin
          header_pending <= 1'b0;
        end
        if (egress_abort) begin
          discard <= 1'b1;
        end
      end

      if (egress_abort) begin
        next_base <= 7'd0;
      end else if (desc_take) begin
        next_base <= next_base + desc_words;
      end
    end
  end

  // The header beat starts at the frame's first FIFO byte, and the first
  // payload beat sits 36 - skip bytes further on, within the same word.
  always_ff @(posedge clk) begin
    if (desc_take) begin
      bank        <= desc_bank;
      bank_select <= 16'd1 << desc_bank;
      address     <= desc_word;
      beats_left  <= desc_beats;
      last_beat   <= desc_beats == 8'd1;
      first_beat  <= 1'b1;
      skip        <= desc_skip;
      start       <= frame_origin;
      finish      <= frame_origin + desc_length[12:0];
      length      <= desc_length;
      fields      <= desc_fields;
    end else if (header_issue) begin
      start[5:0] <= 6'd36 - {1'b0, skip};
    end else if (read_issue) begin
      address    <= address + 8'd1;
      beats_left <= beats_left - 8'd1;
      last_beat  <= beats_left == 8'd2;
      first_beat <= 1'b0;
      start      <= start + 13'd32;
    end
  end

  // Abort count, one per discarded frame
  assign abort_frame = (desc_take && egress_abort) || (active && !discard && !desc_take && egress_abort);

  // ---------------------------------------------------------------------------
  // Credit and beat
  // ---------------------------------------------------------------------------

  logic [6:0] start_word;
  logic [6:0] beat_word;

  assign start_is_wrapped = start[5:0] > 6'd32;
  assign start_word       = start[12:6];
  assign beat_word        = header_pending ? start_word : start_word + {6'd0, start_is_wrapped};
  assign last_word        = active ? beat_word : next_base - 7'd1;

  assign beat_valid   = header_issue || read_issue;
  assign beat_header  = header_pending;
  assign beat_discard = discard;
  assign beat_last    = last_beat;
  assign beat_skip    = first_beat ? skip : 5'd0;
  assign beat_start   = start;
  assign beat_end     = finish;
  assign beat_length  = length;
  assign beat_fields  = fields;

endmodule
