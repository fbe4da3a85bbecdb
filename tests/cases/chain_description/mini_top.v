module mini_top (clk, test_mode, scan_en, d, status, scan_in, scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input d;
 output status;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire se;
 wire se_n;
 wire in0;
 wire t0;
 wire t1;
 wire out0;
 wire feed_in0;
 wire feed_in0_buf;
 wire feed_in1;
 wire slice_out0;
 wire slice_out1;
 wire slice_q;
 wire fail_q0;
 wire fail_q1;
 wire fail0;
 wire fail1;
 wire pass1;
 wire hold1;
 wire any_fail;
 wire status_n;

 BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
 INVx1_ASAP7_75t_R se_inv (.A(scan_en), .Y(se_n));

 AND2x2_ASAP7_75t_R scan_in_gate_0 (.A(scan_in[0]), .B(scan_en), .Y(in0));
 SDFHx1_ASAP7_75t_R t_0 (.CLK(clk), .D(d), .SE(se), .SI(in0), .QN(t0));
 SDFHx1_ASAP7_75t_R t_1 (.CLK(clk), .D(t0), .SE(se), .SI(t0), .QN(t1));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(t1), .B(se), .Y(out0));

 AND2x2_ASAP7_75t_R scan_feed_in_gate_1 (.A(scan_in[1]), .B(scan_en), .Y(feed_in0));
 BUFx2_ASAP7_75t_R feed_in0_rebuffer (.A(feed_in0), .Y(feed_in0_buf));
 AND2x2_ASAP7_75t_R scan_feed_in_gate_2 (.A(scan_in[2]), .B(scan_en), .Y(feed_in1));

 mini u_slice_0 (.clk(clk), .div_clk(clk), .test_mode(test_mode), .scan_en(se), .d(t1), .q(slice_q),
   .scan_in({feed_in1, feed_in0_buf}), .scan_out({slice_out1, slice_out0}));

 // fail wires that carry the slice's scan outputs in shift, one as a mux, one as NAND gates
 DFFHQNx1_ASAP7_75t_R fail_0 (.CLK(clk), .D(slice_q), .QN(fail_q0));
 DFFHQNx1_ASAP7_75t_R fail_1 (.CLK(clk), .D(t1), .QN(fail_q1));
 AO22x2_ASAP7_75t_R fail_mux_0 (.A1(slice_out0), .A2(se), .B1(fail_q0), .B2(se_n), .Y(fail0));
 NAND2xp5_ASAP7_75t_R fail_pass_1 (.A(slice_out1), .B(se), .Y(pass1));
 NAND2xp5_ASAP7_75t_R fail_hold_1 (.A(fail_q1), .B(se_n), .Y(hold1));
 NAND2xp5_ASAP7_75t_R fail_mux_1 (.A(pass1), .B(hold1), .Y(fail1));
 OR2x2_ASAP7_75t_R fail_any (.A(fail0), .B(fail1), .Y(any_fail));
 DFFHQNx1_ASAP7_75t_R status_reg (.CLK(clk), .D(any_fail), .QN(status_n));
 INVx1_ASAP7_75t_R status_inv (.A(status_n), .Y(status));

 AND2x2_ASAP7_75t_R scan_feed_out_gate_1 (.A(fail0), .B(scan_en), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R scan_feed_out_gate_2 (.A(fail1), .B(scan_en), .Y(scan_out[2]));
 assign scan_out[0] = out0;
endmodule
