// ---------------------------------------------------------------------------
// top_egress_length_queue.sv: frame length queue from core to eth
// ---------------------------------------------------------------------------

module top_egress_length_queue (
  // Core side
  input  logic        core_clk,
  input  logic        core_store_clk,
  input  logic        core_rst_n,
  input  logic        push,
  input  logic [13:0] length,

  // Eth side
  input  logic        eth_clk,
  input  logic        eth_reader_clk,
  input  logic        eth_rst_n,
  input  logic        pop,
  input  logic        clear,
  output logic        available,
  output logic [13:0] head,
  output logic        writer_at_zero
);

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // Every frame holds at least one word of the 64-word FIFO and is pushed
  // after the credit for its first word is taken, so 64 entries never
  // overflow and the queue needs no full flag.
  logic [13:0] entries [64];
  logic [6:0]  write_pointer;
  logic [6:0]  write_gray;

  always_ff @(posedge core_store_clk) begin
    if (push && core_rst_n) begin
      entries[write_pointer[5:0]] <= length;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // The Gray copy trails the pointer by one cycle, so an entry is stored
  // before the eth side can see it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Eth side
  // ---------------------------------------------------------------------------

  logic [6:0] write_pointer_sync;
  logic [6:0] read_pointer;

  top_egress_pointer_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk    (eth_clk),
    .rst_n  (eth_rst_n),
    .gray   (write_gray),
    .binary (write_pointer_sync)
  );

  always_ff @(posedge eth_reader_clk) begin
    if (!eth_rst_n || clear) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  assign available      = write_pointer_sync != read_pointer;
  assign head           = entries[read_pointer[5:0]];
  assign writer_at_zero = write_pointer_sync == 7'd0;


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
    gray_reset   <= gray_reset | ~core_rst_n;
    gray_stepped <= gray_reset & core_rst_n;
    gray_before  <= write_gray;
  end

  assign gray_change = write_gray ^ gray_before;

  // One bit a step
  always_ff @(posedge core_clk) begin
    if (gray_stepped) begin
      assert ((gray_change & (gray_change - 7'd1)) == 7'd0)
        else $error("length queue write pointer steps from %b to %b", gray_before, write_gray);
    end
  end
`endif

endmodule
