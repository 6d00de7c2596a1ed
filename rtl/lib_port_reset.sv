// ---------------------------------------------------------------------------
// lib_port_reset.sv: port gating reset, asserted at once
// ---------------------------------------------------------------------------

module lib_port_reset (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] reset_stage;

  // A ready or valid output closes on this copy as the reset asserts. The
  // registers behind the port reset from a lib_reset_sync that it feeds,
  // which releases later, so the port opens with them.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  assign rst_n = reset_stage[1];

endmodule
