module hold_stage (clk, d, q);
  input clk;
  input d;
  output q;
  sky130_fd_sc_hd__dfxtp_2 \q_reg[0] (.CLK(clk), .D(d), .Q(q));
endmodule

module cells_approved (clk, rst_n, en, a, b, y, rd);
  input clk, rst_n, en;
  input [1:0] a;
  input b;
  output y;
  output [31:0] rd;
  wire gclk, n1, n2, lo;
  sky130_fd_sc_hd__sdlclkp_4 u_gate (.CLK(clk), .GATE(en), .SCE(lo), .GCLK(gclk));
  sky130_fd_sc_hd__nand2_2 u_nand (.A(a[0]), .B(a[1]), .Y(n1));
  sky130_fd_sc_hd__a21oi_2 u_aoi (.A1(n1), .A2(b), .B1(a[0]), .Y(n2));
  sky130_fd_sc_hd__conb_1 u_tie (.LO(lo));
  hold_stage u_hold (.clk(gclk), .d(n2), .q(y));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_curve0 (.clk0(clk), .csb0(lo), .web0(lo), .wmask0(4'b0), .addr0(8'b0),
    .din0(32'b0), .dout0(), .clk1(clk), .csb1(lo), .addr1(8'b0), .dout1(rd));
endmodule
