module cells_removed (clk, en, d, a, y, q, z);
  input clk, en, d;
  input [3:0] a;
  output y, q, z;
  wire n1, n2, held;
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(d), .GATE(en), .Q(held));
  sky130_fd_sc_hd__a22o_2 u_ao22 (.A1(a[0]), .A2(a[1]), .B1(a[2]), .B2(a[3]), .X(n1));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(n1), .X(n2));
  sky130_fd_sc_hd__buf_1 u_buffer (.A(n2), .X(y));
  sky130_fd_sc_hd__a2bb2o_2 u_aobb (.A1_N(a[0]), .A2_N(a[1]), .B1(a[2]), .B2(a[3]), .X(z));
  sky130_fd_sc_hd__dfxtp_2 u_flop (.CLK(clk), .D(held), .Q(q));
endmodule
