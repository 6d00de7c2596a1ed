// ---------------------------------------------------------------------------
// top_egress_reader.sv: egress FIFO read side and core-reset flush
// ---------------------------------------------------------------------------

module top_egress_reader (
  input  logic         eth_clk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_request,
  output logic         flush_busy,
  output logic         clock_enable,

  // Word pointers
  input  logic [6:0]   write_gray,
  output logic [6:0]   read_gray,

  // FIFO macros
  output logic         ren,
  output logic [5:0]   raddr,

  // Frame length queue
  input  logic         length_available,
  input  logic [13:0]  length_head,
  input  logic         length_writer_at_zero,
  output logic         length_pop,
  output logic         length_clear,

  // Port
  input  logic         head_valid,
  input  logic         skid_valid,
  input  logic         pop,
  input  logic         open_after_pop,
  output logic         out_valid,
  output logic         out_last,
  output logic [63:0]  out_keep,
  output logic         drain,
  output logic         terminate
);

  typedef enum logic [1:0] {
    NORMAL = 2'd0,
    DRAIN  = 2'd1,
    CLEAR  = 2'd2,
    DONE   = 2'd3
  } flush_state_t;

  flush_state_t state;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   read_pointer_next;
  logic         word_available;
  logic         in_frame;
  logic [7:0]   words_left;
  logic [5:0]   frame_tail;
  logic [7:0]   head_words;
  logic [1:0]   held;
  logic         space;
  logic         issue;
  logic         first_word;
  logic         last_word;
  logic [5:0]   tail;
  logic         clear;

  // ---------------------------------------------------------------------------
  // Write pointer crossing
  // ---------------------------------------------------------------------------

  top_egress_pointer_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk    (eth_clk),
    .rst_n  (rst_n),
    .gray   (write_gray),
    .binary (write_pointer)
  );

  assign word_available = write_pointer != read_pointer;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // Words held or in flight, less the one leaving the port now. The port
  // ready enters this sum in the same cycle so that two entries keep the
  // line rate with the read register in the loop.
  assign held  = 2'(head_valid) + 2'(skid_valid) + 2'(out_valid);
  assign space = (held < 2'd2) || (held == 2'd2 && pop);

  assign head_words = length_head[13:6] + 8'(length_head[5:0] != 6'd0);
  assign first_word = !in_frame;
  assign last_word  = first_word ? (head_words == 8'd1) : (words_left == 8'd1);
  assign tail       = first_word ? length_head[5:0] : frame_tail;

  assign issue = (state == NORMAL)
              && !flush_request
              && word_available
              && (in_frame || length_available)
              && space;

  assign ren        = issue;
  assign raddr      = read_pointer[5:0];
  assign length_pop = issue && first_word;

  assign read_pointer_next = read_pointer + 7'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Frame tracking
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_frame   <= 1'b0;
      words_left <= '0;
      frame_tail <= '0;
    end else if (issue) begin
      in_frame <= !last_word;
      if (first_word) begin
        words_left <= head_words - 8'd1;
        frame_tail <= length_head[5:0];
      end else begin
        words_left <= words_left - 8'd1;
      end
    end
  end

  // Read data valid one cycle after issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_keep  <= '0;
    end else begin
      out_valid <= issue;
      out_last  <= last_word;
      for (int i = 0; i < 64; i++) begin
        out_keep[i] <= !last_word || tail == 6'd0 || 6'(i) < tail;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core-reset flush
  // ---------------------------------------------------------------------------

  // A core reset keeps the eth side running. The beat on the port is
  // finished and an open frame gets a short closing beat with TLAST. The
  // pointers clear only once the core side shows zero, so both restart
  // together.
  assign drain        = state != NORMAL;
  assign terminate    = open_after_pop;
  assign clear        = state == CLEAR && write_pointer == 7'd0 && length_writer_at_zero;
  assign length_clear = clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NORMAL;
    end else begin
      case (state)
        NORMAL: begin
          if (flush_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if ((!head_valid || pop) && !open_after_pop) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (clear) begin
            state <= DONE;
          end
        end
        default: begin
          if (!flush_request) begin
            state <= NORMAL;
          end
        end
      endcase
    end
  end

  // Dedicated flop, since the flag asserts the core side's reset
  // synchronizer asynchronously and must not glitch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else if (state == NORMAL && flush_request) begin
      flush_busy <= 1'b1;
    end else if (clear) begin
      flush_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate enable
  // ---------------------------------------------------------------------------

  assign clock_enable = !rst_n
                     || flush_request
                     || state != NORMAL
                     || word_available
                     || head_valid
                     || skid_valid
                     || out_valid;


  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic       gray_reset   = 1'b0;
  logic       gray_stepped = 1'b0;
  logic [6:0] gray_before;
  logic [6:0] gray_change;

  // The flush returns the pointer to zero while the core side is held in
  // reset, so that edge is not a step.
  always_ff @(posedge clk) begin
    gray_reset   <= gray_reset | ~rst_n;
    gray_stepped <= gray_reset & rst_n & ~clear;
    gray_before  <= read_gray;
  end

  assign gray_change = read_gray ^ gray_before;

  // One bit a step
  always_ff @(posedge clk) begin
    if (gray_stepped) begin
      assert ((gray_change & (gray_change - 7'd1)) == 7'd0)
        else $error("FIFO read pointer steps from %b to %b", gray_before, read_gray);
    end
  end
`endif

endmodule
