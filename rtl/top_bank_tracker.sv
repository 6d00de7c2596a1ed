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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
      closed   <= 1'b0;
      stream   <= 2'd0;
      tag      <= 4'd0;
      prbs     <= 9'd0;
    end else begin
      if (release_bank) begin
        occupied <= 1'b0;
        closed   <= 1'b0;
      end
      if (write) begin
        prbs <= write_prbs;
        if (write_first) begin
          occupied <= 1'b1;
          closed   <= 1'b0;
          stream   <= write_stream;
          tag      <= write_tag;
        end
        if (write_last) begin
          closed <= 1'b1;
        end
      end
    end
  end

endmodule
