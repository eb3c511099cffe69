`timescale 1ns/1ps

// The kit's flop models switch QN in the same time step as the clock edge. Behind a buffered
// clock tree a flop whose clock arrives a few zero-time steps later then takes its neighbour's
// new value, and a chain measures one flop short. These models switch QN 20 ps after the edge.
// The clock gates are written here too because the kit has them in the same file as its flops.
`define SCAN_FLOP(name) \
module name (output reg QN, input D, SE, SI, CLK); \
  always @(posedge CLK) QN <= #0.020 !(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
