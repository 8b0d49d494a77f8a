// ----------------------------------------------------------------------------
// xbar_crossbar.sv : 8x8 beat crossbar on the core clock
// ----------------------------------------------------------------------------
module xbar_crossbar (
  input  logic                  clk_core,
  input  logic                  reset_core,
  input  logic [1:0]            core_phase,
  input  logic                  core_hold,

  input  logic [7:0][31:0]      input_data,
  input  logic [7:0][2:0]       input_tag,

  input  logic [7:0]            select_valid,
  input  logic [7:0][2:0]       select_input,

  output logic [7:0][31:0]      output_data,
  output logic [7:0][2:0]       output_tag,
  output logic [7:0]            output_valid
);

  // --------------------------------------------------------------------------
  // Slot quarter
  // --------------------------------------------------------------------------
  logic [1:0] slot_quarter;
  logic       load_select;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      slot_quarter <= 2'd0;
    end
    else if (!core_hold && core_phase == 2'd3) begin
      slot_quarter <= slot_quarter + 2'd1;
    end
  end

  // The input register delays every beat by one cycle, so the selects for a
  // slot are taken at the end of slot cycle 3 and cover cycles 4 to 19.
  assign load_select = !core_hold && slot_quarter == 2'd0 && core_phase == 2'd3;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [34:0] input_beat [8];

  always_ff @(posedge clk_core) begin
    if (!core_hold) begin
      for (int i = 0; i < 8; i++) begin
        input_beat[i] <= {input_tag[i], input_data[i]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select register, one-hot per output
  // --------------------------------------------------------------------------
  logic [7:0] select_onehot [8];

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      for (int o = 0; o < 8; o++) begin
        select_onehot[o] <= 8'd0;
      end
    end
    else if (load_select) begin
      for (int o = 0; o < 8; o++) begin
        select_onehot[o] <= select_valid[o] ? 8'd1 << select_input[o] : 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output multiplexers
  // --------------------------------------------------------------------------
  logic [34:0] routed_beat [8];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      routed_beat[o] = '0;
      for (int i = 0; i < 8; i++) begin
        routed_beat[o] = routed_beat[o] | ({35{select_onehot[o][i]}} & input_beat[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [34:0] output_beat [8];

  always_ff @(posedge clk_core) begin
    if (!core_hold) begin
      for (int o = 0; o < 8; o++) begin
        output_beat[o] <= routed_beat[o];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      output_valid <= '0;
    end
    else if (!core_hold) begin
      for (int o = 0; o < 8; o++) begin
        output_valid[o] <= |select_onehot[o];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_data[o] = output_beat[o][31:0];
      output_tag[o]  = output_beat[o][34:32];
    end
  end

endmodule
