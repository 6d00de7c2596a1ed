  // -------------------------------------------------------------------------
  // swapped_steps.sv: centred pointer codes with two steps exchanged
  // -------------------------------------------------------------------------

  // Positions 1 and 2 exchange their codes. Every code stays in the centred
  // sequence, but the steps from 0 to 1 and from 2 to 3 change two bits.
  function automatic logic [3:0] wq_gray(input int depth, input logic [3:0] position);
    logic [3:0] index;
    index = 4'(8 - depth) + (position == 4'd1 ? 4'd2 : position == 4'd2 ? 4'd1 : position);
    return index ^ (index >> 1);
  endfunction
