// ----------------------------------------------------------------------------
// xbar_crossbar.sv : 8x8 beat crossbar on the core clock
// ----------------------------------------------------------------------------
module xbar_crossbar (
  input  logic                  clk_core,
  input  logic                  clk_div2,
  input  logic                  clk_div4,
  input  logic                  reset_release,

  input  logic [7:0][31:0]      input_data,
  input  logic [7:0][2:0]       input_tag,

  input  logic [7:0]            select_valid,
  input  logic [7:0][2:0]       select_input,

  output logic [7:0][31:0]      output_data,
  output logic [7:0][2:0]       output_tag,
  output logic [7:0]            output_valid
);

  // The input registers sit at the ingresses and the output registers at the
  // egresses, so each end rebuilds its own reset and phase and no control net
  // runs along the block. Only the beats cross it, from an input register
  // through the output multiplexer to an output register.

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [34:0] input_beat [8];

  generate
    for (genvar i = 0; i < 8; i++) begin : g_input
      logic       reset_local;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] core_phase;
      /* verilator lint_on UNUSEDSIGNAL */
      logic       core_hold;

      xbar_reset_local u_reset_local (
        .clock_core    (clk_core),
        .clock_div4    (clk_div4),
        .reset_release (reset_release),
        .reset_local   (reset_local)
      );

      xbar_phase_local u_phase_local (
        .clock_core (clk_core),
        .clock_div2 (clk_div2),
        .clock_div4 (clk_div4),
        .reset      (reset_local),
        .core_phase (core_phase),
        .core_hold  (core_hold)
      );

      logic [34:0] beat_q;

      always_ff @(posedge clk_core) begin
        if (!core_hold) begin
          beat_q <= {input_tag[i], input_data[i]};
        end
      end

      assign input_beat[i] = beat_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output ports
  // --------------------------------------------------------------------------
  generate
    for (genvar o = 0; o < 8; o++) begin : g_output
      logic       reset_local;
      logic [1:0] core_phase;
      logic       core_hold;

      xbar_reset_local u_reset_local (
        .clock_core    (clk_core),
        .clock_div4    (clk_div4),
        .reset_release (reset_release),
        .reset_local   (reset_local)
      );

      xbar_phase_local u_phase_local (
        .clock_core (clk_core),
        .clock_div2 (clk_div2),
        .clock_div4 (clk_div4),
        .reset      (reset_local),
        .core_phase (core_phase),
        .core_hold  (core_hold)
      );

      // Slot quarter
      logic [1:0] slot_quarter;
      logic       load_select;

      always_ff @(posedge clk_core) begin
        if (reset_local) begin
          slot_quarter <= 2'd0;
        end
        else if (!core_hold && core_phase == 2'd3) begin
          slot_quarter <= slot_quarter + 2'd1;
        end
      end

      // The input register delays every beat by one cycle, so the selects for
      // a slot are taken at the end of slot cycle 3 and cover cycles 4 to 19.
      assign load_select = !core_hold && slot_quarter == 2'd0 && core_phase == 2'd3;

      // Select, registered on arrival
      // The arbiter changes a select at the end of div2 cycle 6 and the copy
      // here follows at the end of cycle 7, well before the load in the next
      // slot.
      logic       arrived_valid;
      logic [2:0] arrived_input;
      logic [7:0] select_onehot;

      always_ff @(posedge clk_div2) begin
        arrived_valid <= select_valid[o];
        arrived_input <= select_input[o];
      end

      always_ff @(posedge clk_core) begin
        if (reset_local) begin
          select_onehot <= 8'd0;
        end
        else if (load_select) begin
          select_onehot <= arrived_valid ? 8'd1 << arrived_input : 8'd0;
        end
      end

      // Multiplexer and output register
      logic [34:0] routed_beat;
      logic [34:0] output_beat;
      logic        valid_q;

      always_comb begin
        routed_beat = '0;
        for (int i = 0; i < 8; i++) begin
          routed_beat = routed_beat | ({35{select_onehot[i]}} & input_beat[i]);
        end
      end

      always_ff @(posedge clk_core) begin
        if (!core_hold) begin
          output_beat <= routed_beat;
        end
      end

      always_ff @(posedge clk_core) begin
        if (reset_local) begin
          valid_q <= 1'b0;
        end
        else if (!core_hold) begin
          valid_q <= |select_onehot;
        end
      end

      assign output_valid[o] = valid_q;
      assign output_data[o] = output_beat[31:0];
      assign output_tag[o]  = output_beat[34:32];
    end
  endgenerate

endmodule
