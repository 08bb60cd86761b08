module mre_pipe (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (
    .A(a),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_second (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(n2),
    .QN(y)
  );
endmodule
