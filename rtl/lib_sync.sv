// ---------------------------------------------------------------------------
// lib_sync.sv: multi-flop level synchronizer
// ---------------------------------------------------------------------------

module lib_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on purpose: the kit scan flops have no asynchronous clear, and
  // the chain flushes to the input value within STAGES clocks.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  // Extra stages
  if (STAGES > 2) begin : g_extra
    logic [WIDTH-1:0] sync_stage [STAGES-2];

    always_ff @(posedge clk) begin
      sync_stage[0] <= sync_stage2;
      for (int i = 1; i < STAGES - 2; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
    end

    assign q = sync_stage[STAGES-3];
  end else begin : g_two
    assign q = sync_stage2;
  end

endmodule
