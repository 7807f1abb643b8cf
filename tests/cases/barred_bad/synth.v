// Netlist with the kit update's barred cells above 5% of its instances

module pauridia_spc (a, b, c, d, y, z);
  input a, b, c, d;
  output y, z;
  wire n1, n2, n3, n4, n5;

  sg13g2_a22oi_1 u_cell0 (.A1(a), .A2(b), .B1(c), .B2(d), .Y(n1));
  sg13g2_a221oi_1 u_cell1 (.A1(a), .A2(b), .B1(c), .B2(d), .C1(n1), .Y(n2));
  sg13g2_nand2_1 u_cell2 (.A(n1), .B(n2), .Y(n3));
  sg13g2_inv_1 u_cell3 (.A(n3), .Y(n4));
  sg13g2_nor2_1 u_cell4 (.A(n4), .B(a), .Y(n5));
  sg13g2_buf_1 u_cell5 (.A(n5), .X(y));
  sg13g2_dlygate4sd3_1 u_cell6 (.A(n4), .X(z));
endmodule
