// ---------------------------------------------------------------------------
// lane_section.sv: symbol and section tracking, gain select
// ---------------------------------------------------------------------------

module lane_section
  import txs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     advance,
  input  logic                     beat_valid,
  input  beat_t                    beat,
  input  logic                     sos_held,

  input  logic                     gain_pending,
  input  logic                     commit_toggle,
  input  logic [STREAMS-1:0][15:0] next_gains,
  input  logic [STREAMS-1:0][15:0] gains,
  output logic                     gain_load,

  output logic                     online,
  output logic                     out_valid,
  output sample_tag_t              out_tag,
  output logic [15:0]              out_i,
  output logic [15:0]              out_q,
  output logic [15:0]              out_gain
);

  // This unit is clocked only on pipeline edges, so a valid beat here is a
  // beat taken from the ingest buffer.

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic       in_symbol;
  logic       in_section;
  logic       dropping;
  logic [2:0] section_count;
  logic [3:0] slot;
  logic [8:0] prb_index;
  logic [1:0] stream;
  logic [3:0] tag;

  // ---------------------------------------------------------------------------
  // Beat classification
  // ---------------------------------------------------------------------------

  logic       start;
  logic       open_symbol;
  logic       open_next;
  logic       open_section;
  logic       keep;
  logic       section_full;
  logic       close;
  logic       extra_section;
  logic [2:0] count_next;

  assign start         = beat_valid & ~in_section & ~dropping;
  assign open_symbol   = start & beat.sos;
  assign open_next     = start & ~beat.sos & online & (section_count != 3'd4);
  assign open_section  = open_symbol | open_next;
  assign extra_section = start & ~beat.sos & online & (section_count == 3'd4);
  assign keep          = open_section | (beat_valid & in_section);
  assign section_full  = in_section & (slot == 4'd11) & (prb_index == 9'(SECTION_PRBS_MAX - 1));
  assign close         = keep & (beat.last | section_full);

  always_comb begin
    count_next = section_count;
    if (open_symbol) begin
      count_next = 3'd1;
    end else if (open_next) begin
      count_next = section_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      online        <= 1'b0;
      in_symbol     <= 1'b0;
      in_section    <= 1'b0;
      dropping      <= 1'b0;
      section_count <= 3'd0;
    end else begin
      section_count <= count_next;

      if (open_symbol) begin
        online <= 1'b1;
      end

      // Symbol ends with the TLAST of its fourth section
      if (open_symbol) begin
        in_symbol <= 1'b1;
      end else if (beat_valid && beat.last && count_next == 3'd4 && (keep || dropping)) begin
        in_symbol <= 1'b0;
      end

      if (open_section) begin
        in_section <= ~close;
      end else if (close) begin
        in_section <= 1'b0;
      end

      // Rest of a section past 292 PRBs, or a fifth section, up to TLAST
      if (close && !beat.last) begin
        dropping <= 1'b1;
      end else if (extra_section && !beat.last) begin
        dropping <= 1'b1;
      end else if (dropping && beat_valid && beat.last) begin
        dropping <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample position
  // ---------------------------------------------------------------------------

  logic [3:0] sample_slot;
  logic [1:0] sample_stream;
  logic [3:0] sample_tag;

  assign sample_slot   = open_section ? 4'd0 : slot;
  assign sample_stream = open_section ? beat.stream : stream;
  assign sample_tag    = open_symbol ? beat.tag : tag;

  always_ff @(posedge clk) begin
    if (open_section) begin
      stream <= beat.stream;
    end

    if (open_symbol) begin
      tag <= beat.tag;
    end

    if (keep && sample_slot == 4'd11) begin
      slot      <= 4'd0;
      prb_index <= (open_section ? 9'd0 : prb_index) + 9'd1;
    end else if (keep) begin
      slot      <= sample_slot + 4'd1;
      prb_index <= open_section ? 9'd0 : prb_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain select
  // ---------------------------------------------------------------------------

  // New gains are taken between symbols, or at the first start-of-symbol
  // beat taken at the port after the commit, which is then scaled with them
  // already. A sos beat still in the ingest buffer holds off the load between
  // symbols, and takes the gains only if it was taken after the commit.
  assign gain_load = gain_pending
                   & ((~in_symbol & ~sos_held) | (advance & open_symbol & (beat.commit == commit_toggle)));

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      out_i           <= beat.data[15:0];
      out_q           <= beat.data[31:16];
      out_gain        <= gain_load ? next_gains[sample_stream] : gains[sample_stream];
      out_tag.first   <= open_section;
      out_tag.last    <= close;
      out_tag.prb_end <= close | (sample_slot == 4'd11);
      out_tag.slot    <= sample_slot;
      out_tag.stream  <= sample_stream;
      out_tag.tag     <= sample_tag;
    end
  end

endmodule
