module mini (clk, div_clk, test_mode, scan_en, d, q, scan_in, scan_out);
 input clk;
 input div_clk;
 input test_mode;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_n;
 wire aclk;
 wire se;
 wire in0;
 wire in1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q1_buf;
 wire l0;
 wire l1;
 wire l2;
 wire out0;
 wire out1;
 wire spare_00_low;
 wire spare_00_q;

 INVx1_ASAP7_75t_R mode_inv (.A(test_mode), .Y(test_mode_n));
 AO22x2_ASAP7_75t_R aclk_mux (.A1(clk), .A2(test_mode), .B1(div_clk), .B2(test_mode_n), .Y(aclk));
 BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));

 AND2x2_ASAP7_75t_R scan_in_gate_0 (.A(scan_in[0]), .B(scan_en), .Y(in0));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(se), .SI(in0), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(se), .SI(q0), .QN(q1));
 BUFx2_ASAP7_75t_R q1_hold (.A(q1), .Y(q1_buf));
 SDFHx1_ASAP7_75t_R spare_00_flop (.CLK(clk), .D(spare_00_low), .SE(se), .SI(q1_buf), .QN(spare_00_q));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(q1), .SE(se), .SI(spare_00_q), .QN(q2));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk), .D(q2), .Q(l0));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(l0), .B(se), .Y(out0));

 AND2x2_ASAP7_75t_R scan_in_gate_1 (.A(scan_in[1]), .B(scan_en), .Y(in1));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(q2), .SE(se), .SI(in1), .QN(q3));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(se), .SI(q3), .QN(q4));
 DLLx1_ASAP7_75t_R lockup_1 (.CLK(clk), .D(q4), .Q(l1));
 SDFHx1_ASAP7_75t_R f5 (.CLK(aclk), .D(q4), .SE(se), .SI(l1), .QN(q5));
 DLLx1_ASAP7_75t_R lockup_2 (.CLK(aclk), .D(q5), .Q(l2));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(l2), .B(se), .Y(out1));

 TIELOx1_ASAP7_75t_R spare_00_tie_low (.L(spare_00_low));

 INVx1_ASAP7_75t_R q_inv (.A(q5), .Y(q));
 assign scan_out[0] = out0;
 assign scan_out[1] = out1;
endmodule
