// ---------------------------------------------------------------------------
// top_frame_builder.sv: header insertion and byte placement into FIFO words
// ---------------------------------------------------------------------------

module top_frame_builder (
  input  logic              clk,
  input  logic              rst_n,

  // Beat from the next-read loop, in its issue cycle
  input  logic              beat_valid,
  input  logic              beat_header,
  input  logic              beat_discard,
  input  logic              beat_last,
  input  logic [4:0]        beat_skip,
  input  logic [12:0]       beat_start,
  input  logic [12:0]       beat_end,
  input  logic [13:0]       beat_length,
  input  logic [69:0]       beat_fields,

  // Read data register, two cycles after issue
  input  logic [255:0]      read_data,

  // Walk settings
  input  logic [47:0]       dst_mac,
  input  logic [47:0]       src_mac,
  input  logic [15:0]       vlan_tci,
  input  logic [23:0]       walk_number,

  input  logic              egress_abort,

  // Egress FIFO write side
  output logic [7:0]        fifo_wen,
  output logic [7:0][5:0]   fifo_waddr,
  output logic [511:0]      fifo_wdata,
  output logic [511:0]      fifo_wmask,
  output logic [6:0]        fifo_wr_ptr,
  output logic              frame_push,
  output logic [13:0]       frame_len,

  output logic              busy
);

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------

  logic        access_valid;
  logic        access_header;
  logic        access_discard;
  logic        access_last;
  logic [4:0]  access_skip;
  logic [12:0] access_start;
  logic [12:0] access_end;
  logic [13:0] access_length;
  logic [69:0] header_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_header  <= beat_header;
    access_discard <= beat_discard;
    access_last    <= beat_last;
    access_skip    <= beat_skip;
    access_start   <= beat_start;
    access_end     <= beat_end;
    access_length  <= beat_length;
  end

  // The next header beat is at least two cycles behind this one, so the
  // fields are still held when the header word is assembled.
  always_ff @(posedge clk) begin
    if (beat_valid && beat_header) begin
      header_fields <= beat_fields;
    end
  end

  // Length push
  //
  // The length goes to the eth side with the frame's eighth word, or with
  // the last beat of a shorter frame. The eth side starts a frame only then,
  // which gives it a lead over bank reads that lose a cycle to each write
  // into the bank being read.
  localparam int START_WORDS = 8;
  localparam int WORD_BITS   = $clog2(START_WORDS);

  logic [WORD_BITS-1:0] frame_words;
  logic                 frame_pushed;
  logic                 access_push;

  assign access_push = !access_header && !frame_pushed
                    && (access_last || (access_start[5] && frame_words == WORD_BITS'(START_WORDS - 1)));

  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (access_header) begin
        frame_words  <= '0;
        frame_pushed <= 1'b0;
      end else begin
        frame_words  <= frame_words + WORD_BITS'(access_start[5]);
        frame_pushed <= frame_pushed || access_push;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data stage
  // ---------------------------------------------------------------------------

  logic        data_valid;
  logic        data_header;
  logic        data_push;
  logic        data_discard;
  logic [4:0]  data_skip;
  logic [5:0]  data_high;
  logic [11:2] data_start;
  logic [6:0]  data_commit;
  logic [13:0] data_length;
  logic [5:0]  remaining;

  assign remaining = access_end[5:0] - access_start[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_valid;
    end
  end

  // Committed words after the beat: a header leaves the count alone, the
  // last beat closes the partial word, any other beat completes the words
  // below its end.
  always_ff @(posedge clk) begin
    data_header  <= access_header;
    data_push    <= access_push;
    data_discard <= access_discard;
    data_skip    <= access_skip;
    data_start   <= access_start[11:2];
    data_length  <= access_length;
    if (access_last) begin
      data_high <= remaining;
    end else begin
      data_high <= 6'd32;
    end
    if (access_header) begin
      data_commit <= access_start[12:6];
    end else if (access_last) begin
      data_commit <= access_end[12:6] + {6'd0, access_end[5:0] != 6'd0};
    end else begin
      data_commit <= access_start[12:6] + {6'd0, access_start[5]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: header, rotation and byte mask
  // ---------------------------------------------------------------------------

  logic [287:0] header_wire;
  logic [287:0] header_bytes;
  logic [255:0] rotate_4;
  logic [255:0] rotate_8;
  logic [255:0] rotated;
  logic [31:0]  chunk_mask;
  logic [63:0]  place_4;
  logic [63:0]  place_8;
  logic [63:0]  place_16;
  logic [63:0]  placed;

  // Header in wire order, byte 0 first
  assign header_wire = {
    dst_mac,
    src_mac,
    16'h8100,
    vlan_tci,
    16'hAEFE,
    8'h10,
    8'h00,
    header_fields[69:54],
    header_fields[53:38],
    header_fields[37:30],
    8'h80,
    8'h10,
    walk_number,
    header_fields[29:18],
    2'b00,
    header_fields[17:8],
    header_fields[7:0],
    8'h91,
    8'h00
  };

  always_comb begin
    for (int i = 0; i < 36; i++) begin
      header_bytes[8*i +: 8] = header_wire[287-8*i -: 8];
    end
  end

  // Bank byte j goes to FIFO byte start + j, so the word is rotated left by
  // start mod 32 bytes, which is always a multiple of 4.
  assign rotate_4 = data_start[2] ? {read_data[223:0], read_data[255:224]} : read_data;
  assign rotate_8 = data_start[3] ? {rotate_4[191:0], rotate_4[255:192]} : rotate_4;
  assign rotated  = data_start[4] ? {rotate_8[127:0], rotate_8[255:128]} : rotate_8;

  // Valid bytes of the bank word, placed on the 64 FIFO byte lanes
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      chunk_mask[j] = (5'(j) >= data_skip) && (6'(j) < data_high);
    end
  end

  assign place_4  = data_start[2] ? {28'd0, chunk_mask, 4'd0} : {32'd0, chunk_mask};
  assign place_8  = data_start[3] ? {place_4[55:0], place_4[63:56]} : place_4;
  assign place_16 = data_start[4] ? {place_8[47:0], place_8[63:48]} : place_8;
  assign placed   = data_start[5] ? {place_16[31:0], place_16[63:32]} : place_16;

  logic         stage1_valid;
  logic         stage1_push;
  logic         stage1_discard;
  logic [255:0] stage1_low;
  logic [31:0]  stage1_high;
  logic [63:0]  stage1_mask;
  logic [5:0]   stage1_word;
  logic [2:0]   stage1_split;
  logic [6:0]   stage1_commit;
  logic [13:0]  stage1_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_push    <= data_push;
    stage1_discard <= data_discard;
    stage1_word    <= data_start[11:6];
    stage1_split   <= data_start[5:3];
    stage1_commit  <= data_commit;
    stage1_length  <= data_length;
    if (data_header) begin
      stage1_low  <= header_bytes[255:0];
      stage1_high <= header_bytes[287:256];
      stage1_mask <= {28'd0, 36'hF_FFFF_FFFF};
    end else begin
      stage1_low  <= rotated;
      stage1_high <= rotated[31:0];
      stage1_mask <= placed;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: macro enables and addresses
  // ---------------------------------------------------------------------------

  logic         stage2_valid;
  logic         stage2_push;
  logic         stage2_write;
  logic [255:0] stage2_low;
  logic [31:0]  stage2_high;
  logic [63:0]  stage2_mask;
  logic [7:0]   stage2_enable;
  logic [7:0][5:0] stage2_address;
  logic [6:0]   stage2_commit;
  logic [13:0]  stage2_length;
  logic [5:0]   word_next;

  assign word_next = stage1_word + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Macros below the split hold bytes that wrapped into the next word.
  always_ff @(posedge clk) begin
    stage2_push   <= stage1_push;
    stage2_write  <= stage1_valid && !stage1_discard;
    stage2_low    <= stage1_low;
    stage2_high   <= stage1_high;
    stage2_mask   <= stage1_mask;
    stage2_commit <= stage1_commit;
    stage2_length <= stage1_length;
    for (int m = 0; m < 8; m++) begin
      stage2_enable[m]  <= |stage1_mask[8*m +: 8];
      stage2_address[m] <= (3'(m) < stage1_split) ? word_next : stage1_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: FIFO write register
  // ---------------------------------------------------------------------------

  logic         write_commit;
  logic         write_push;
  logic [6:0]   commit_word;
  logic [6:0]   commit_target;
  logic [6:0]   target_next;
  logic         commit_behind;
  logic [13:0]  write_length;
  logic [255:0] write_low;
  logic [31:0]  write_high;
  logic [63:0]  write_mask;
  logic         stage2_keep;

  assign stage2_keep = stage2_valid && stage2_write && !egress_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wen     <= 8'd0;
      write_commit <= 1'b0;
      write_push   <= 1'b0;
    end else begin
      fifo_wen     <= stage2_enable & {8{stage2_keep}};
      write_commit <= stage2_keep;
      write_push   <= stage2_keep && stage2_push;
    end
  end

  // Addresses are reset with the enables so that no control output is
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_waddr <= '0;
    end else begin
      fifo_waddr <= stage2_address;
    end
  end

  always_ff @(posedge clk) begin
    write_low    <= stage2_low;
    write_high   <= stage2_high;
    write_mask   <= stage2_mask;
    commit_word  <= stage2_commit;
    write_length <= stage2_length;
  end

  // The upper half repeats the rotated word, except for header bytes 32 to 35.
  assign fifo_wdata = {write_low[255:32], write_high, write_low};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      fifo_wmask[8*i +: 8] = {8{write_mask[i]}};
    end
  end

  // Committed word count moves one cycle after the write register, so it
  // never runs ahead of the bytes it covers. It steps one word a cycle for
  // its Gray copy, and a last beat that closes two words takes the second
  // a cycle later, in the header or idle cycle that follows every last beat.
  assign target_next = write_commit ? commit_word : commit_target;

  always_ff @(posedge clk) begin
    if (!rst_n || egress_abort) begin
      commit_target <= 7'd0;
      commit_behind <= 1'b0;
      fifo_wr_ptr   <= 7'd0;
    end else begin
      commit_target <= target_next;
      commit_behind <= (target_next - fifo_wr_ptr) > 7'd1;
      fifo_wr_ptr   <= fifo_wr_ptr + 7'(target_next != fifo_wr_ptr);
    end
  end

  // The length follows the words it needs by a cycle, so the eth side never
  // sees it before them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_push <= 1'b0;
    end else begin
      frame_push <= write_push && !egress_abort;
    end
  end

  always_ff @(posedge clk) begin
    frame_len <= write_length;
  end

  assign busy = access_valid || data_valid || stage1_valid || stage2_valid || write_commit || write_push || frame_push
              || (|fifo_wen) || commit_behind;

endmodule
