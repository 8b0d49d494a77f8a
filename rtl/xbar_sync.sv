// ----------------------------------------------------------------------------
// xbar_sync.sv : two-flop synchronizer
// ----------------------------------------------------------------------------
module xbar_sync #(
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  generate
    if (ASYNC_RESET) begin : g_async
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          first_stage  <= 1'b0;
          second_stage <= 1'b0;
        end
        else begin
          first_stage  <= data_in;
          second_stage <= first_stage;
        end
      end
    end
    else begin : g_plain
      always_ff @(posedge clock) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
      end
    end
  endgenerate

  assign data_out = second_stage;

endmodule
