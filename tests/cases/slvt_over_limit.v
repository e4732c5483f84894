// deliberate test bug: three of five cells are super-low threshold, over the 28% limit
module slvt_over_limit (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(y));
endmodule
