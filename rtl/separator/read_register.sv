// Macro read register

module read_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [31:0] macro_data,
  output logic [31:0] data
);

  logic pending_q;

  // Track the macro's address latch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= read_enable;
    end
  end

  // The macro drives its data after the falling edge, so this stage has half a cycle.
  always_ff @(posedge clk) begin
    if (pending_q) begin
      data <= macro_data;
    end
  end

endmodule
