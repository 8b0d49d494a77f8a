// ----------------------------------------------------------------------------
// xbar_reset.sv : reset synchronizer and release of the three domains
// ----------------------------------------------------------------------------
module xbar_reset (
  input  logic       clock_root,
  input  logic       clock_core,
  input  logic       clock_div2,
  input  logic       clock_div4,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic [1:0] core_phase,
  input  logic       core_hold,
  output logic       reset_core,
  output logic       reset_div2,
  output logic       reset_div4
);

  // --------------------------------------------------------------------------
  // Pin synchronizer
  // --------------------------------------------------------------------------
  // The asynchronous clear is held off in scan mode so that both stages shift.
  logic clear_n;
  logic rst_n_synced;

  assign clear_n = rst_n || scan_mode;

  xbar_sync #(
    .ASYNC_RESET (1'b1)
  ) u_sync (
    .clock    (clock_root),
    .reset_n  (clear_n),
    .data_in  (1'b1),
    .data_out (rst_n_synced)
  );

  // --------------------------------------------------------------------------
  // Release at a clk_div4 edge
  // --------------------------------------------------------------------------
  // A non-hold core cycle with phase 3 ends at a clk_div4 edge, and a clk_div2
  // edge is a clk_div4 edge when the shown phase before it is 2 or 3.
  logic at_div4_edge;
  logic reset_release;

  assign at_div4_edge = core_phase == 2'd3 && !core_hold;

  always_ff @(posedge clock_core) begin
    if (at_div4_edge) begin
      reset_release <= rst_n_synced;
    end
  end

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  always_ff @(posedge clock_core) begin
    if (at_div4_edge) begin
      reset_core <= !reset_release;
    end
  end

  always_ff @(posedge clock_div2) begin
    if (core_phase[1]) begin
      reset_div2 <= !reset_release;
    end
  end

  always_ff @(posedge clock_div4) begin
    reset_div4 <= !reset_release;
  end

endmodule
