// ---------------------------------------------------------------------------
// lane_gain.sv: I and Q gain stage
// ---------------------------------------------------------------------------

module lane_gain
  import txs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  sample_tag_t in_tag,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_gain,

  output logic        out_valid,
  output sample_tag_t out_tag,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [2:0]  busy
);

  // Multipliers
  lane_booth_mul u_mul_i (
    .clk           (clk),
    .sample_signed (1'b1),
    .gain_signed   (1'b0),
    .sample        (in_i),
    .gain          (in_gain),
    .product       (out_i)
  );

  lane_booth_mul u_mul_q (
    .clk           (clk),
    .sample_signed (1'b1),
    .gain_signed   (1'b0),
    .sample        (in_q),
    .gain          (in_gain),
    .product       (out_q)
  );

  // Valid and tag alignment
  logic [2:0]  valid_stage;
  sample_tag_t tag_stage [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= 3'b000;
    end else begin
      valid_stage <= {valid_stage[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= in_tag;
    tag_stage[1] <= tag_stage[0];
    tag_stage[2] <= tag_stage[1];
  end

  assign out_valid = valid_stage[2];
  assign out_tag   = tag_stage[2];
  assign busy      = valid_stage;

endmodule
