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

  logic test_enable;

  assign test_enable = scan_mode | scan_en;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The lane side and the core side of the write queue reset as a pair:
  // either raw reset is asserted into both synchronizers.
  logic pair_arst_n;
  logic lane_side_rst_n;
  logic core_side_rst_n;
  logic core_only_rst_n;

  assign pair_arst_n = lane_rst_n & core_rst_n;

  // iq_tready falls as either raw reset asserts. The lane side's own reset
  // is retimed from this copy, so the raw resets reach one chain in lane_clk.
  logic lane_port_rst_n;

  lib_port_reset u_lane_port_reset (
    .clk    (lane_clk),
    .arst_n (pair_arst_n),
    .rst_n  (lane_port_rst_n)
  );

  lib_reset_sync u_lane_reset (
    .clk    (lane_clk),
    .arst_n (lane_port_rst_n),
    .rst_n  (lane_side_rst_n)
  );

  lib_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (pair_arst_n),
    .rst_n  (core_side_rst_n)
  );

  lib_reset_sync u_bank_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_only_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Lane clock gates
  // ---------------------------------------------------------------------------

  // Stalls stop the pipeline clock instead of holding every register with an
  // enable. The packer has its own gate because it must still run while it
  // holds the pipeline for a section's last word.
  logic       pipe_clk;
  logic       packer_clk;
  logic       pipe_enable;
  logic       packer_enable;
  logic       advance;
  logic       out_ready;
  logic       pipe_busy;

  logic       beat_valid;
  beat_t      beat;
  logic       sos_held;
  logic       commit_toggle;
  logic       section_valid;
  logic [2:0] gain_busy;
  logic       bfp_ready;
  logic       prb_valid;
  logic       flush_pending;
  logic       word_valid;
  logic       queue_full;

  // The padded last word of a section holds the pipeline only when a PRB
  // is waiting for the packer, which needs sections of a few samples.
  assign out_ready     = ~word_valid | ~queue_full;
  assign advance       = out_ready & ~(flush_pending & prb_valid);
  assign pipe_busy     = beat_valid | section_valid | (|gain_busy) | bfp_ready | prb_valid;
  assign pipe_enable   = ~lane_side_rst_n | (advance & pipe_busy);
  assign packer_enable = ~lane_side_rst_n | (out_ready & (prb_valid | flush_pending | word_valid));

  lib_clock_gate u_pipe_gate (
    .clk         (lane_clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gclk        (pipe_clk)
  );

  lib_clock_gate u_packer_gate (
    .clk         (lane_clk),
    .enable      (packer_enable),
    .test_enable (test_enable),
    .gclk        (packer_clk)
  );

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------

  lane_ingest u_ingest (
    .clk           (lane_clk),
    .rst_n         (lane_side_rst_n),
    .port_rst_n    (lane_port_rst_n),
    .iq_tdata      (iq_tdata),
    .iq_tuser      (iq_tuser),
    .iq_tvalid     (iq_tvalid),
    .iq_tlast      (iq_tlast),
    .iq_tready     (iq_tready),
    .commit_toggle (commit_toggle),
    .advance       (advance),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .sos_held      (sos_held)
  );

  // ---------------------------------------------------------------------------
  // Gain configuration
  // ---------------------------------------------------------------------------

  logic                     gain_load;
  logic                     gain_pending;
  logic [STREAMS-1:0][15:0] next_gains;
  logic [STREAMS-1:0][15:0] gains;

  lane_gain_config u_gain_config (
    .core_clk        (core_clk),
    .core_rst_n      (core_only_rst_n),
    .test_enable     (test_enable),
    .pair_core_rst_n (core_side_rst_n),
    .cfg_wr          (cfg_wr),
    .cfg_stream      (cfg_stream),
    .cfg_gain        (cfg_gain),
    .cfg_commit      (cfg_commit),
    .cfg_busy        (cfg_busy),
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_side_rst_n),
    .load            (gain_load),
    .pending         (gain_pending),
    .commit_toggle   (commit_toggle),
    .next_gains      (next_gains),
    .gains           (gains)
  );

  // ---------------------------------------------------------------------------
  // Section tracking
  // ---------------------------------------------------------------------------

  logic        lane_online;
  sample_tag_t section_tag;
  logic [15:0] section_i;
  logic [15:0] section_q;
  logic [15:0] section_gain;

  lane_section u_section (
    .clk           (pipe_clk),
    .rst_n         (lane_side_rst_n),
    .advance       (advance),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .sos_held      (sos_held),
    .gain_pending  (gain_pending),
    .commit_toggle (commit_toggle),
    .next_gains    (next_gains),
    .gains         (gains),
    .gain_load     (gain_load),
    .online        (lane_online),
    .out_valid     (section_valid),
    .out_tag       (section_tag),
    .out_i         (section_i),
    .out_q         (section_q),
    .out_gain      (section_gain)
  );

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  logic        scaled_valid;
  sample_tag_t scaled_tag;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  lane_gain u_gain (
    .clk       (pipe_clk),
    .rst_n     (lane_side_rst_n),
    .in_valid  (section_valid),
    .in_tag    (section_tag),
    .in_i      (section_i),
    .in_q      (section_q),
    .in_gain   (section_gain),
    .out_valid (scaled_valid),
    .out_tag   (scaled_tag),
    .out_i     (scaled_i),
    .out_q     (scaled_q),
    .busy      (gain_busy)
  );

  // ---------------------------------------------------------------------------
  // Block floating point and packer
  // ---------------------------------------------------------------------------

  prb_t      prb;
  wq_entry_t word;

  lane_bfp u_bfp (
    .clk       (pipe_clk),
    .rst_n     (lane_side_rst_n),
    .in_valid  (scaled_valid),
    .in_tag    (scaled_tag),
    .in_i      (scaled_i),
    .in_q      (scaled_q),
    .ready     (bfp_ready),
    .out_valid (prb_valid),
    .out_prb   (prb)
  );

  lane_packer u_packer (
    .clk           (packer_clk),
    .rst_n         (lane_side_rst_n),
    .prb_valid     (prb_valid),
    .prb           (prb),
    .flush_pending (flush_pending),
    .out_valid     (word_valid),
    .out_entry     (word)
  );

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  logic [3:0]               write_gray;
  logic [3:0]               read_gray;
  wq_entry_t [WQ_DEPTH-1:0] entries;

  lane_wq u_wq (
    .clk         (lane_clk),
    .rst_n       (lane_side_rst_n),
    .test_enable (test_enable),
    .push        (word_valid & ~queue_full),
    .push_entry  (word),
    .full        (queue_full),
    .read_gray   (read_gray),
    .write_gray  (write_gray),
    .entries     (entries)
  );

  // ---------------------------------------------------------------------------
  // Bank write port
  // ---------------------------------------------------------------------------

  logic core_gated_clk;
  logic core_busy;

  lib_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (~core_side_rst_n | core_busy),
    .test_enable (test_enable),
    .gclk        (core_gated_clk)
  );

  lane_bank_port u_bank_port (
    .clk         (core_clk),
    .gated_clk   (core_gated_clk),
    .rst_n       (core_side_rst_n),
    .bank_rst_n  (core_only_rst_n),
    .write_gray  (write_gray),
    .entries     (entries),
    .read_gray   (read_gray),
    .busy        (core_busy),
    .rel_valid   (rel_valid),
    .rel_bank    (rel_bank),
    .lane_online (lane_online),
    .bw_valid    (bw_valid),
    .bw_bank     (bw_bank),
    .bw_addr     (bw_addr),
    .bw_data     (bw_data),
    .sec_first   (sec_first),
    .sec_last    (sec_last),
    .sec_stream  (sec_stream),
    .sec_tag     (sec_tag),
    .sec_prbs    (sec_prbs),
    .sec_online  (sec_online)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = 4'd0;

endmodule
