// SRAM wrapper, 512 by 32

module sram_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes whole words, port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (write_clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(4'b1111),
    .addr0 (write_address),
    .din0  (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0 (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1  (read_clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule
