// ---------------------------------------------------------------------------
// strobe_latch.sv: strobe held in a latch, a cell the check does not know
// ---------------------------------------------------------------------------

module strobe_latch (
  input  logic clk,
  input  logic rst_n,
  input  logic strobe,
  output logic held
);

  always_latch begin
    if (!clk) begin
      held = strobe & rst_n;
    end
  end

endmodule
