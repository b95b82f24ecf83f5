// ----------------------------------------------------------------
// asap7_sequential.v    Zero-delay sequential cells for shift simulation
// ----------------------------------------------------------------

// The kit's models update Q from a UDP as soon as the clock rises, so a flop
// on a later clock buffer or gate can take its neighbour's new value and a
// chain loses a bit. These models assign on the nonblocking region instead.

`timescale 1ns / 10ps

// Flip-flops with scan
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Flip-flops
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
endmodule

// Latches
module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @*
    if (CLK)
      Q <= D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @*
    if (CLK)
      Q <= D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @*
    if (CLK)
      Q <= D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @*
    if (!CLK)
      Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @*
    if (!CLK)
      Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @*
    if (!CLK)
      Q <= D;
endmodule

// Clock gates
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
