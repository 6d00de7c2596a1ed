// ---------------------------------------------------------------------------
// lib_fifo_ram.sv: two-clock 64x64 egress FIFO macro wrapper
// ---------------------------------------------------------------------------

module lib_fifo_ram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .rclk      (rclk),
    .wclk      (wclk),
    .rdata_out (rdata),
    .wen_in    (wen),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
