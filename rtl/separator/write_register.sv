// Macro write register

module write_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [8:0]  address,
  input  logic [31:0] data,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_address <= address;
      write_data <= data;
    end
  end

endmodule
