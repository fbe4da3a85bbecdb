// functions of the two kit cells that the scan select instantiates, as the kit's Liberty states them
module INVx2_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
