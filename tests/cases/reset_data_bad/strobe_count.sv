// ---------------------------------------------------------------------------
// strobe_count.sv: strobe counter with a reset used as data
// ---------------------------------------------------------------------------

module strobe_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strobe,
  output logic [7:0] count,
  output logic [7:0] total,
  output logic       first_seen
);

  // Asynchronous assert, synchronous release
  logic [2:0] reset_stage;
  logic       count_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage <= 3'b000;
    end else begin
      reset_stage <= {reset_stage[1:0], 1'b1};
    end
  end

  assign count_rst_n = reset_stage[2];

  // Strobe synchronizer
  logic [1:0] strobe_stage;

  always_ff @(posedge clk) begin
    strobe_stage <= {strobe_stage[0], strobe};
  end

  // Cleared by the reset
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      count <= 8'd0;
    end else if (strobe_stage[1]) begin
      count <= count + 8'd1;
    end
  end

  // Kept through the reset, but gated by it
  always_ff @(posedge clk) begin
    total <= total + {7'd0, strobe_stage[1] & count_rst_n};
  end

  // Kept through the reset, but fed by a register that it clears
  always_ff @(posedge clk) begin
    first_seen <= count == 8'd1;
  end

endmodule
