`timescale 1ns / 1ps

// integrated clock gate of the ASAP7 kit, from its Liberty statetable: the enable latch is open while CLK is
// low and takes ENA or SE, and GCLK is CLK and the latched enable
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// lockup latch of the kit, open while CLK is low
module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) Q = D;
  end

endmodule
