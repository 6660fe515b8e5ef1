// A statement that the check cannot read, which must not pass uncounted

module unreadable_statement (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  always @(a) force n1 = 1'b0;
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(y));
endmodule
