// Bad input: chain 1 ends on no scan output.
// Chain 1 takes its functional data from chain 0's clock.
module chains (input clk_a, input clk_b, input scan_en, input scan_mode, input d,
               input [1:0] scan_in, output [1:0] scan_out);
  wire qa, qb, qb2, in0, in1, end0, end1;
  BUFx2_ASAP7_75t_R in_buf0 (.A(scan_in[0]), .Y(in0));
  BUFx2_ASAP7_75t_R in_buf1 (.A(scan_in[1]), .Y(in1));
  SDFHx1_ASAP7_75t_R flop_a (.CLK(clk_a), .D(d), .SE(scan_en), .SI(in0), .QN(qa));
  SDFHx1_ASAP7_75t_R flop_b (.CLK(clk_b), .D(qa), .SE(scan_en), .SI(in1), .QN(qb));
  SDFHx1_ASAP7_75t_R flop_b2 (.CLK(clk_b), .D(qb), .SE(scan_en), .SI(qb), .QN(qb2));
  AND2x2_ASAP7_75t_R gate0 (.A(qa), .B(scan_mode), .Y(end0));
  AND2x2_ASAP7_75t_R gate1 (.A(scan_mode), .B(scan_mode), .Y(end1));
  BUFx2_ASAP7_75t_R out_buf0 (.A(end0), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out_buf1 (.A(end1), .Y(scan_out[1]));
endmodule
