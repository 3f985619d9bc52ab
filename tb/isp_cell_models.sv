// Cell models that the generated models of the standard cells leave out

// Clock gates: the enable latch is open while the clock is low. Every size and
// Vt flavour has the same function, so each name wraps one model.
module isp_clock_gate_model (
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

`define ISP_CLOCK_GATE(NAME) \
  module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    isp_clock_gate_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
  endmodule

`ISP_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`ISP_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`ISP_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ISP_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`undef ISP_CLOCK_GATE

// Tap cell, no signal pins
module TAPCELL_ASAP7_75t_R;
endmodule
