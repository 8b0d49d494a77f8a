// ----------------------------------------------------------------------------
// xbar_phase_enable.sv : phase enables beside one group of clock gates
// ----------------------------------------------------------------------------
module xbar_phase_enable (
  input  logic clock_core,
  input  logic div_align,
  input  logic due_div4,
  input  logic due_middle,
  input  logic scan_mode,
  output logic phase_div2,
  output logic phase_div4
);

  // Each group of gates samples the align pulse and the counter's decode
  // itself, at the same edges as the clock generator's own registers, so the
  // enable path from these registers to the gates stays near the group. keep
  // stops synthesis from merging the copies.
  logic align_pulse;
  logic enable_div4;
  logic enable_middle;
  logic pass_div4;

  (* keep *)
  always_ff @(posedge clock_core) begin
    align_pulse   <= div_align;
    enable_div4   <= due_div4;
    enable_middle <= due_middle;
  end

  assign pass_div4  = enable_div4 && !align_pulse;
  assign phase_div4 = pass_div4 || scan_mode;
  assign phase_div2 = enable_middle || pass_div4 || scan_mode;

endmodule
