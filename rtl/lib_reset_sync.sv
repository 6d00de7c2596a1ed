// ---------------------------------------------------------------------------
// lib_reset_sync.sv: reset synchronizer, both edges retimed
// ---------------------------------------------------------------------------

module lib_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic       clear_stage;
  logic [1:0] reset_stage;

  // The raw reset clears the first stage alone. The two plain stages retime
  // its assertion as well as its release, so every register that the reset
  // clears changes on a clock edge and its other loads stay timed.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      clear_stage <= 1'b0;
    end else begin
      clear_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], clear_stage};
  end

  assign rst_n = reset_stage[1];

endmodule
