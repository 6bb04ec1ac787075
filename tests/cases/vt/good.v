// Clean netlist for 'make test-vt': RVT and LVT cells only, and an instance
// whose name (not its cell) mentions SLVT. scripts/check_vt.py must pass.
module vt_good (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_R u_no_SLVT_here (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(n3), .QN(y));
endmodule
