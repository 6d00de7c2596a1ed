// ---------------------------------------------------------------------------
// lane_wq.sv: write queue storage and lane-side pointer
// ---------------------------------------------------------------------------

module lane_wq
  import txs_pkg::*;
#(
  parameter int DEPTH = WQ_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  push,
  input  wq_entry_t             push_entry,
  output logic                  full,

  input  logic [3:0]            read_gray,
  output logic [3:0]            write_gray,
  output wq_entry_t [DEPTH-1:0] entries
);

  localparam int POSITIONS = 2 * DEPTH;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic [3:0] write_position;
  logic [3:0] next_position;
  logic [2:0] write_index;
  logic [2:0] next_index;

  assign next_position = write_position == 4'(POSITIONS - 1) ? 4'd0 : write_position + 4'd1;
  assign next_index    = write_index == 3'(DEPTH - 1) ? 3'd0 : write_index + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= 4'd0;
      write_index    <= 3'd0;
      write_gray     <= wq_gray(DEPTH, 4'd0);
    end else if (push) begin
      write_position <= next_position;
      write_index    <= next_index;
      write_gray     <= wq_gray(DEPTH, next_position);
    end
  end

  // ---------------------------------------------------------------------------
  // Full flag
  // ---------------------------------------------------------------------------

  logic [3:0] read_gray_sync;
  logic [3:0] read_position;
  logic [3:0] position_after;
  logic [3:0] distance;

  lib_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_position  = wq_position(DEPTH, read_gray_sync);
  assign position_after = push ? next_position : write_position;
  assign distance       = position_after >= read_position ? position_after - read_position
                                                          : position_after + 4'(POSITIONS) - read_position;

  // The synchronized read pointer lags, so the flag can only be late to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= distance == 4'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Each entry has its own clock gate, which is also its write enable. The
  // control fields are cleared in reset because the bank port copies the
  // head in every cycle, and its section flags must be known after reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic      entry_clk;
    wq_entry_t storage;

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (push && write_index == 3'(entry))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage.data <= push_entry.data;
    end

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        storage.addr   <= 8'd0;
        storage.first  <= 1'b0;
        storage.last   <= 1'b0;
        storage.stream <= 2'd0;
        storage.tag    <= 4'd0;
        storage.prbs   <= 9'd0;
      end else begin
        storage.addr   <= push_entry.addr;
        storage.first  <= push_entry.first;
        storage.last   <= push_entry.last;
        storage.stream <= push_entry.stream;
        storage.tag    <= push_entry.tag;
        storage.prbs   <= push_entry.prbs;
      end
    end

    assign entries[entry] = storage;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic       gray_reset   = 1'b0;
  logic       gray_stepped = 1'b0;
  logic [3:0] gray_before;
  logic [3:0] gray_change;

  // Pointer history since its first reset
  always_ff @(posedge clk) begin
    gray_reset   <= gray_reset | ~rst_n;
    gray_stepped <= gray_reset & rst_n;
    gray_before  <= write_gray;
  end

  assign gray_change = write_gray ^ gray_before;

  // One bit a step, and only the codes of this depth
  always_ff @(posedge clk) begin
    if (gray_stepped) begin
      assert ((gray_change & (gray_change - 4'd1)) == 4'd0)
        else $error("write pointer steps from %b to %b", gray_before, write_gray);
    end
    if (gray_reset) begin
      assert (wq_position(DEPTH, write_gray) < 4'(POSITIONS))
        else $error("write pointer code %b is not one of the %0d codes of depth %0d", write_gray, POSITIONS, DEPTH);
    end
  end
`endif

endmodule
