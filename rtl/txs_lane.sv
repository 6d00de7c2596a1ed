// ---------------------------------------------------------------------------
// txs_lane.sv: lane partition top
// ---------------------------------------------------------------------------

module txs_lane
  import txs_pkg::*;
(
  // South edge
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [31:0]  iq_tdata,
  input  logic [15:0]  iq_tuser,
  input  logic         iq_tvalid,
  input  logic         iq_tlast,
  output logic         iq_tready,

  // North edge
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         bw_valid,
  output logic         bw_bank,
  output logic [7:0]   bw_addr,
  output logic [255:0] bw_data,
  output logic         sec_first,
  output logic         sec_last,
  output logic [1:0]   sec_stream,
  output logic [3:0]   sec_tag,
  output logic [8:0]   sec_prbs,
  output logic         sec_online,
  input  logic         rel_valid,
  input  logic         rel_bank,
  input  logic         cfg_wr,
  input  logic [1:0]   cfg_stream,
  input  logic [15:0]  cfg_gain,
  input  logic         cfg_commit,
  output logic         cfg_busy,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign iq_tready  = 1'b0;
  assign bw_valid   = 1'b0;
  assign bw_bank    = 1'b0;
  assign bw_addr    = '0;
  assign bw_data    = '0;
  assign sec_first  = 1'b0;
  assign sec_last   = 1'b0;
  assign sec_stream = '0;
  assign sec_tag    = '0;
  assign sec_prbs   = '0;
  assign sec_online = 1'b0;
  assign cfg_busy   = 1'b0;
  assign scan_out   = '0;

endmodule
