// ----------------------------------------------------------------------------
// xbar_reset_local.sv : per-unit copy of the block reset
// ----------------------------------------------------------------------------
module xbar_reset_local (
  input  logic clock_core,
  input  logic clock_div4,
  input  logic reset_release,
  output logic reset_local
);

  // --------------------------------------------------------------------------
  // Carry stages
  // --------------------------------------------------------------------------
  // Every copy has the same depth, so all units leave reset at the same
  // clk_div4 edge. The keep attribute stops synthesis from merging the copies
  // of different units back into one flop.
  (* keep *) logic carry_first;
  (* keep *) logic carry_second;

  (* keep *)
  always_ff @(posedge clock_core) begin
    carry_first  <= reset_release;
    carry_second <= carry_first;
  end

  // --------------------------------------------------------------------------
  // Domain reset
  // --------------------------------------------------------------------------
  // A clk_div4 flop changes only at an edge that all three domains share, so
  // it serves as the synchronous reset of the core, div2 and div4 logic alike.
  (* keep *)
  always_ff @(posedge clock_div4) begin
    reset_local <= !carry_second;
  end

endmodule
