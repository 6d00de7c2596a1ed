// ---------------------------------------------------------------------------
// top_bank_tracker.sv: section state of one bank
// ---------------------------------------------------------------------------

module top_bank_tracker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,
  input  logic       write_first,
  input  logic       write_last,
  input  logic [1:0] write_stream,
  input  logic [3:0] write_tag,
  input  logic [8:0] write_prbs,
  input  logic       release_bank,

  output logic       occupied,
  output logic       closed,
  output logic [1:0] stream,
  output logic [3:0] tag,
  output logic [8:0] prbs
);

  // A release and a first word never meet, because the lane waits for the
  // release before it sends word 0.
  //
  // The state loads only in reset, on a release or on a write, so that
  // synthesis can gate the tracker's clock while the bank is idle.
  logic       update;
  logic       occupied_next;
  logic       closed_next;
  logic [1:0] stream_next;
  logic [3:0] tag_next;
  logic [8:0] prbs_next;

  assign update = !rst_n || release_bank || write;

  always_comb begin
    occupied_next = occupied;
    closed_next   = closed;
    stream_next   = stream;
    tag_next      = tag;
    prbs_next     = prbs;
    if (!rst_n) begin
      occupied_next = 1'b0;
      closed_next   = 1'b0;
      stream_next   = 2'd0;
      tag_next      = 4'd0;
      prbs_next     = 9'd0;
    end else begin
      if (release_bank) begin
        occupied_next = 1'b0;
        closed_next   = 1'b0;
      end
      if (write) begin
        prbs_next = write_prbs;
        if (write_first) begin
          occupied_next = 1'b1;
          closed_next   = 1'b0;
          stream_next   = write_stream;
          tag_next      = write_tag;
        end
        if (write_last) begin
          closed_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      occupied <= occupied_next;
      closed   <= closed_next;
      stream   <= stream_next;
      tag      <= tag_next;
      prbs     <= prbs_next;
    end
  end

endmodule
