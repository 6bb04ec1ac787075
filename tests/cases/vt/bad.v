// Deliberately bad netlist for 'make test-vt': two SLVT cells among RVT and
// LVT ones. scripts/check_vt.py must fail on it (exit 1).
module vt_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv_slvt (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL \q_reg[0] (.CLK(clk), .D(n3), .QN(y));
endmodule
