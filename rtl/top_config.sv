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
  input  logic              eth_port_rst_n,
  input  logic              eth_rst_n_sync,
  input  logic              core_rst_n_eth,

  // Configuration streams (eth)
  input  logic [63:0]       cfg_in_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        cfg_in_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input  logic [7:0]        sec_online,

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

  logic        test_enable;
  logic        core_running;
  logic        flush_request;
  logic        flush_busy;
  logic        handshake_rst_n;
  logic        decoder_clk;
  logic        decoder_enable;
  logic        registers_clk;
  logic        registers_enable;
  logic        request_toggle;
  logic [1:0]  request_kind;
  logic [9:0]  request_address;
  logic [63:0] request_data;
  logic        acknowledge_toggle;
  logic [1:0]  response_status;
  logic [63:0] response_data;

  assign test_enable = scan_mode || scan_en;

  // ---------------------------------------------------------------------------
  // Paired resets
  // ---------------------------------------------------------------------------

  // The core end of the handshake is held in reset by either raw reset and
  // by the eth side until it has flushed after a core reset. The registers
  // themselves follow the core reset alone.
  lib_reset_sync u_handshake_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n && eth_rst_n && !flush_busy),
    .rst_n  (handshake_rst_n)
  );

  // The request port closes in the cycle the core reset asserts, through
  // core_rst_n_eth. The flush logic takes a plain synchronized copy of it,
  // because its state must not see an asynchronous edge.
  lib_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_running_sync (
    .clk (eth_clk),
    .d   (core_rst_n_eth),
    .q   (core_running)
  );

  assign flush_request = !core_running;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  lib_clock_gate u_decoder_clock_gate (
    .clk         (eth_clk),
    .enable      (decoder_enable),
    .test_enable (test_enable),
    .gclk        (decoder_clk)
  );

  lib_clock_gate u_registers_clock_gate (
    .clk         (core_clk),
    .enable      (registers_enable),
    .test_enable (test_enable),
    .gclk        (registers_clk)
  );

  // ---------------------------------------------------------------------------
  // Eth side
  // ---------------------------------------------------------------------------

  // Request beats always carry eight bytes, so cfg_in_tkeep is not checked.
  top_config_decoder u_decoder (
    .clk                (eth_clk),
    .gated_clk          (decoder_clk),
    .rst_n              (eth_rst_n_sync),
    .port_rst_n         (eth_port_rst_n),
    .flush_request      (flush_request),
    .core_ready         (core_rst_n_eth),
    .flush_busy         (flush_busy),
    .clock_enable       (decoder_enable),
    .cfg_in_tdata       (cfg_in_tdata),
    .cfg_in_tvalid      (cfg_in_tvalid),
    .cfg_in_tlast       (cfg_in_tlast),
    .cfg_in_tready      (cfg_in_tready),
    .cfg_out_tdata      (cfg_out_tdata),
    .cfg_out_tkeep      (cfg_out_tkeep),
    .cfg_out_tvalid     (cfg_out_tvalid),
    .cfg_out_tlast      (cfg_out_tlast),
    .cfg_out_tready     (cfg_out_tready),
    .request_toggle     (request_toggle),
    .request_kind       (request_kind),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_status    (response_status),
    .response_data      (response_data)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  top_config_registers u_registers (
    .core_clk            (core_clk),
    .clk                 (registers_clk),
    .rst_n               (core_rst_n_sync),
    .handshake_rst_n     (handshake_rst_n),
    .clock_enable        (registers_enable),
    .request_toggle      (request_toggle),
    .request_kind        (request_kind),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_status     (response_status),
    .response_data       (response_data),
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
    .cnt_strobe_overflow (cnt_strobe_overflow)
  );

endmodule
