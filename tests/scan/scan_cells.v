// ----------------------------------------------------------------------------
// scan_cells.v : sequential cell and RAM models for scan shift
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Every flop and latch output changes 20 ps after its clock or data edge.
// The clock tree is built from zero-delay kit gates, so every clock pin sees
// an edge in the same time step, and the delay makes each flop sample its
// neighbour's old value however many buffers and gates its own clock passes.
`define CLOCK_TO_OUTPUT 0.020

// ============================================================================
// Flops and latches
// ============================================================================
// An edge to an unknown clock level makes the output unknown, so a clock
// gate that is not held open shows as X instead of passing a shift.
`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx; \
endmodule

`define RESET_FLOP(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= #(`CLOCK_TO_OUTPUT) 1'b1; \
    else if (!SETN) QN <= #(`CLOCK_TO_OUTPUT) 1'b0; \
    else QN <= #(`CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~D : 1'bx; \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~D : 1'bx; \
endmodule

`define LOW_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @(D or CLK) if (CLK !== 1'b1) Q <= #(`CLOCK_TO_OUTPUT) (CLK === 1'b0) ? D : 1'bx; \
endmodule

`define HIGH_LATCH(name) \
module name (output reg Q, input D, input CLK); \
  always @(D or CLK) if (CLK !== 1'b0) Q <= #(`CLOCK_TO_OUTPUT) (CLK === 1'b1) ? D : 1'bx; \
endmodule

// ============================================================================
// Clock gate
// ============================================================================
// No delay here, so gated and ungated clocks keep the same edge time.
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// ============================================================================
// RAM macros
// ============================================================================
// The RAMs hold no scan cells, so shift needs only their ports. Read data
// stays undriven.
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule

module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in,
                        input [31:0] wd_in, input clk, input ce_in);
endmodule

module fakeram_32x46 (output [45:0] rd_out, input [4:0] addr_in, input we_in,
                      input [45:0] wd_in, input clk, input ce_in);
endmodule
