// Clock gate cell model

// Behavioural stand-in for the kit's integrated clock gate, without its
// timing checks. The latch is open while the clock is low, so the gated edge
// takes the enable of the cycle before it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
