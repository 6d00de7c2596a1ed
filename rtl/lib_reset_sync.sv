// ---------------------------------------------------------------------------
// lib_reset_sync.sv: asynchronous assert, synchronous release reset
// ---------------------------------------------------------------------------

module lib_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [2:0] reset_stage;

  // These are the only flops with an asynchronous clear in the design.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_stage <= 3'b000;
    end else begin
      reset_stage <= {reset_stage[1:0], 1'b1};
    end
  end

  assign rst_n = reset_stage[2];

endmodule
