// ---------------------------------------------------------------------------
// lib_bank_ram.sv: section bank, 256 words of 256 bits
// ---------------------------------------------------------------------------

module lib_bank_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
