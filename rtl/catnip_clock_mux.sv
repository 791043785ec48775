module catnip_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // the chip's clock controller holds both clocks low while select changes,
  // so a plain and-or mux cannot glitch
  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(functional_clock),
    .A2(select_n),
    .B1(scan_clock),
    .B2(select),
    .Y(clock_out)
  );

endmodule
