// ---------------------------------------------------------------------------
// top_egress_pointer_sync.sv: Gray pointer synchronizer to binary
// ---------------------------------------------------------------------------

module top_egress_pointer_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary_next;

  lib_sync #(
    .WIDTH  (WIDTH),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_sync)
  );

  // Gray to binary
  always_comb begin
    binary_next[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary_next[i] = binary_next[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary <= '0;
    end else begin
      binary <= binary_next;
    end
  end

endmodule
