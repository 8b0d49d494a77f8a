// ----------------------------------------------------------------------------
// xbar_clock_mux.sv : scan clock select at the clock root
// ----------------------------------------------------------------------------
module xbar_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic root_clock
);

  logic functional_select;

  INVx2_ASAP7_75t_SL u_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1 (scan_clock),
    .A2 (scan_mode),
    .B1 (functional_clock),
    .B2 (functional_select),
    .Y  (root_clock)
  );

endmodule
