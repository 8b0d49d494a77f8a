// ----------------------------------------------------------------------------
// xbar_clock_buffer.sv : root clock buffer from the kit
// ----------------------------------------------------------------------------
module xbar_clock_buffer (
  input  logic clock,
  output logic buffered_clock
);

  BUFx12f_ASAP7_75t_SL u_buffer (
    .A (clock),
    .Y (buffered_clock)
  );

endmodule
