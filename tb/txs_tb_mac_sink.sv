// ---------------------------------------------------------------------------
// txs_tb_mac_sink.sv: egress MAC model with backpressure and checks
// ---------------------------------------------------------------------------

module txs_tb_mac_sink
  import txs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cut_window,
  input  logic         measure,
  input  int           ready_percent,
  input  logic         ready_hold,
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready,
  output int           frames,
  output int           frames_cut_seen,
  output int           frames_reset,
  output int           frame_gaps,
  output longint       span_beats,
  output longint       span_cycles,
  output real          last_beat_ns
);

  timeunit 1ns;
  timeprecision 1ps;

  byte unsigned frame [$];
  bit           open;
  logic [31:0]  lfsr;
  logic         stalled;
  logic [511:0] stalled_data;
  logic [63:0]  stalled_keep;
  logic         stalled_last;
  int           length;

  initial begin
    tready          = 1'b0;
    open            = 0;
    lfsr            = 32'h1d872b41;
    stalled         = 1'b0;
    frames          = 0;
    frames_cut_seen = 0;
    frames_reset    = 0;
    frame_gaps      = 0;
    span_beats      = 0;
    span_cycles     = 0;
    last_beat_ns    = 0.0;
  end

  always @(posedge clk) begin
    // MAC reset drops a partial frame
    if (!rst_n) begin
      if (tvalid) fail("egr_tvalid high while eth is in reset");
      if (open) frames_reset++;
      open = 0;
      frame.delete();
      stalled = 1'b0;
    end else begin
      // a stalled beat must stay on the port unchanged
      if (stalled && (!tvalid || tdata != stalled_data || tkeep != stalled_keep || tlast != stalled_last)) begin
        fail("egress beat changed or withdrawn before egr_tready");
      end
      stalled      = tvalid && !tready;
      stalled_data = tdata;
      stalled_keep = tkeep;
      stalled_last = tlast;

      // no idle cycle inside a frame
      if (open && tready && !tvalid) begin
        frame_gaps++;
        fail($sformatf("egr_tvalid low with egr_tready high after %0d bytes of a frame", frame.size()));
      end

      // line rate inside frames
      if (measure && (open || (tvalid && tready))) begin
        if (tready) span_cycles++;
        if (tvalid && tready) span_beats++;
      end

      if (tvalid && tready) begin
        last_beat_ns = $realtime;
        open = 1;
        if (!tlast && tkeep != '1) fail($sformatf("egress beat inside a frame has TKEEP %016h", tkeep));
        if (tkeep == '0 || ((tkeep + 64'd1) & tkeep) != '0) fail($sformatf("egress TKEEP %016h is not contiguous from byte 0", tkeep));
        for (int b = 0; b < 64; b++) if (tkeep[b]) frame.push_back(tdata[8 * b +: 8]);

        if (tlast) begin
          open = 0;
          frames++;
          // A core reset ends an open frame with one zero byte under TKEEP 1.
          if (!scoreboard_on) begin
            received_frames.push_back(frame);
          end else if (tkeep == 64'h1 && tdata == '0 && frame.size() > 1 && cut_window) begin
            void'(frame.pop_back());
            frames_cut_seen++;
            check_frame(frame, 1);
          end else begin
            length = HEADER + PRB_BYTES * ((frame.size() > 33 && frame[33] == 0) ? CARRIER : (frame.size() > 33 ? frame[33] : 0));
            if (frame.size() != length) fail($sformatf("egress frame of %0d bytes, its header gives %0d", frame.size(), length));
            check_frame(frame, 0);
          end
          frame.delete();
        end
      end
    end

    // ready pattern
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    #(DRIVE_SKEW);
    tready = !ready_hold && ((lfsr % 100) < 32'(ready_percent));
  end

endmodule
