// ---------------------------------------------------------------------------
// lane_ingest.sv: IQ stream input skid buffer
// ---------------------------------------------------------------------------

module lane_ingest
  import txs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic [31:0] iq_tdata,
  input  logic [15:0] iq_tuser,
  input  logic        iq_tvalid,
  input  logic        iq_tlast,
  output logic        iq_tready,

  input  logic        commit_toggle,

  input  logic        advance,
  output logic        beat_valid,
  output beat_t       beat,
  output logic        sos_held
);

  beat_t incoming;
  beat_t skid;
  logic  skid_valid;
  logic  ready;
  logic  take;
  logic  refill;

  // Only the start-of-symbol, stream and tag bits of TUSER are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] user;
  /* verilator lint_on UNUSEDSIGNAL */

  assign user            = iq_tuser;
  assign incoming.data   = iq_tdata;
  assign incoming.sos    = user[0];
  assign incoming.stream = user[3:2];
  assign incoming.tag    = user[7:4];
  assign incoming.last   = iq_tlast;

  // Each beat keeps the commit toggle seen when it was taken at the port, so
  // the gain boundary follows the port order through the buffer.
  assign incoming.commit = commit_toggle;

  // The port closes as the reset asserts, and the skid buffer follows the
  // retimed reset alone. A beat taken between the two is cleared with it.
  assign ready     = ~skid_valid & rst_n;
  assign iq_tready = ready & port_rst_n;
  assign take      = iq_tvalid & ready;
  assign refill    = advance | ~beat_valid;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (refill) begin
      beat_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Beat registers
  always_ff @(posedge clk) begin
    if (refill && skid_valid) begin
      beat <= skid;
    end else if (refill && take) begin
      beat <= incoming;
    end

    if (!refill && take) begin
      skid <= incoming;
    end
  end

  assign sos_held = (beat_valid & beat.sos) | (skid_valid & skid.sos);

endmodule
