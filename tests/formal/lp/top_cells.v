// kit cells inside the top's units, as boxes; the units are boxes too, so these only let the sources elaborate
(* blackbox *)
module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);
endmodule

(* blackbox *)
module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
endmodule
