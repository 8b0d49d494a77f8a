// ----------------------------------------------------------------------------
// xbar_calendar_ram.sv : slot calendar macro
// ----------------------------------------------------------------------------
module xbar_calendar_ram (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
