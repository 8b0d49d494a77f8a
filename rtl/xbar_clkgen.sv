// ----------------------------------------------------------------------------
// xbar_clkgen.sv : root clock select and clock dividers
// ----------------------------------------------------------------------------
module xbar_clkgen (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       div_align,
  input  logic       reset_core,
  input  logic       align_clear,
  output logic       clock_root,
  output logic       clock_core,
  output logic       clock_div2,
  output logic       clock_div4,
  output logic       due_div4,
  output logic       due_middle,
  output logic       align_mismatch
);

  // --------------------------------------------------------------------------
  // Root select and core branch
  // --------------------------------------------------------------------------
  xbar_clock_mux u_mux (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .root_clock       (clock_root)
  );

  xbar_clock_buffer u_buffer_core (
    .clock          (clock_root),
    .buffered_clock (clock_core)
  );

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------
  // The counter is never reset, because a reset must not shorten a divided
  // period. An align pulse restarts it at 1 and withholds the div4 edge that
  // the old count would give next.
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       align_pulse;
  logic       enable_div4;
  logic       enable_middle;
  logic       pass_div2;
  logic       pass_div4;

  assign phase_next = align_pulse ? 2'd1 : phase + 2'd1;
  assign pass_div4  = enable_div4 && !align_pulse;
  assign pass_div2  = enable_middle || pass_div4;

  // --------------------------------------------------------------------------
  // Shown phase
  // --------------------------------------------------------------------------
  // The shown phase follows the divided edges alone, so every unit can rebuild
  // it from its own clocks. It counts up from 0 at a div4 edge and waits at 3
  // until the next one, and the div2 edge inside a period always comes two
  // core cycles after the div4 edge.
  logic [1:0] core_phase;
  logic [1:0] shown_next;

  always_comb begin
    if (pass_div2) begin
      shown_next = pass_div4 ? 2'd0 : 2'd2;
    end
    else begin
      shown_next = {core_phase[1], 1'b1};
    end
  end

  // The gate groups hold copies of align_pulse and the two enables, so keep
  // stops synthesis from taking these from a copy at the far end.
  (* keep *)
  always_ff @(posedge clock_core) begin
    align_pulse   <= div_align;
    phase         <= phase_next;
    core_phase    <= shown_next;
    enable_div4   <= due_div4;
    enable_middle <= due_middle;
  end

  // --------------------------------------------------------------------------
  // Phase enables and divided clock gates
  // --------------------------------------------------------------------------
  // Every divided register sits behind exactly one gate on the clk_core tree,
  // whose enable carries the phase. The gates take it from registers of
  // their own group, which sample the decode below and div_align at the same
  // edges as enable_div4, enable_middle and align_pulse. The layout copies
  // these two gates into each clock region, and each port's gates take the
  // phase from registers of the port. scan_mode opens every phase, so the
  // dividers are bypassed in test.
  logic phase_div2;
  logic phase_div4;

  assign due_div4   = phase_next == 2'd3;
  assign due_middle = shown_next == 2'd1;

  xbar_phase_enable u_phase (
    .clock_core (clock_core),
    .div_align  (div_align),
    .due_div4   (due_div4),
    .due_middle (due_middle),
    .scan_mode  (scan_mode),
    .phase_div2 (phase_div2),
    .phase_div4 (phase_div4)
  );

  xbar_clock_gate u_gate_div2 (
    .clock       (clock_core),
    .enable      (phase_div2),
    .test_enable (scan_en),
    .gated_clock (clock_div2)
  );

  xbar_clock_gate u_gate_div4 (
    .clock       (clock_core),
    .enable      (phase_div4),
    .test_enable (scan_en),
    .gated_clock (clock_div4)
  );

  // --------------------------------------------------------------------------
  // Align mismatch flag
  // --------------------------------------------------------------------------
  // align_clear is a clk_div2 register and stays high for two or more core
  // edges. The clear acts only at the first of them, where core_phase still
  // reads even, so a set at that edge or a later one is kept.
  logic clear_now;

  assign clear_now = align_clear && !core_phase[0];

  always_ff @(posedge clock_core) begin
    if (reset_core) begin
      align_mismatch <= 1'b0;
    end
    else if (align_pulse && core_phase != 2'd0) begin
      align_mismatch <= 1'b1;
    end
    else if (clear_now) begin
      align_mismatch <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Divided period checks
  // --------------------------------------------------------------------------
  // Spacing counts root edges since the last divided edge and saturates at 7.
  // Zero means that no divided edge has been seen yet.
  logic [2:0] div2_spacing;
  logic [2:0] div4_spacing;

  always_ff @(posedge clock_core) begin
    if (pass_div2) begin
      div2_spacing <= 3'd1;
    end
    else if (div2_spacing != 3'd0 && div2_spacing != 3'd7) begin
      div2_spacing <= div2_spacing + 3'd1;
    end

    if (pass_div4) begin
      div4_spacing <= 3'd1;
    end
    else if (div4_spacing != 3'd0 && div4_spacing != 3'd7) begin
      div4_spacing <= div4_spacing + 3'd1;
    end

    if (!scan_mode && pass_div2 && div2_spacing != 3'd0) begin
      assert (div2_spacing >= 3'd2);
    end

    if (!scan_mode && pass_div4 && div4_spacing != 3'd0) begin
      assert (div4_spacing >= 3'd4);
      assert (core_phase == 2'd3);
    end
  end

endmodule
