// ---------------------------------------------------------------------------
// lane_gain_config.sv: stream gain copies and their crossing
// ---------------------------------------------------------------------------

module lane_gain_config
  import txs_pkg::*;
(
  // Core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_enable,
  input  logic                    pair_core_rst_n,
  input  logic                    cfg_wr,
  input  logic [1:0]              cfg_stream,
  input  logic [15:0]             cfg_gain,
  input  logic                    cfg_commit,
  output logic                    cfg_busy,

  // Lane side
  input  logic                    lane_clk,
  input  logic                    lane_rst_n,
  input  logic                    load,
  output logic                    pending,
  output logic                    commit_toggle,
  output logic [STREAMS-1:0][15:0] next_gains,
  output logic [STREAMS-1:0][15:0] gains
);

  // ---------------------------------------------------------------------------
  // Core side: input registers
  // ---------------------------------------------------------------------------

  logic        write_q;
  logic [1:0]  stream_q;
  logic [15:0] gain_q;
  logic        commit_q;

  always_ff @(posedge core_clk) begin
    if (!pair_core_rst_n) begin
      write_q  <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      write_q  <= cfg_wr;
      commit_q <= cfg_commit;
    end
  end

  always_ff @(posedge core_clk) begin
    stream_q <= cfg_stream;
    gain_q   <= cfg_gain;
  end

  // ---------------------------------------------------------------------------
  // Core side: inactive copy
  // ---------------------------------------------------------------------------

  // One clock gate per stream doubles as its write enable.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_next_gain
    logic        gain_clk;
    logic [15:0] gain_value;

    lib_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (~core_rst_n | (write_q && stream_q == 2'(stream))),
      .test_enable (test_enable),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (!core_rst_n) begin
        gain_value <= GAIN_ONE;
      end else begin
        gain_value <= gain_q;
      end
    end

    assign next_gains[stream] = gain_value;
  end

  // ---------------------------------------------------------------------------
  // Core side: request toggle and busy
  // ---------------------------------------------------------------------------

  logic request;
  logic request_next;
  logic acknowledge;
  logic acknowledge_sync;

  assign request_next = request ^ commit_q;

  // Busy is raised straight from the port so that it is high in the cycle
  // after the commit, before the toggle has moved.
  always_ff @(posedge core_clk) begin
    if (!pair_core_rst_n) begin
      request  <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      request  <= request_next;
      cfg_busy <= cfg_commit | (request_next ^ acknowledge_sync);
    end
  end

  lib_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Lane side: active gains
  // ---------------------------------------------------------------------------

  logic request_sync;

  lib_sync u_request_sync (
    .clk (lane_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign pending       = request_sync ^ acknowledge;
  assign commit_toggle = request_sync;

  // The inactive copy is held still from the commit until the acknowledge
  // returns, so it is stable whenever load is asserted.
  logic gains_clk;

  lib_clock_gate u_gains_gate (
    .clk         (lane_clk),
    .enable      (~lane_rst_n | load),
    .test_enable (test_enable),
    .gclk        (gains_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge gains_clk) begin
    if (!lane_rst_n) begin
      gains <= {STREAMS{GAIN_ONE}};
    end else begin
      gains <= next_gains;
    end
  end

endmodule
