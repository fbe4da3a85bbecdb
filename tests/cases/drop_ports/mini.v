module mini (a,
    clk,
    y,
    scan_out);
 input a;
 input clk;
 output y;
 output scan_out;

 wire n_0;
 wire n_1;
 wire eco_n_1;
 wire spare_0_tie_low;
 wire spare_0_tie_high;

 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(n_0));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(eco_n_1),
    .QN(n_1));
 NAND2x1_ASAP7_75t_R spare_0_nand2 (.A(n_0),
    .B(n_1),
    .Y(eco_n_1));
 INVx1_ASAP7_75t_R spare_0_inverter (.A(spare_0_tie_low));
 SDFHx1_ASAP7_75t_R spare_0_flop (.CLK(spare_0_tie_low),
    .D(spare_0_tie_low),
    .SE(spare_0_tie_low),
    .SI(spare_0_tie_low));
 TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_tie_low));
 TIEHIx1_ASAP7_75t_R spare_0_tiehi (.H(spare_0_tie_high));
 BUFx2_ASAP7_75t_R u_out (.A(n_1),
    .Y(y));
 assign scan_out = n_1;
endmodule
