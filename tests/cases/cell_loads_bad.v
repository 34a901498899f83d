module loads_case (a, b, clk, rst_n, y, q);
  input a;
  input b;
  input clk;
  input rst_n;
  output y;
  output q;

  wire a_n;
  wire spare;
  wire unused;
  wire tie;

  sg13g2_inv_1 u_invert (.A(a), .Y(a_n));
  sg13g2_nand2_1 u_nand (.A(a_n), .B(b), .Y(y));
  sg13g2_inv_1 u_spare (.A(a_n), .Y(spare));
  sg13g2_dfrbpq_1 u_register (.D(b), .CLK(clk), .RESET_B(rst_n), .Q(q));
  sg13g2_dfrbpq_1 u_dead_register (.D(a), .CLK(clk), .RESET_B(rst_n), .Q(unused));
  sg13g2_tielo u_tie (.L_LO(tie));
endmodule
