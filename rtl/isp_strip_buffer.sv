// Original samples of the current and the next strip, both bands of each, in two halves.

module isp_strip_buffer import isp_pkg::*; (
  input  logic clk,
  input  logic bc_valid,
  input  logic [1:0] bc_sel,
  input  logic bc_half,
  input  logic [2:0] bc_index,
  input  logic [127:0] bc_data,
  input  logic read,
  input  logic read_half,
  input  logic read_band,
  input  logic [1:0] read_beat,
  output logic [159:0] orig_sample
);

  // Storage: half, band (0 row, 1 column), bus beat
  logic [79:0] store [2][2][8];

  always_ff @(posedge clk) begin
    if (bc_valid && !bc_sel[1]) begin
      for (int s = 0; s < 8; s++) begin
        store[bc_half][bc_sel[0]][bc_index][10*s +: 10] <= bc_data[16*s +: 10];
      end
    end
  end

  // One strip beat is two bus beats
  always_ff @(posedge clk) begin
    if (read) begin
      orig_sample <= {store[read_half][read_band][{read_beat, 1'b1}], store[read_half][read_band][{read_beat, 1'b0}]};
    end
  end

endmodule
