// ----------------------------------------------------------------------------
// xbar_phase_local.sv : core phase rebuilt from the divided clocks
// ----------------------------------------------------------------------------
module xbar_phase_local (
  input  logic       clock_core,
  input  logic       clock_div2,
  input  logic       clock_div4,
  input  logic       reset,
  output logic [1:0] core_phase,
  output logic       core_hold
);

  // --------------------------------------------------------------------------
  // Divided edge detection
  // --------------------------------------------------------------------------
  logic toggle_div2;
  logic toggle_div4;
  logic seen_div2;
  logic seen_div4;
  logic edge_div2;
  logic edge_div4;

  always_ff @(posedge clock_div2) begin
    if (reset) begin
      toggle_div2 <= 1'b0;
    end
    else begin
      toggle_div2 <= !toggle_div2;
    end
  end

  always_ff @(posedge clock_div4) begin
    if (reset) begin
      toggle_div4 <= 1'b0;
    end
    else begin
      toggle_div4 <= !toggle_div4;
    end
  end

  always_ff @(posedge clock_core) begin
    seen_div2 <= toggle_div2;
    seen_div4 <= toggle_div4;
  end

  assign edge_div2 = toggle_div2 != seen_div2;
  assign edge_div4 = toggle_div4 != seen_div4;

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------
  // A stretch holds phase 3 after its first cycle, so the phase of every core
  // cycle follows from the edge that started it and the phase before. Cycles
  // in reset show a held phase 3.
  logic [1:0] phase_before;

  always_ff @(posedge clock_core) begin
    if (reset) begin
      phase_before <= 2'd3;
    end
    else begin
      phase_before <= core_phase;
    end
  end

  always_comb begin
    if (edge_div2) begin
      core_phase = edge_div4 ? 2'd0 : 2'd2;
    end
    else begin
      core_phase = {phase_before[1], 1'b1};
    end
  end

  assign core_hold = !edge_div2 && phase_before == 2'd3;

endmodule
