// ----------------------------------------------------------------------------
// xbar_port_idle.sv : idle detection and divided clock gates of one port
// ----------------------------------------------------------------------------
module xbar_port_idle (
  input  logic clk_core,
  input  logic clk_div2,
  input  logic clk_div4,
  input  logic div_align,
  input  logic due_div4,
  input  logic due_middle,
  input  logic reset_release,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic rx_peer_up,
  input  logic tx_peer_up,
  input  logic ingress_quiet,
  input  logic egress_quiet,
  input  logic output_down,

  output logic gated_div2,
  output logic gated_div4,
  output logic port_phase_div2,
  output logic port_phase_div4,
  output logic port_idle
);

  // Two slots of quiet before the gates close
  localparam logic [3:0] SETTLE = 4'd8;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic reset_local;

  xbar_reset_local u_reset_local (
    .clock_core    (clk_core),
    .clock_div4    (clk_div4),
    .reset_release (reset_release),
    .reset_local   (reset_local)
  );

  // --------------------------------------------------------------------------
  // Idle decision, div4
  // --------------------------------------------------------------------------
  // The gates change only at slot boundaries, so the gated branches miss a
  // whole number of slots and the slot counters behind them stay aligned.
  // The decision edge is the last clk_div4 edge of a slot.
  logic [1:0] quarter;
  logic [3:0] settle;
  logic       quiet;
  logic       enable_div4;
  logic       enable_div2;

  assign quiet = ingress_quiet & egress_quiet & output_down & ~rx_peer_up & ~tx_peer_up;

  always_ff @(posedge clk_div4) begin
    if (reset_local) begin
      quarter     <= 2'd0;
      settle      <= 4'd0;
      enable_div4 <= 1'b1;
    end
    else begin
      quarter <= quarter + 2'd1;
      if (!quiet) begin
        settle <= 4'd0;
      end
      else if (settle != SETTLE) begin
        settle <= settle + 4'd1;
      end
      if (quarter == 2'd2) begin
        enable_div4 <= !(quiet && settle == SETTLE);
      end
    end
  end

  // The div2 copy takes the new value at the div2 edge in the middle of the
  // last div4 cycle, so both branches change at the same slot boundary.
  always_ff @(posedge clk_div2) begin
    if (reset_local) begin
      enable_div2 <= 1'b1;
    end
    else begin
      enable_div2 <= enable_div4;
    end
  end

  assign port_idle = !enable_div4;

  // --------------------------------------------------------------------------
  // Gates
  // --------------------------------------------------------------------------
  // Each gate takes clk_core and the divider phase together with the port
  // enable, so one gate stands between the clock tree and a port register.
  // The unit gates of the port's egress take the same enables. The local
  // reset opens both gates in the cycle it rises, so the gated flops see the
  // reset at the same edges as the rest of the block.
  logic phase_div2;
  logic phase_div4;

  xbar_phase_enable u_phase (
    .clock_core (clk_core),
    .div_align  (div_align),
    .due_div4   (due_div4),
    .due_middle (due_middle),
    .scan_mode  (scan_mode),
    .phase_div2 (phase_div2),
    .phase_div4 (phase_div4)
  );

  assign port_phase_div2 = phase_div2 && (enable_div2 || reset_local);
  assign port_phase_div4 = phase_div4 && (enable_div4 || reset_local);

  xbar_clock_gate u_gate_div2 (
    .clock       (clk_core),
    .enable      (port_phase_div2),
    .test_enable (scan_en),
    .gated_clock (gated_div2)
  );

  xbar_clock_gate u_gate_div4 (
    .clock       (clk_core),
    .enable      (port_phase_div4),
    .test_enable (scan_en),
    .gated_clock (gated_div4)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic reset_seen;
  logic enable_before;

  always_ff @(posedge clk_div4) begin
    if (reset_local) begin
      reset_seen <= 1'b1;
    end
    enable_before <= enable_div4;
  end

  always_ff @(posedge clk_div4) begin
    if (!reset_local && reset_seen) begin
      assert (enable_div4 == enable_before || quarter == 2'd3)
        else $error("port gate moved inside a slot");
    end
  end

endmodule
