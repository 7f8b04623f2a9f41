// SRAM 512x32 behavioural model

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:511];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // Edge times of both ports, to find a read and a write of one word
  realtime     rise0_time;
  realtime     rise1_time;

  // Register port 0 inputs
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    rise0_time <= $realtime;
  end

  // Register port 1 inputs
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    rise1_time <= $realtime;
  end

  // Write and read port 0 at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // Read port 1 at the falling edge.
  // A read of the word that port 0 writes at the same edge is undefined in
  // the macro, so it returns inverted data here. Any record built from it
  // then fails its comparison.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q && rise0_time == rise1_time) begin
        dout1 <= ~mem[addr1_q];
      end
      else begin
        dout1 <= mem[addr1_q];
      end
    end
  end

endmodule
