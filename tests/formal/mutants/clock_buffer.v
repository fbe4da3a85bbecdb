// function of the kit's clock root buffer, as the kit's Liberty states it
module BUFx4_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule
