// ---------------------------------------------------------------------------
// top_config.sv: configuration packets, registers and commit
// ---------------------------------------------------------------------------

module top_config (
  // Clocks and resets
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              core_rst_n_sync,
  input  logic              eth_clk,
  input  logic              eth_rst_n,
  input  logic              eth_rst_n_sync,

  // Configuration streams (eth)
  input  logic [63:0]       cfg_in_tdata,
  input  logic [7:0]        cfg_in_tkeep,
  input  logic              cfg_in_tvalid,
  input  logic              cfg_in_tlast,
  output logic              cfg_in_tready,
  output logic [63:0]       cfg_out_tdata,
  output logic [7:0]        cfg_out_tkeep,
  output logic              cfg_out_tvalid,
  output logic              cfg_out_tlast,
  input  logic              cfg_out_tready,

  // Lane gains
  output logic [7:0]        cfg_wr,
  output logic [1:0]        cfg_stream,
  output logic [15:0]       cfg_gain,
  output logic [7:0]        cfg_commit,
  input  logic [7:0]        cfg_busy,

  // Sequencer settings
  output logic              commit_pending,
  output logic [13:0]       next_mtu,
  output logic [47:0]       next_dst_mac,
  output logic [47:0]       next_src_mac,
  output logic [15:0]       next_vlan_tci,
  output logic [15:0]       next_overdue,
  input  logic              commit_take,
  input  logic              sched_page,

  // Schedule writes
  output logic              sched_wr_req,
  output logic [6:0]        sched_wr_addr,
  output logic [63:0]       sched_wr_data,
  input  logic              sched_wr_gnt,

  // Counters
  input  logic [15:0]       cnt_skipped,
  input  logic [15:0]       cnt_overdue,
  input  logic [15:0]       cnt_stale,
  input  logic [15:0]       cnt_aborted,
  input  logic [15:0]       cnt_strobe_overflow,

  // Scan
  input  logic              scan_en,
  input  logic              scan_mode
);

  assign cfg_in_tready  = 1'b0;
  assign cfg_out_tdata  = '0;
  assign cfg_out_tkeep  = '0;
  assign cfg_out_tvalid = 1'b0;
  assign cfg_out_tlast  = 1'b0;
  assign cfg_wr         = '0;
  assign cfg_stream     = '0;
  assign cfg_gain       = '0;
  assign cfg_commit     = '0;
  assign commit_pending = 1'b0;
  assign next_mtu       = 14'd1500;
  assign next_dst_mac   = '0;
  assign next_src_mac   = '0;
  assign next_vlan_tci  = '0;
  assign next_overdue   = 16'd4096;
  assign sched_wr_req   = 1'b0;
  assign sched_wr_addr  = '0;
  assign sched_wr_data  = '0;

endmodule
