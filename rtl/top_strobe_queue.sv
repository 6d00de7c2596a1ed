// ---------------------------------------------------------------------------
// top_strobe_queue.sv: four-entry queue of symbol strobes
// ---------------------------------------------------------------------------

module top_strobe_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        strobe,
  input  logic [23:0] number,

  input  logic        pop,
  output logic        valid,
  output logic [23:0] head,

  output logic [15:0] overflow_count
);

  logic [23:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic        full;
  logic        push;
  logic        take;

  assign full = count[2];
  assign take = pop && valid;
  assign push = strobe && (!full || take);

  assign valid = count != 3'd0;
  assign head  = entry[read_index];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (take) begin
        read_index <= read_index + 2'd1;
      end
      if (push && !take) begin
        count <= count + 3'd1;
      end else if (take && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= number;
    end
  end

  // Overflow counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
    end else if (strobe && !push && overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

endmodule
