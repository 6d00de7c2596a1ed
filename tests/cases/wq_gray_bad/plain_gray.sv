  // -------------------------------------------------------------------------
  // plain_gray.sv: uncentred reflected Gray pointer codes
  // -------------------------------------------------------------------------

  // Position p is sent as the Gray code of p itself. At depth 6 the codes
  // leave the centred sequence and the wrap from 1110 to 0000 changes three
  // bits.
  function automatic logic [3:0] wq_gray(input int depth, input logic [3:0] position);
    return position ^ (position >> 1);
  endfunction
