// =====================================================================
// vt_share_good.v : netlist with 20% SLVT cells
// =====================================================================
module vsr_top (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L u_inv_0 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_L u_inv_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv_2 (.A(a), .Y(n2));
  INVx1_ASAP7_75t_L u_inv_3 (.A(a), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_4 (.A(a), .Y(n4));
  INVx1_ASAP7_75t_L u_inv_5 (.A(a), .Y(n5));
  INVx1_ASAP7_75t_L u_inv_6 (.A(a), .Y(n6));
  INVx1_ASAP7_75t_L u_inv_7 (.A(a), .Y(n7));
  INVx1_ASAP7_75t_SL u_inv_8 (.A(a), .Y(n8));
  INVx1_ASAP7_75t_SL u_inv_9 (.A(a), .Y(n9));
  TAPCELL_ASAP7_75t_SL u_tap ();
endmodule
