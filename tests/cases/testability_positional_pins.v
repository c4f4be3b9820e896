module bad_netlist(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q;
  NAND2x1_ASAP7_75t_R g1 (
    .Y(n1),
    .A(a),
    .B(b)
  );
  // positional connections are not read: the parser must stop here
  DFFHQNx1_ASAP7_75t_R q_reg (q, clk, n1);
  INVx1_ASAP7_75t_R g2 (
    .Y(y),
    .A(q)
  );
endmodule
