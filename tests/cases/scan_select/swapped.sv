module cna_scan_select (
  input  logic scan_en,
  input  logic scan_data,
  input  logic functional,
  output logic data_out
);

  logic scan_en_n;

  INVx2_ASAP7_75t_R u_inv (
    .A(scan_en),
    .Y(scan_en_n)
  );

  // Built from cells, so that case analysis on scan_en cuts the unselected input in every mode. A mapped
  // mux may keep a consensus term through which the unselected input stays timed.
  AO22x2_ASAP7_75t_R u_cell (
    .A1(scan_data),
    .A2(scan_en_n),
    .B1(functional),
    .B2(scan_en),
    .Y(data_out)
  );

endmodule
