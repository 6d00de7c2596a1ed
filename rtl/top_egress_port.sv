// ---------------------------------------------------------------------------
// top_egress_port.sv: egress AXI4-Stream port and skid buffer
// ---------------------------------------------------------------------------

module top_egress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // From the FIFO read
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic         in_last,
  input  logic [63:0]  in_keep,

  // Flush control
  input  logic         drain,
  input  logic         terminate,

  // Status
  output logic         head_valid,
  output logic         skid_valid,
  output logic         pop,
  output logic         open_after_pop,

  // Port
  output logic [511:0] egr_tdata,
  output logic [63:0]  egr_tkeep,
  output logic         egr_tvalid,
  output logic         egr_tlast,
  input  logic         egr_tready
);

  logic [511:0] skid_data;
  logic         skid_last;
  logic [63:0]  skid_keep;
  logic         accept;
  logic         head_free;
  logic         skid_to_head;
  logic         in_to_head;
  logic         in_to_skid;
  logic         terminator_to_head;
  logic         frame_open;

  // ---------------------------------------------------------------------------
  // Moves
  // ---------------------------------------------------------------------------

  // TVALID falls as the reset asserts, and the pop follows the retimed
  // reset alone. A beat popped between the two is cleared with it.
  assign egr_tvalid = head_valid && rst_n && port_rst_n;
  assign pop        = head_valid && rst_n && egr_tready;
  assign accept     = in_valid && !drain;
  assign head_free  = !head_valid || pop;

  assign skid_to_head       = head_free && skid_valid && !drain;
  assign in_to_head         = head_free && !(skid_valid && !drain) && accept;
  assign in_to_skid         = accept && !in_to_head && !(skid_valid && !skid_to_head);
  assign terminator_to_head = head_free && drain && terminate;

  // ---------------------------------------------------------------------------
  // Head register (drives the port)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      egr_tlast  <= 1'b0;
      egr_tkeep  <= '0;
    end else if (skid_to_head) begin
      head_valid <= 1'b1;
      egr_tlast  <= skid_last;
      egr_tkeep  <= skid_keep;
    end else if (in_to_head) begin
      head_valid <= 1'b1;
      egr_tlast  <= in_last;
      egr_tkeep  <= in_keep;
    end else if (terminator_to_head) begin
      head_valid <= 1'b1;
      egr_tlast  <= 1'b1;
      egr_tkeep  <= 64'd1;
    end else if (head_free) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_to_head) begin
      egr_tdata <= skid_data;
    end else if (in_to_head) begin
      egr_tdata <= in_data;
    end else if (terminator_to_head) begin
      egr_tdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || drain) begin
      skid_valid <= 1'b0;
    end else if (in_to_skid) begin
      skid_valid <= 1'b1;
    end else if (skid_to_head) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_to_skid) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_keep <= in_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Open frame at the MAC
  // ---------------------------------------------------------------------------

  assign open_after_pop = pop ? !egr_tlast : frame_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= open_after_pop;
    end
  end

endmodule
