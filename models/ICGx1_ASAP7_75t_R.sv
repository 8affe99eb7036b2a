// Simulation model of the ASAP7 clock gate ICGx1_ASAP7_75t_R, written from its Liberty function

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  // Transparent while CLK is low, so the enable is held through the high phase
  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
