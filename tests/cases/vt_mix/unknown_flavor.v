module unknown_flavor (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_R u_buf0 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_R u_buf1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buf2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_X u_buf3 (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
