// ---------------------------------------------------------------------------
// top_core.sv: bank array, read sequencer and frame builder
// ---------------------------------------------------------------------------

module top_core (
  input  logic                  core_clk,
  input  logic                  core_rst_n_sync,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // Lane bank writes and section status
  input  logic [7:0]            bw_valid,
  input  logic [7:0]            bw_bank,
  input  logic [7:0][7:0]       bw_addr,
  input  logic [7:0][255:0]     bw_data,
  input  logic [7:0]            sec_first,
  input  logic [7:0]            sec_last,
  input  logic [7:0][1:0]       sec_stream,
  input  logic [7:0][3:0]       sec_tag,
  input  logic [7:0][8:0]       sec_prbs,
  input  logic [7:0]            sec_online,
  output logic [7:0]            rel_valid,
  output logic [7:0]            rel_bank,

  // Symbol strobe
  input  logic                  sym_strobe,
  input  logic [23:0]           sym_num,

  // Configuration
  input  logic                  commit_pending,
  input  logic [13:0]           next_mtu,
  input  logic [47:0]           next_dst_mac,
  input  logic [47:0]           next_src_mac,
  input  logic [15:0]           next_vlan_tci,
  input  logic [15:0]           next_overdue,
  output logic                  commit_take,
  output logic                  sched_page,
  input  logic                  sched_wr_req,
  input  logic [6:0]            sched_wr_addr,
  input  logic [63:0]           sched_wr_data,
  output logic                  sched_wr_gnt,

  // Counters
  output logic [15:0]           cnt_skipped,
  output logic [15:0]           cnt_overdue,
  output logic [15:0]           cnt_stale,
  output logic [15:0]           cnt_aborted,
  output logic [15:0]           cnt_strobe_overflow,

  // Egress FIFO write side
  output logic [7:0]            fifo_wen,
  output logic [7:0][5:0]       fifo_waddr,
  output logic [511:0]          fifo_wdata,
  output logic [511:0]          fifo_wmask,
  output logic [6:0]            fifo_wr_ptr,
  output logic                  frame_push,
  output logic [13:0]           frame_len,
  input  logic [6:0]            fifo_rd_ptr,
  input  logic                  egress_abort
);

endmodule
