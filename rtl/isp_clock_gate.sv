// Clock gate wrapper around the kit's integrated clock gating cell

module isp_clock_gate import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_q;
  logic cell_enable;

  // The enable register resets to open so that a reset reaches every flop behind the gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable;
    end
  end

  assign cell_enable = enable_q | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(cell_enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
