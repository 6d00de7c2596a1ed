// ---------------------------------------------------------------------------
// top_credit.sv: egress FIFO space check for read issue
// ---------------------------------------------------------------------------

module top_credit (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [6:0] last_word,
  input  logic [6:0] fifo_rd_ptr,

  output logic       credit_ok
);

  logic [6:0] distance;

  // The check is registered to keep it out of the next-read loop, so it
  // looks one beat ahead: the beat after the current one reaches at most
  // one FIFO word further. That costs one of the 64 words.
  assign distance = last_word + 7'd1 - fifo_rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= distance < 7'd64;
    end
  end

endmodule
