module bad_netlist(clk, scan_en, a, b, y);
  input clk;
  input scan_en;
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
  // a latch open while the clock is high holds its shifted value in capture: the model refuses it
  DHLx1_ASAP7_75t_R lockup (
    .CLK(clk),
    .D(n1),
    .Q(q)
  );
  FILLER_ASAP7_75t_R fill_0 ();
  INVx1_ASAP7_75t_R g2 (
    .Y(y),
    .A(q)
  );
endmodule
