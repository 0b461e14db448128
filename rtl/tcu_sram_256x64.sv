// One buffer bank of 256 words of 64 bits, on the kit's single-port macro.
module tcu_sram_256x64 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
