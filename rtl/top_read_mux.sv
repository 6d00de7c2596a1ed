// ---------------------------------------------------------------------------
// top_read_mux.sv: 16:1 bank read mux and read data register
// ---------------------------------------------------------------------------

module top_read_mux (
  input  logic                clk,

  input  logic                read_issue,
  input  logic [3:0]          read_bank,
  input  logic [15:0][255:0]  bank_data,

  output logic [255:0]        read_data
);

  logic              pair_select;
  logic [2:0]        lane_select;
  logic [7:0][255:0] pair_data;

  // Selects follow the read into the access cycle
  always_ff @(posedge clk) begin
    if (read_issue) begin
      pair_select <= read_bank[0];
      lane_select <= read_bank[3:1];
    end
  end

  // 2:1 at each bank pair
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pair_data[lane] = pair_select ? bank_data[2*lane+1] : bank_data[2*lane];
    end
  end

  // 8:1 along the bank row
  always_ff @(posedge clk) begin
    read_data <= pair_data[lane_select];
  end

endmodule
