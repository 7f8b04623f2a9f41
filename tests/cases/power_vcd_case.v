// Dump reader case netlist

module power_vcd_case (clk, data, sel, out);
  input clk;
  input [3:0] data;
  input sel;
  output out;

  wire n1;
  wire n2;
  wire d;

  sky130_fd_sc_hd__nand2_1 u_nand (.A(data[0]), .B(data[1]), .Y(n1));
  sky130_fd_sc_hd__nor2_1 u_nor (.A(data[2]), .B(data[3]), .Y(n2));
  sky130_fd_sc_hd__mux2_1 u_mux (.A0(n1), .A1(n2), .S(sel), .X(d));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(d), .Q(out));
endmodule
