// ---------------------------------------------------------------------------
// lane_bank_port.sv: write queue read side and bank write port
// ---------------------------------------------------------------------------

module lane_bank_port
  import txs_pkg::*;
#(
  parameter int DEPTH = WQ_DEPTH
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  bank_rst_n,

  input  logic [3:0]            write_gray,
  input  wq_entry_t [DEPTH-1:0] entries,
  output logic [3:0]            read_gray,
  output logic                  busy,

  input  logic                  rel_valid,
  input  logic                  rel_bank,

  input  logic                  lane_online,

  output logic                  bw_valid,
  output logic                  bw_bank,
  output logic [7:0]            bw_addr,
  output logic [255:0]          bw_data,
  output logic                  sec_first,
  output logic                  sec_last,
  output logic [1:0]            sec_stream,
  output logic [3:0]            sec_tag,
  output logic [8:0]            sec_prbs,
  output logic                  sec_online
);

  localparam int POSITIONS = 2 * DEPTH;

  // ---------------------------------------------------------------------------
  // Queue head
  // ---------------------------------------------------------------------------

  logic [3:0] write_gray_sync;
  logic [3:0] read_position;
  logic [3:0] next_position;
  logic [2:0] read_index;
  logic [2:0] next_index;
  logic       empty;
  wq_entry_t  head;

  lib_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty         = write_gray_sync == read_gray;
  assign head          = entries[read_index];
  assign next_position = read_position == 4'(POSITIONS - 1) ? 4'd0 : read_position + 4'd1;
  assign next_index    = read_index == 3'(DEPTH - 1) ? 3'd0 : read_index + 3'd1;

  // ---------------------------------------------------------------------------
  // Bank free flags
  // ---------------------------------------------------------------------------

  // The pop decision reads the head's section flags through a one-hot copy
  // of the read index, to keep it off the select net of the 280 data bits.
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_bank;
  logic             head_first;
  logic             head_bank;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_flags
    assign entry_first[entry] = entries[entry].first;
    assign entry_bank[entry]  = entries[entry].stream[0];
  end

  assign head_first = |(read_select & entry_first);
  assign head_bank  = |(read_select & entry_bank);

  // Word 0 of a section waits for its bank, every later word follows it.
  logic [1:0] bank_free;
  logic [1:0] claim;
  logic [1:0] release_bank;
  logic       pop;

  assign pop          = rst_n & ~empty & (~head_first | bank_free[head_bank]);
  assign claim[0]     = pop & head_first & ~head_bank;
  assign claim[1]     = pop & head_first & head_bank;
  assign release_bank = {rel_valid & rel_bank, rel_valid & ~rel_bank};

  // Only a core reset sets the flags, because a lane reset leaves its banks
  // with the sequencer until they are released.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bank_free <= 2'b11;
    end else begin
      bank_free <= (bank_free & ~claim) | release_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and write port registers
  // ---------------------------------------------------------------------------

  // A beat that has left the queue is always delivered, even when a lane reset
  // asserts in its cycle: word 0 has already cleared its bank's free flag, and
  // only the sequencer's release of an occupied bank can set it again.
  logic bw_valid_q;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bw_valid_q <= 1'b0;
    end else begin
      bw_valid_q <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_position <= 4'd0;
      read_index    <= 3'd0;
      read_gray     <= wq_gray(DEPTH, 4'd0);
      read_select   <= DEPTH'(1);
    end else begin
      if (pop) begin
        read_position <= next_position;
        read_index    <= next_index;
        read_gray     <= wq_gray(DEPTH, next_position);
        read_select   <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // The word fields follow the head in every cycle and are qualified by
  // bw_valid, which spares an enable on 280 flops.
  always_ff @(posedge gated_clk) begin
    bw_bank    <= head.stream[0];
    bw_addr    <= head.addr;
    bw_data    <= head.data;
    sec_first  <= head.first;
    sec_last   <= head.last;
    sec_stream <= head.stream;
    sec_tag    <= head.tag;
    sec_prbs   <= head.prbs;
  end

  assign bw_valid = bw_valid_q & bank_rst_n;
  assign busy     = ~empty | bw_valid_q;

  // ---------------------------------------------------------------------------
  // Lane online flag
  // ---------------------------------------------------------------------------

  logic online_sync;

  lib_sync u_online_sync (
    .clk (clk),
    .d   (lane_online),
    .q   (online_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_online <= 1'b0;
    end else begin
      sec_online <= online_sync;
    end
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
  always_ff @(posedge gated_clk) begin
    gray_reset   <= gray_reset | ~rst_n;
    gray_stepped <= gray_reset & rst_n;
    gray_before  <= read_gray;
  end

  assign gray_change = read_gray ^ gray_before;

  // One bit a step, and only the codes of this depth
  always_ff @(posedge gated_clk) begin
    if (gray_stepped) begin
      assert ((gray_change & (gray_change - 4'd1)) == 4'd0)
        else $error("read pointer steps from %b to %b", gray_before, read_gray);
    end
    if (gray_reset) begin
      assert (wq_position(DEPTH, read_gray) < 4'(POSITIONS))
        else $error("read pointer code %b is not one of the %0d codes of depth %0d", read_gray, POSITIONS, DEPTH);
    end
  end
`endif

endmodule
