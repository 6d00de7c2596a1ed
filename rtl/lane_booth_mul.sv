// ---------------------------------------------------------------------------
// lane_booth_mul.sv: unified radix-4 Booth gain multiplier
// ---------------------------------------------------------------------------

module lane_booth_mul (
  input  logic        clk,
  input  logic        sample_signed,
  input  logic        gain_signed,
  input  logic [15:0] sample,
  input  logic [15:0] gain,
  output logic [15:0] product
);

  localparam int WIDTH = 34;

  // Each row below drops the weight of its sign bit by inverting it, and the
  // sum of the dropped weights is added back here together with the rounding
  // bit: +2^14, -2^17 for each of the eight Booth rows at 4^i, -2^32 for the
  // extra row.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = 34'h0_0000_4000
                                            - 34'h0_AAAA_0000
                                            - 34'h1_0000_0000;

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] a,
                                               input logic [WIDTH-1:0] b,
                                               input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] a,
                                                 input logic [WIDTH-1:0] b,
                                                 input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: sign control, Booth rows, carry-save tree
  // ---------------------------------------------------------------------------

  // The sign control unit and mux line follow section III.B of the unified
  // signed/unsigned Booth multiplier reference, with the gain Booth coded.
  logic        multiplicand_msb;
  logic        extra_select;
  logic [16:0] multiplicand;
  logic [16:0] gain_window;

  assign multiplicand_msb = sample_signed & sample[15];
  assign extra_select     = ~gain_signed & gain[15];
  assign multiplicand     = {multiplicand_msb, sample};
  assign gain_window      = {gain, 1'b0};

  logic [7:0]       digit_one;
  logic [7:0]       digit_two;
  logic [7:0]       digit_neg;
  logic [17:0]      partial [8];
  logic [WIDTH-1:0] row [10];

  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic [2:0]  triple;
    logic [17:0] magnitude;

    assign triple       = gain_window[2*i +: 3];
    assign digit_one[i] = triple[1] ^ triple[0];
    assign digit_two[i] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign digit_neg[i] = triple[2] & ~(triple[1] & triple[0]);
    assign magnitude    = ({18{digit_one[i]}} & {multiplicand[16], multiplicand})
                        | ({18{digit_two[i]}} & {multiplicand, 1'b0});
    assign partial[i]   = magnitude ^ {18{digit_neg[i]}};
  end

  // Booth rows, each carrying the negation bit of the row below it
  assign row[0] = WIDTH'({~partial[0][17], partial[0][16:0]});
  for (genvar i = 1; i < 8; i++) begin : g_row
    assign row[i] = WIDTH'({~partial[i][17], partial[i][16:0], 1'b0, digit_neg[i-1]}) << (2 * i - 2);
  end

  // Mux line for an unsigned gain, carrying the last negation bit
  logic [16:0] extra;

  assign extra  = extra_select ? multiplicand : 17'd0;
  assign row[8] = WIDTH'({~extra[16], extra[15:0], 1'b0, digit_neg[7]}) << 14;
  assign row[9] = ROW_CONSTANT;

  // Wallace tree, ten rows to two
  logic [WIDTH-1:0] level1 [7];
  logic [WIDTH-1:0] level2 [5];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  assign level1[0] = csa_sum(row[0], row[1], row[2]);
  assign level1[1] = csa_carry(row[0], row[1], row[2]);
  assign level1[2] = csa_sum(row[3], row[4], row[5]);
  assign level1[3] = csa_carry(row[3], row[4], row[5]);
  assign level1[4] = csa_sum(row[6], row[7], row[8]);
  assign level1[5] = csa_carry(row[6], row[7], row[8]);
  assign level1[6] = row[9];

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= level5[0];
    carry_row <= level5[1];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add and shift
  // ---------------------------------------------------------------------------

  // Only bits 32 to 15 are kept, the lower ones supply the carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]      rounded;

  assign total = sum_row + carry_row;

  always_ff @(posedge clk) begin
    rounded <= total[32:15];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: saturate
  // ---------------------------------------------------------------------------

  logic in_range;

  assign in_range = (rounded[17:15] == 3'b000) | (rounded[17:15] == 3'b111);

  always_ff @(posedge clk) begin
    if (in_range) begin
      product <= rounded[15:0];
    end else begin
      product <= {rounded[17], {15{~rounded[17]}}};
    end
  end

endmodule
