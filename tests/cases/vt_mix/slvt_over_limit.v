module slvt_over_limit (a, y);
 input a;
 output y;

 BUFx2_ASAP7_75t_SL u_buf0 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_SL u_buf1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_SL u_buf3 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_SL u_buf4 (.A(n4),
    .Y(n5));
 BUFx2_ASAP7_75t_SL u_buf5 (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_SL u_buf6 (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_SL u_buf7 (.A(n7),
    .Y(n8));
 BUFx2_ASAP7_75t_R u_buf8 (.A(n8),
    .Y(n9));
 BUFx2_ASAP7_75t_R u_buf9 (.A(n9),
    .Y(n10));
 BUFx2_ASAP7_75t_R u_buf10 (.A(n10),
    .Y(n11));
 BUFx2_ASAP7_75t_R u_buf11 (.A(n11),
    .Y(n12));
 BUFx2_ASAP7_75t_R u_buf12 (.A(n12),
    .Y(n13));
 BUFx2_ASAP7_75t_R u_buf13 (.A(n13),
    .Y(n14));
 BUFx2_ASAP7_75t_R u_buf14 (.A(n14),
    .Y(n15));
 BUFx2_ASAP7_75t_R u_buf15 (.A(n15),
    .Y(n16));
 BUFx2_ASAP7_75t_L u_buf16 (.A(n16),
    .Y(n17));
 BUFx2_ASAP7_75t_L u_buf17 (.A(n17),
    .Y(n18));
 BUFx2_ASAP7_75t_L u_buf18 (.A(n18),
    .Y(n19));
 BUFx2_ASAP7_75t_L u_buf19 (.A(n19),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
