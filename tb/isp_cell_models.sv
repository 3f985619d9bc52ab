// Cell models that the generated models of the standard cells leave out

// Clock gate: the enable latch is open while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Tap cell, no signal pins
module TAPCELL_ASAP7_75t_R;
endmodule
