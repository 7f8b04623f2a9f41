// Buffer slot of two macros

module slot_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_select,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1
);

  logic        write_enable0;
  logic        write_enable1;
  logic [8:0]  write_address0;
  logic [8:0]  write_address1;
  logic [31:0] write_data0;
  logic [31:0] write_data1;
  logic        write_clk0;
  logic        write_clk1;
  logic        read_clk0;
  logic        read_clk1;
  logic [31:0] macro_data0;
  logic [31:0] macro_data1;

  // Write registers, one per macro
  write_register u_write0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (write_select & ~write_word[9]),
    .address      (write_word[8:0]),
    .data         (write_data),
    .write_enable (write_enable0),
    .write_address(write_address0),
    .write_data   (write_data0)
  );

  write_register u_write1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (write_select & write_word[9]),
    .address      (write_word[8:0]),
    .data         (write_data),
    .write_enable (write_enable1),
    .write_address(write_address1),
    .write_data   (write_data1)
  );

  // Port clock gates
  clock_gate u_write_gate0 (
    .clk        (clk),
    .enable     (write_enable0),
    .test_enable(scan_en),
    .gated_clk  (write_clk0)
  );

  clock_gate u_write_gate1 (
    .clk        (clk),
    .enable     (write_enable1),
    .test_enable(scan_en),
    .gated_clk  (write_clk1)
  );

  clock_gate u_read_gate0 (
    .clk        (clk),
    .enable     (read_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (read_clk0)
  );

  clock_gate u_read_gate1 (
    .clk        (clk),
    .enable     (read_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (read_clk1)
  );

  // North macro, slot words 0 to 511
  sram_512x32 u_bank0 (
    .write_clk    (write_clk0),
    .write_enable (write_enable0),
    .write_address(write_address0),
    .write_data   (write_data0),
    .read_clk     (read_clk0),
    .read_enable  (read_enable[0]),
    .read_address (read_address),
    .read_data    (macro_data0)
  );

  // South macro, slot words 512 to 1023
  sram_512x32 u_bank1 (
    .write_clk    (write_clk1),
    .write_enable (write_enable1),
    .write_address(write_address1),
    .write_data   (write_data1),
    .read_clk     (read_clk1),
    .read_enable  (read_enable[1]),
    .read_address (read_address),
    .read_data    (macro_data1)
  );

  // Read registers at the macros' read edges
  read_register u_read0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_enable(read_enable[0]),
    .macro_data (macro_data0),
    .data       (read_data0)
  );

  read_register u_read1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_enable(read_enable[1]),
    .macro_data (macro_data1),
    .data       (read_data1)
  );

endmodule
