// ---------------------------------------------------------------------------
// top_write_stage.sv: two bank write registers of one lane
// ---------------------------------------------------------------------------

module top_write_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bw_valid,
  input  logic         bw_bank,
  input  logic [7:0]   bw_addr,
  input  logic [255:0] bw_data,
  input  logic         sec_first,
  input  logic         sec_last,
  input  logic [1:0]   sec_stream,
  input  logic [3:0]   sec_tag,
  input  logic [8:0]   sec_prbs,
  input  logic         sec_online,

  output logic         stage1_valid,
  output logic         stage1_bank,
  output logic         online,

  output logic         stage2_valid,
  output logic         stage2_bank,
  output logic [7:0]   stage2_addr,
  output logic [255:0] stage2_data,
  output logic         stage2_first,
  output logic         stage2_last,
  output logic [1:0]   stage2_stream,
  output logic [3:0]   stage2_tag,
  output logic [8:0]   stage2_prbs
);

  logic [7:0]   stage1_addr;
  logic [255:0] stage1_data;
  logic         stage1_first;
  logic         stage1_last;
  logic [1:0]   stage1_stream;
  logic [3:0]   stage1_tag;
  logic [8:0]   stage1_prbs;

  // Valid and online flags
  //
  // The online flag trails the beats by one stage beyond write stage 2, so a
  // lane that goes offline is seen only after its last beat, which may be
  // word 0 of a section, has reached the tracker.
  logic stage1_online;
  logic stage2_online;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage1_online <= 1'b0;
      stage2_online <= 1'b0;
      online        <= 1'b0;
    end else begin
      stage1_valid  <= bw_valid;
      stage2_valid  <= stage1_valid;
      stage1_online <= sec_online;
      stage2_online <= stage1_online;
      online        <= stage2_online;
    end
  end

  // Stage 1 at the lane edge
  //
  // The beat registers load only with a valid beat, so that synthesis can
  // gate their clock while the lane is idle. Every reader qualifies them
  // with the stage's valid flag.
  always_ff @(posedge clk) begin
    if (bw_valid) begin
      stage1_bank   <= bw_bank;
      stage1_addr   <= bw_addr;
      stage1_data   <= bw_data;
      stage1_first  <= sec_first;
      stage1_last   <= sec_last;
      stage1_stream <= sec_stream;
      stage1_tag    <= sec_tag;
      stage1_prbs   <= sec_prbs;
    end
  end

  // Stage 2 at the bank pair
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_bank   <= stage1_bank;
      stage2_addr   <= stage1_addr;
      stage2_data   <= stage1_data;
      stage2_first  <= stage1_first;
      stage2_last   <= stage1_last;
      stage2_stream <= stage1_stream;
      stage2_tag    <= stage1_tag;
      stage2_prbs   <= stage1_prbs;
    end
  end

endmodule
