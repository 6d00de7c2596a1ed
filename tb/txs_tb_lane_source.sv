// ---------------------------------------------------------------------------
// txs_tb_lane_source.sv: AXI4-Stream source for one lane input
// ---------------------------------------------------------------------------

module txs_tb_lane_source
  import txs_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        count_stalls,
  output logic [31:0] tdata,
  output logic [15:0] tuser,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready,
  output int          stall_cycles,
  output int          accepted
);

  timeunit 1ns;
  timeprecision 1ps;

  beat_t current;
  bit    holding;

  initial begin
    tdata        = '0;
    tuser        = '0;
    tvalid       = 1'b0;
    tlast        = 1'b0;
    holding      = 0;
    stall_cycles = 0;
    accepted     = 0;
  end

  // Outputs change a little after the edge, so the gated clocks inside the
  // design never see them on the edge that launched them.
  always @(posedge clk) begin
    bit present;

    // transfer and reset checks
    if (tvalid && tready) begin
      if (in_reset) fail($sformatf("lane %0d took a beat while in reset", LANE));
      accepted++;
      holding = 0;
    end
    if (count_stalls && tvalid && !tready) stall_cycles++;

    // The rest of the symbol is dropped with the beat on the port, as a
    // lane reset loses it in the design.
    if (lane_flush[LANE]) begin
      lane_flush[LANE] = 0;
      if (holding) begin
        while (lane_beats[LANE].size() > 0 && !lane_beats[LANE][0].first &&
               lane_beats[LANE][0].symbol == current.symbol) begin
          void'(lane_beats[LANE].pop_front());
        end
      end
      holding = 0;
    end

    // next beat
    if (!holding && lane_beats[LANE].size() > 0 && $realtime >= lane_beats[LANE][0].not_before) begin
      current = lane_beats[LANE].pop_front();
      holding = 1;
      if (current.first && !symbol_offered.exists(current.symbol)) symbol_offered[current.symbol] = $realtime;
    end

    present = holding;
    #(DRIVE_SKEW);
    tvalid = present;
    tdata  = current.data;
    tuser  = current.user;
    tlast  = current.last;
  end

endmodule
