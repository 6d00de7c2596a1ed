// ---------------------------------------------------------------------------
// top_egress.sv: egress FIFO, eth read side and port
// ---------------------------------------------------------------------------

module top_egress (
  // Clocks and resets
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              eth_clk,
  input  logic              eth_rst_n,
  input  logic              eth_port_rst_n,
  input  logic              eth_rst_n_sync,
  input  logic              core_rst_n_eth,

  // FIFO write side (core)
  input  logic [7:0]        fifo_wen,
  input  logic [7:0][5:0]   fifo_waddr,
  input  logic [511:0]      fifo_wdata,
  input  logic [511:0]      fifo_wmask,
  input  logic [6:0]        fifo_wr_ptr,
  input  logic              frame_push,
  input  logic [13:0]       frame_len,
  output logic [6:0]        fifo_rd_ptr,
  output logic              egress_abort,

  // Egress port (eth)
  output logic [511:0]      egr_tdata,
  output logic [63:0]       egr_tkeep,
  output logic              egr_tvalid,
  output logic              egr_tlast,
  input  logic              egr_tready,

  // Scan
  input  logic              scan_en,
  input  logic              scan_mode
);

  logic         test_enable;
  logic         core_running;
  logic         flush_request;
  logic         flush_busy;
  logic         egress_rst_n;
  logic         store_clk;
  logic         reader_clk;
  logic         reader_enable;
  logic [6:0]   write_gray;
  logic [6:0]   read_gray;
  logic         ren;
  logic [5:0]   raddr;
  logic [511:0] rdata;
  logic         length_available;
  logic [13:0]  length_head;
  logic         length_writer_at_zero;
  logic         length_pop;
  logic         length_clear;
  logic         head_valid;
  logic         skid_valid;
  logic         pop;
  logic         open_after_pop;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_keep;
  logic         drain;
  logic         terminate;

  assign test_enable = scan_mode || scan_en;

  // ---------------------------------------------------------------------------
  // Paired resets
  // ---------------------------------------------------------------------------

  // The core side is held in reset by either raw reset and by the eth side
  // until it has flushed after a core reset.
  lib_reset_sync u_egress_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n && eth_rst_n && !flush_busy),
    .rst_n  (egress_rst_n)
  );

  assign egress_abort = !egress_rst_n;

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

  lib_clock_gate u_store_clock_gate (
    .clk         (core_clk),
    .enable      (!egress_rst_n || frame_push),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  lib_clock_gate u_reader_clock_gate (
    .clk         (eth_clk),
    .enable      (reader_enable),
    .test_enable (test_enable),
    .gclk        (reader_clk)
  );


  // ---------------------------------------------------------------------------
  // Word pointers (core side)
  // ---------------------------------------------------------------------------

  // The Gray copy is taken one cycle after the pointer, by which edge the
  // macros have stored every byte of the counted words.
  always_ff @(posedge core_clk) begin
    if (!egress_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= fifo_wr_ptr ^ (fifo_wr_ptr >> 1);
    end
  end

  top_egress_pointer_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk    (core_clk),
    .rst_n  (egress_rst_n),
    .gray   (read_gray),
    .binary (fifo_rd_ptr)
  );

  // ---------------------------------------------------------------------------
  // FIFO macros
  // ---------------------------------------------------------------------------

  // Each macro has its own write and read gates beside it, so that no gate
  // is copied to reach macros apart.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic write_clk;
    logic read_clk;

    lib_clock_gate u_write_clock_gate (
      .clk         (core_clk),
      .enable      (!egress_rst_n || (|fifo_wen)),
      .test_enable (test_enable),
      .gclk        (write_clk)
    );

    lib_clock_gate u_read_clock_gate (
      .clk         (eth_clk),
      .enable      (!eth_rst_n_sync || ren),
      .test_enable (test_enable),
      .gclk        (read_clk)
    );

    lib_fifo_ram u_fifo_ram (
      .wclk  (write_clk),
      .wen   (fifo_wen[m]),
      .waddr (fifo_waddr[m]),
      .wdata (fifo_wdata[64*m +: 64]),
      .wmask (fifo_wmask[64*m +: 64]),
      .rclk  (read_clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata[64*m +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Frame length queue
  // ---------------------------------------------------------------------------

  top_egress_length_queue u_length_queue (
    .core_clk       (core_clk),
    .core_store_clk (store_clk),
    .core_rst_n     (egress_rst_n),
    .push           (frame_push),
    .length         (frame_len),
    .eth_clk        (eth_clk),
    .eth_reader_clk (reader_clk),
    .eth_rst_n      (eth_rst_n_sync),
    .pop            (length_pop),
    .clear          (length_clear),
    .available      (length_available),
    .head           (length_head),
    .writer_at_zero (length_writer_at_zero)
  );

  // ---------------------------------------------------------------------------
  // Eth read side and port
  // ---------------------------------------------------------------------------

  top_egress_reader u_reader (
    .eth_clk               (eth_clk),
    .clk                   (reader_clk),
    .rst_n                 (eth_rst_n_sync),
    .flush_request         (flush_request),
    .flush_busy            (flush_busy),
    .clock_enable          (reader_enable),
    .write_gray            (write_gray),
    .read_gray             (read_gray),
    .ren                   (ren),
    .raddr                 (raddr),
    .length_available      (length_available),
    .length_head           (length_head),
    .length_writer_at_zero (length_writer_at_zero),
    .length_pop            (length_pop),
    .length_clear          (length_clear),
    .head_valid            (head_valid),
    .skid_valid            (skid_valid),
    .pop                   (pop),
    .open_after_pop        (open_after_pop),
    .out_valid             (out_valid),
    .out_last              (out_last),
    .out_keep              (out_keep),
    .drain                 (drain),
    .terminate             (terminate)
  );

  top_egress_port u_port (
    .clk            (reader_clk),
    .rst_n          (eth_rst_n_sync),
    .port_rst_n     (eth_port_rst_n),
    .in_valid       (out_valid),
    .in_data        (rdata),
    .in_last        (out_last),
    .in_keep        (out_keep),
    .drain          (drain),
    .terminate      (terminate),
    .head_valid     (head_valid),
    .skid_valid     (skid_valid),
    .pop            (pop),
    .open_after_pop (open_after_pop),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tvalid     (egr_tvalid),
    .egr_tlast      (egr_tlast),
    .egr_tready     (egr_tready)
  );


  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic       gray_reset   = 1'b0;
  logic       gray_stepped = 1'b0;
  logic [6:0] gray_before;
  logic [6:0] gray_change;

  // Pointer history since its first reset
  always_ff @(posedge core_clk) begin
    gray_reset   <= gray_reset | ~egress_rst_n;
    gray_stepped <= gray_reset & egress_rst_n;
    gray_before  <= write_gray;
  end

  assign gray_change = write_gray ^ gray_before;

  // One bit a step
  always_ff @(posedge core_clk) begin
    if (gray_stepped) begin
      assert ((gray_change & (gray_change - 7'd1)) == 7'd0)
        else $error("FIFO write pointer steps from %b to %b", gray_before, write_gray);
    end
  end
`endif

endmodule
