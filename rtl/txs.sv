// ---------------------------------------------------------------------------
// txs.sv: transmit sequencer top level
// ---------------------------------------------------------------------------

module txs (
  // Core clock and symbol strobe
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          sym_strobe,
  input  logic [23:0]   sym_num,

  // Lane 0
  input  logic          lane0_clk,
  input  logic          lane0_rst_n,
  input  logic [31:0]   lane0_iq_tdata,
  input  logic [15:0]   lane0_iq_tuser,
  input  logic          lane0_iq_tvalid,
  input  logic          lane0_iq_tlast,
  output logic          lane0_iq_tready,

  // Lane 1
  input  logic          lane1_clk,
  input  logic          lane1_rst_n,
  input  logic [31:0]   lane1_iq_tdata,
  input  logic [15:0]   lane1_iq_tuser,
  input  logic          lane1_iq_tvalid,
  input  logic          lane1_iq_tlast,
  output logic          lane1_iq_tready,

  // Lane 2
  input  logic          lane2_clk,
  input  logic          lane2_rst_n,
  input  logic [31:0]   lane2_iq_tdata,
  input  logic [15:0]   lane2_iq_tuser,
  input  logic          lane2_iq_tvalid,
  input  logic          lane2_iq_tlast,
  output logic          lane2_iq_tready,

  // Lane 3
  input  logic          lane3_clk,
  input  logic          lane3_rst_n,
  input  logic [31:0]   lane3_iq_tdata,
  input  logic [15:0]   lane3_iq_tuser,
  input  logic          lane3_iq_tvalid,
  input  logic          lane3_iq_tlast,
  output logic          lane3_iq_tready,

  // Lane 4
  input  logic          lane4_clk,
  input  logic          lane4_rst_n,
  input  logic [31:0]   lane4_iq_tdata,
  input  logic [15:0]   lane4_iq_tuser,
  input  logic          lane4_iq_tvalid,
  input  logic          lane4_iq_tlast,
  output logic          lane4_iq_tready,

  // Lane 5
  input  logic          lane5_clk,
  input  logic          lane5_rst_n,
  input  logic [31:0]   lane5_iq_tdata,
  input  logic [15:0]   lane5_iq_tuser,
  input  logic          lane5_iq_tvalid,
  input  logic          lane5_iq_tlast,
  output logic          lane5_iq_tready,

  // Lane 6
  input  logic          lane6_clk,
  input  logic          lane6_rst_n,
  input  logic [31:0]   lane6_iq_tdata,
  input  logic [15:0]   lane6_iq_tuser,
  input  logic          lane6_iq_tvalid,
  input  logic          lane6_iq_tlast,
  output logic          lane6_iq_tready,

  // Lane 7
  input  logic          lane7_clk,
  input  logic          lane7_rst_n,
  input  logic [31:0]   lane7_iq_tdata,
  input  logic [15:0]   lane7_iq_tuser,
  input  logic          lane7_iq_tvalid,
  input  logic          lane7_iq_tlast,
  output logic          lane7_iq_tready,

  // Egress
  input  logic          eth_clk,
  input  logic          eth_rst_n,
  output logic [511:0]  egr_tdata,
  output logic [63:0]   egr_tkeep,
  output logic          egr_tvalid,
  output logic          egr_tlast,
  input  logic          egr_tready,

  // Configuration
  input  logic [63:0]   cfg_in_tdata,
  input  logic [7:0]    cfg_in_tkeep,
  input  logic          cfg_in_tvalid,
  input  logic          cfg_in_tlast,
  output logic          cfg_in_tready,
  output logic [63:0]   cfg_out_tdata,
  output logic [7:0]    cfg_out_tkeep,
  output logic          cfg_out_tvalid,
  output logic          cfg_out_tlast,
  input  logic          cfg_out_tready,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic eth_port_rst_n;
  logic eth_rst_n_sync;
  logic core_rst_n_eth;

  lib_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_n_sync)
  );

  // Eth ports close as eth_rst_n asserts. The eth side's own reset is
  // retimed from this copy, so the raw reset reaches one chain in eth_clk.
  lib_port_reset u_eth_port_reset (
    .clk    (eth_clk),
    .arst_n (eth_rst_n),
    .rst_n  (eth_port_rst_n)
  );

  lib_reset_sync u_eth_reset_sync (
    .clk    (eth_clk),
    .arst_n (eth_port_rst_n),
    .rst_n  (eth_rst_n_sync)
  );

  // Core reset seen on eth, asserted at once, for the request port and the
  // egress and configuration flush
  lib_port_reset u_core_reset_eth_sync (
    .clk    (eth_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_n_eth)
  );

  // ---------------------------------------------------------------------------
  // Symbol input registers
  // ---------------------------------------------------------------------------

  logic        sym_strobe_q;
  logic [23:0] sym_num_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      sym_strobe_q <= 1'b0;
    end else begin
      sym_strobe_q <= sym_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    sym_num_q <= sym_num;
  end

  // ---------------------------------------------------------------------------
  // Lane port arrays
  // ---------------------------------------------------------------------------

  logic [7:0]        lane_clk;
  logic [7:0]        lane_rst_n;
  logic [7:0][31:0]  lane_iq_tdata;
  logic [7:0][15:0]  lane_iq_tuser;
  logic [7:0]        lane_iq_tvalid;
  logic [7:0]        lane_iq_tlast;
  logic [7:0]        lane_iq_tready;

  assign lane_clk[0]       = lane0_clk;
  assign lane_clk[1]       = lane1_clk;
  assign lane_clk[2]       = lane2_clk;
  assign lane_clk[3]       = lane3_clk;
  assign lane_clk[4]       = lane4_clk;
  assign lane_clk[5]       = lane5_clk;
  assign lane_clk[6]       = lane6_clk;
  assign lane_clk[7]       = lane7_clk;

  assign lane_rst_n[0]     = lane0_rst_n;
  assign lane_rst_n[1]     = lane1_rst_n;
  assign lane_rst_n[2]     = lane2_rst_n;
  assign lane_rst_n[3]     = lane3_rst_n;
  assign lane_rst_n[4]     = lane4_rst_n;
  assign lane_rst_n[5]     = lane5_rst_n;
  assign lane_rst_n[6]     = lane6_rst_n;
  assign lane_rst_n[7]     = lane7_rst_n;

  assign lane_iq_tdata[0]  = lane0_iq_tdata;
  assign lane_iq_tdata[1]  = lane1_iq_tdata;
  assign lane_iq_tdata[2]  = lane2_iq_tdata;
  assign lane_iq_tdata[3]  = lane3_iq_tdata;
  assign lane_iq_tdata[4]  = lane4_iq_tdata;
  assign lane_iq_tdata[5]  = lane5_iq_tdata;
  assign lane_iq_tdata[6]  = lane6_iq_tdata;
  assign lane_iq_tdata[7]  = lane7_iq_tdata;

  assign lane_iq_tuser[0]  = lane0_iq_tuser;
  assign lane_iq_tuser[1]  = lane1_iq_tuser;
  assign lane_iq_tuser[2]  = lane2_iq_tuser;
  assign lane_iq_tuser[3]  = lane3_iq_tuser;
  assign lane_iq_tuser[4]  = lane4_iq_tuser;
  assign lane_iq_tuser[5]  = lane5_iq_tuser;
  assign lane_iq_tuser[6]  = lane6_iq_tuser;
  assign lane_iq_tuser[7]  = lane7_iq_tuser;

  assign lane_iq_tvalid[0] = lane0_iq_tvalid;
  assign lane_iq_tvalid[1] = lane1_iq_tvalid;
  assign lane_iq_tvalid[2] = lane2_iq_tvalid;
  assign lane_iq_tvalid[3] = lane3_iq_tvalid;
  assign lane_iq_tvalid[4] = lane4_iq_tvalid;
  assign lane_iq_tvalid[5] = lane5_iq_tvalid;
  assign lane_iq_tvalid[6] = lane6_iq_tvalid;
  assign lane_iq_tvalid[7] = lane7_iq_tvalid;

  assign lane_iq_tlast[0]  = lane0_iq_tlast;
  assign lane_iq_tlast[1]  = lane1_iq_tlast;
  assign lane_iq_tlast[2]  = lane2_iq_tlast;
  assign lane_iq_tlast[3]  = lane3_iq_tlast;
  assign lane_iq_tlast[4]  = lane4_iq_tlast;
  assign lane_iq_tlast[5]  = lane5_iq_tlast;
  assign lane_iq_tlast[6]  = lane6_iq_tlast;
  assign lane_iq_tlast[7]  = lane7_iq_tlast;

  assign lane0_iq_tready = lane_iq_tready[0];
  assign lane1_iq_tready = lane_iq_tready[1];
  assign lane2_iq_tready = lane_iq_tready[2];
  assign lane3_iq_tready = lane_iq_tready[3];
  assign lane4_iq_tready = lane_iq_tready[4];
  assign lane5_iq_tready = lane_iq_tready[5];
  assign lane6_iq_tready = lane_iq_tready[6];
  assign lane7_iq_tready = lane_iq_tready[7];

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [7:0]         bw_valid;
  logic [7:0]         bw_bank;
  logic [7:0][7:0]    bw_addr;
  logic [7:0][255:0]  bw_data;
  logic [7:0]         sec_first;
  logic [7:0]         sec_last;
  logic [7:0][1:0]    sec_stream;
  logic [7:0][3:0]    sec_tag;
  logic [7:0][8:0]    sec_prbs;
  logic [7:0]         sec_online;
  logic [7:0]         rel_valid;
  logic [7:0]         rel_bank;
  logic [7:0]         cfg_wr;
  logic [1:0]         cfg_stream;
  logic [15:0]        cfg_gain;
  logic [7:0]         cfg_commit;
  logic [7:0]         cfg_busy;
  logic [7:0][3:0]    lane_scan_out;

  txs_lane u_lane0 (
    .lane_clk   (lane_clk[0]),
    .lane_rst_n (lane_rst_n[0]),
    .iq_tdata   (lane_iq_tdata[0]),
    .iq_tuser   (lane_iq_tuser[0]),
    .iq_tvalid  (lane_iq_tvalid[0]),
    .iq_tlast   (lane_iq_tlast[0]),
    .iq_tready  (lane_iq_tready[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[0]),
    .bw_bank    (bw_bank[0]),
    .bw_addr    (bw_addr[0]),
    .bw_data    (bw_data[0]),
    .sec_first  (sec_first[0]),
    .sec_last   (sec_last[0]),
    .sec_stream (sec_stream[0]),
    .sec_tag    (sec_tag[0]),
    .sec_prbs   (sec_prbs[0]),
    .sec_online (sec_online[0]),
    .rel_valid  (rel_valid[0]),
    .rel_bank   (rel_bank[0]),
    .cfg_wr     (cfg_wr[0]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[0]),
    .cfg_busy   (cfg_busy[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (lane_scan_out[0])
  );

  txs_lane u_lane1 (
    .lane_clk   (lane_clk[1]),
    .lane_rst_n (lane_rst_n[1]),
    .iq_tdata   (lane_iq_tdata[1]),
    .iq_tuser   (lane_iq_tuser[1]),
    .iq_tvalid  (lane_iq_tvalid[1]),
    .iq_tlast   (lane_iq_tlast[1]),
    .iq_tready  (lane_iq_tready[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[1]),
    .bw_bank    (bw_bank[1]),
    .bw_addr    (bw_addr[1]),
    .bw_data    (bw_data[1]),
    .sec_first  (sec_first[1]),
    .sec_last   (sec_last[1]),
    .sec_stream (sec_stream[1]),
    .sec_tag    (sec_tag[1]),
    .sec_prbs   (sec_prbs[1]),
    .sec_online (sec_online[1]),
    .rel_valid  (rel_valid[1]),
    .rel_bank   (rel_bank[1]),
    .cfg_wr     (cfg_wr[1]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[1]),
    .cfg_busy   (cfg_busy[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (lane_scan_out[1])
  );

  txs_lane u_lane2 (
    .lane_clk   (lane_clk[2]),
    .lane_rst_n (lane_rst_n[2]),
    .iq_tdata   (lane_iq_tdata[2]),
    .iq_tuser   (lane_iq_tuser[2]),
    .iq_tvalid  (lane_iq_tvalid[2]),
    .iq_tlast   (lane_iq_tlast[2]),
    .iq_tready  (lane_iq_tready[2]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[2]),
    .bw_bank    (bw_bank[2]),
    .bw_addr    (bw_addr[2]),
    .bw_data    (bw_data[2]),
    .sec_first  (sec_first[2]),
    .sec_last   (sec_last[2]),
    .sec_stream (sec_stream[2]),
    .sec_tag    (sec_tag[2]),
    .sec_prbs   (sec_prbs[2]),
    .sec_online (sec_online[2]),
    .rel_valid  (rel_valid[2]),
    .rel_bank   (rel_bank[2]),
    .cfg_wr     (cfg_wr[2]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[2]),
    .cfg_busy   (cfg_busy[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (lane_scan_out[2])
  );

  txs_lane u_lane3 (
    .lane_clk   (lane_clk[3]),
    .lane_rst_n (lane_rst_n[3]),
    .iq_tdata   (lane_iq_tdata[3]),
    .iq_tuser   (lane_iq_tuser[3]),
    .iq_tvalid  (lane_iq_tvalid[3]),
    .iq_tlast   (lane_iq_tlast[3]),
    .iq_tready  (lane_iq_tready[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[3]),
    .bw_bank    (bw_bank[3]),
    .bw_addr    (bw_addr[3]),
    .bw_data    (bw_data[3]),
    .sec_first  (sec_first[3]),
    .sec_last   (sec_last[3]),
    .sec_stream (sec_stream[3]),
    .sec_tag    (sec_tag[3]),
    .sec_prbs   (sec_prbs[3]),
    .sec_online (sec_online[3]),
    .rel_valid  (rel_valid[3]),
    .rel_bank   (rel_bank[3]),
    .cfg_wr     (cfg_wr[3]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[3]),
    .cfg_busy   (cfg_busy[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (lane_scan_out[3])
  );

  txs_lane u_lane4 (
    .lane_clk   (lane_clk[4]),
    .lane_rst_n (lane_rst_n[4]),
    .iq_tdata   (lane_iq_tdata[4]),
    .iq_tuser   (lane_iq_tuser[4]),
    .iq_tvalid  (lane_iq_tvalid[4]),
    .iq_tlast   (lane_iq_tlast[4]),
    .iq_tready  (lane_iq_tready[4]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[4]),
    .bw_bank    (bw_bank[4]),
    .bw_addr    (bw_addr[4]),
    .bw_data    (bw_data[4]),
    .sec_first  (sec_first[4]),
    .sec_last   (sec_last[4]),
    .sec_stream (sec_stream[4]),
    .sec_tag    (sec_tag[4]),
    .sec_prbs   (sec_prbs[4]),
    .sec_online (sec_online[4]),
    .rel_valid  (rel_valid[4]),
    .rel_bank   (rel_bank[4]),
    .cfg_wr     (cfg_wr[4]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[4]),
    .cfg_busy   (cfg_busy[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (lane_scan_out[4])
  );

  txs_lane u_lane5 (
    .lane_clk   (lane_clk[5]),
    .lane_rst_n (lane_rst_n[5]),
    .iq_tdata   (lane_iq_tdata[5]),
    .iq_tuser   (lane_iq_tuser[5]),
    .iq_tvalid  (lane_iq_tvalid[5]),
    .iq_tlast   (lane_iq_tlast[5]),
    .iq_tready  (lane_iq_tready[5]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[5]),
    .bw_bank    (bw_bank[5]),
    .bw_addr    (bw_addr[5]),
    .bw_data    (bw_data[5]),
    .sec_first  (sec_first[5]),
    .sec_last   (sec_last[5]),
    .sec_stream (sec_stream[5]),
    .sec_tag    (sec_tag[5]),
    .sec_prbs   (sec_prbs[5]),
    .sec_online (sec_online[5]),
    .rel_valid  (rel_valid[5]),
    .rel_bank   (rel_bank[5]),
    .cfg_wr     (cfg_wr[5]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[5]),
    .cfg_busy   (cfg_busy[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (lane_scan_out[5])
  );

  txs_lane u_lane6 (
    .lane_clk   (lane_clk[6]),
    .lane_rst_n (lane_rst_n[6]),
    .iq_tdata   (lane_iq_tdata[6]),
    .iq_tuser   (lane_iq_tuser[6]),
    .iq_tvalid  (lane_iq_tvalid[6]),
    .iq_tlast   (lane_iq_tlast[6]),
    .iq_tready  (lane_iq_tready[6]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[6]),
    .bw_bank    (bw_bank[6]),
    .bw_addr    (bw_addr[6]),
    .bw_data    (bw_data[6]),
    .sec_first  (sec_first[6]),
    .sec_last   (sec_last[6]),
    .sec_stream (sec_stream[6]),
    .sec_tag    (sec_tag[6]),
    .sec_prbs   (sec_prbs[6]),
    .sec_online (sec_online[6]),
    .rel_valid  (rel_valid[6]),
    .rel_bank   (rel_bank[6]),
    .cfg_wr     (cfg_wr[6]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[6]),
    .cfg_busy   (cfg_busy[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (lane_scan_out[6])
  );

  txs_lane u_lane7 (
    .lane_clk   (lane_clk[7]),
    .lane_rst_n (lane_rst_n[7]),
    .iq_tdata   (lane_iq_tdata[7]),
    .iq_tuser   (lane_iq_tuser[7]),
    .iq_tvalid  (lane_iq_tvalid[7]),
    .iq_tlast   (lane_iq_tlast[7]),
    .iq_tready  (lane_iq_tready[7]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bw_valid   (bw_valid[7]),
    .bw_bank    (bw_bank[7]),
    .bw_addr    (bw_addr[7]),
    .bw_data    (bw_data[7]),
    .sec_first  (sec_first[7]),
    .sec_last   (sec_last[7]),
    .sec_stream (sec_stream[7]),
    .sec_tag    (sec_tag[7]),
    .sec_prbs   (sec_prbs[7]),
    .sec_online (sec_online[7]),
    .rel_valid  (rel_valid[7]),
    .rel_bank   (rel_bank[7]),
    .cfg_wr     (cfg_wr[7]),
    .cfg_stream (cfg_stream),
    .cfg_gain   (cfg_gain),
    .cfg_commit (cfg_commit[7]),
    .cfg_busy   (cfg_busy[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (lane_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------

  logic          commit_pending;
  logic [13:0]   next_mtu;
  logic [47:0]   next_dst_mac;
  logic [47:0]   next_src_mac;
  logic [15:0]   next_vlan_tci;
  logic [15:0]   next_overdue;
  logic          commit_take;
  logic          sched_page;
  logic          sched_wr_req;
  logic [6:0]    sched_wr_addr;
  logic [63:0]   sched_wr_data;
  logic          sched_wr_gnt;
  logic [15:0]   cnt_skipped;
  logic [15:0]   cnt_overdue;
  logic [15:0]   cnt_stale;
  logic [15:0]   cnt_aborted;
  logic [15:0]   cnt_strobe_overflow;
  logic [7:0]    fifo_wen;
  logic [7:0][5:0] fifo_waddr;
  logic [511:0]  fifo_wdata;
  logic [511:0]  fifo_wmask;
  logic [6:0]    fifo_wr_ptr;
  logic [6:0]    fifo_rd_ptr;
  logic          frame_push;
  logic [13:0]   frame_len;
  logic          egress_abort;

  top_core u_core (
    .core_clk            (core_clk),
    .core_rst_n_sync     (core_rst_n_sync),
    .bw_valid            (bw_valid),
    .bw_bank             (bw_bank),
    .bw_addr             (bw_addr),
    .bw_data             (bw_data),
    .sec_first           (sec_first),
    .sec_last            (sec_last),
    .sec_stream          (sec_stream),
    .sec_tag             (sec_tag),
    .sec_prbs            (sec_prbs),
    .sec_online          (sec_online),
    .rel_valid           (rel_valid),
    .rel_bank            (rel_bank),
    .sym_strobe          (sym_strobe_q),
    .sym_num             (sym_num_q),
    .commit_pending      (commit_pending),
    .next_mtu            (next_mtu),
    .next_dst_mac        (next_dst_mac),
    .next_src_mac        (next_src_mac),
    .next_vlan_tci       (next_vlan_tci),
    .next_overdue        (next_overdue),
    .commit_take         (commit_take),
    .sched_page          (sched_page),
    .sched_wr_req        (sched_wr_req),
    .sched_wr_addr       (sched_wr_addr),
    .sched_wr_data       (sched_wr_data),
    .sched_wr_gnt        (sched_wr_gnt),
    .cnt_skipped         (cnt_skipped),
    .cnt_overdue         (cnt_overdue),
    .cnt_stale           (cnt_stale),
    .cnt_aborted         (cnt_aborted),
    .cnt_strobe_overflow (cnt_strobe_overflow),
    .fifo_wen            (fifo_wen),
    .fifo_waddr          (fifo_waddr),
    .fifo_wdata          (fifo_wdata),
    .fifo_wmask          (fifo_wmask),
    .fifo_wr_ptr         (fifo_wr_ptr),
    .frame_push          (frame_push),
    .frame_len           (frame_len),
    .fifo_rd_ptr         (fifo_rd_ptr),
    .egress_abort        (egress_abort),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode)
  );

  // ---------------------------------------------------------------------------
  // Egress FIFO and port
  // ---------------------------------------------------------------------------

  top_egress u_egress (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .eth_clk         (eth_clk),
    .eth_rst_n       (eth_rst_n),
    .eth_port_rst_n  (eth_port_rst_n),
    .eth_rst_n_sync  (eth_rst_n_sync),
    .core_rst_n_eth  (core_rst_n_eth),
    .fifo_wen        (fifo_wen),
    .fifo_waddr      (fifo_waddr),
    .fifo_wdata      (fifo_wdata),
    .fifo_wmask      (fifo_wmask),
    .fifo_wr_ptr     (fifo_wr_ptr),
    .frame_push      (frame_push),
    .frame_len       (frame_len),
    .fifo_rd_ptr     (fifo_rd_ptr),
    .egress_abort    (egress_abort),
    .egr_tdata       (egr_tdata),
    .egr_tkeep       (egr_tkeep),
    .egr_tvalid      (egr_tvalid),
    .egr_tlast       (egr_tlast),
    .egr_tready      (egr_tready),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  top_config u_config (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_rst_n_sync     (core_rst_n_sync),
    .eth_clk             (eth_clk),
    .eth_rst_n           (eth_rst_n),
    .eth_port_rst_n      (eth_port_rst_n),
    .eth_rst_n_sync      (eth_rst_n_sync),
    .core_rst_n_eth      (core_rst_n_eth),
    .cfg_in_tdata        (cfg_in_tdata),
    .cfg_in_tkeep        (cfg_in_tkeep),
    .cfg_in_tvalid       (cfg_in_tvalid),
    .cfg_in_tlast        (cfg_in_tlast),
    .cfg_in_tready       (cfg_in_tready),
    .cfg_out_tdata       (cfg_out_tdata),
    .cfg_out_tkeep       (cfg_out_tkeep),
    .cfg_out_tvalid      (cfg_out_tvalid),
    .cfg_out_tlast       (cfg_out_tlast),
    .cfg_out_tready      (cfg_out_tready),
    .cfg_wr              (cfg_wr),
    .cfg_stream          (cfg_stream),
    .cfg_gain            (cfg_gain),
    .cfg_commit          (cfg_commit),
    .cfg_busy            (cfg_busy),
    .sec_online          (sec_online),
    .commit_pending      (commit_pending),
    .next_mtu            (next_mtu),
    .next_dst_mac        (next_dst_mac),
    .next_src_mac        (next_src_mac),
    .next_vlan_tci       (next_vlan_tci),
    .next_overdue        (next_overdue),
    .commit_take         (commit_take),
    .sched_page          (sched_page),
    .sched_wr_req        (sched_wr_req),
    .sched_wr_addr       (sched_wr_addr),
    .sched_wr_data       (sched_wr_data),
    .sched_wr_gnt        (sched_wr_gnt),
    .cnt_skipped         (cnt_skipped),
    .cnt_overdue         (cnt_overdue),
    .cnt_stale           (cnt_stale),
    .cnt_aborted         (cnt_aborted),
    .cnt_strobe_overflow (cnt_strobe_overflow),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains 32 to 35 are stitched in synthesis, so their
  // inputs are unused and their outputs read low in RTL.
  assign scan_out[31:0]  = lane_scan_out;
  assign scan_out[35:32] = '0;

endmodule
