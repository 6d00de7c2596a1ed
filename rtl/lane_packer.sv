// ---------------------------------------------------------------------------
// lane_packer.sv: PRB to 256-bit word packer
// ---------------------------------------------------------------------------

module lane_packer
  import txs_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,

  input  logic      prb_valid,
  input  prb_t      prb,

  output logic      flush_pending,
  output logic      out_valid,
  output wq_entry_t out_entry
);

  // The clock of this unit only runs while the output register can be
  // loaded, so every edge either loads a word or empties the register.

  // ---------------------------------------------------------------------------
  // Section state
  // ---------------------------------------------------------------------------

  // Bytes 0 to 4 * fill - 1 of the open word are held in held_bytes.
  logic [2:0]          fill;
  logic [7:0]          addr;
  logic [8:0]          prb_count;
  logic [PRB_BITS-1:0] held_bytes;
  logic [1:0]          stream;
  logic [3:0]          tag;

  logic [2:0]          base_fill;
  logic [7:0]          base_addr;
  logic [8:0]          base_count;
  logic [PRB_BITS-1:0] base_held;

  assign base_fill  = prb.first ? 3'd0 : fill;
  assign base_addr  = prb.first ? 8'd0 : addr;
  assign base_count = prb.first ? 9'd0 : prb_count;
  assign base_held  = prb.first ? '0 : held_bytes;

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  logic [447:0] window;
  logic         complete;
  logic         exact;
  logic         take;

  assign window   = {224'd0, base_held} | ({224'd0, prb.bytes} << (32 * base_fill));
  assign complete = base_fill != 3'd0;
  assign exact    = base_fill == 3'd1;
  assign take     = prb_valid & ~flush_pending;

  always_ff @(posedge clk) begin
    if (take) begin
      prb_count <= base_count + 9'd1;
      stream    <= prb.stream;
      tag       <= prb.tag;
    end

    if (take && complete) begin
      fill       <= base_fill - 3'd1;
      addr       <= base_addr + 8'd1;
      held_bytes <= {32'd0, window[447:256]};
    end else if (take) begin
      fill       <= 3'd7;
      addr       <= base_addr;
      held_bytes <= window[PRB_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      out_valid     <= 1'b1;
      flush_pending <= 1'b0;
    end else begin
      out_valid     <= take & (complete | prb.last);
      flush_pending <= take & complete & ~exact & prb.last;
    end
  end

  // A last PRB that spills past a word boundary leaves a padded remainder,
  // which goes out on the next edge while the pipeline above is held.
  always_ff @(posedge clk) begin
    if (flush_pending) begin
      out_entry.data   <= {32'd0, held_bytes};
      out_entry.addr   <= addr;
      out_entry.first  <= 1'b0;
      out_entry.last   <= 1'b1;
      out_entry.stream <= stream;
      out_entry.tag    <= tag;
      out_entry.prbs   <= prb_count;
    end else if (take) begin
      out_entry.data   <= window[255:0];
      out_entry.addr   <= base_addr;
      out_entry.first  <= base_addr == 8'd0;
      out_entry.last   <= prb.last & (exact | ~complete);
      out_entry.stream <= prb.stream;
      out_entry.tag    <= prb.tag;
      out_entry.prbs   <= base_count + {8'd0, exact | ~complete};
    end
  end

endmodule
