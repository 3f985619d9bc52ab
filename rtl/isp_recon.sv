// Reconstruction, SSE and the boundary line of a strip.
// The strip's prediction and original beats are kept by beat number until the inverse residual of
// that beat arrives. The reconstruction is registered together with the boundary samples it
// contains, so the boundary line leaves in the same cycle as the strip's last reconstruction beat.

module isp_recon import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic strip_go,
  input  logic [2:0] strip_log2_width,
  input  logic [2:0] strip_log2_height,
  input  logic strip_split,
  input  logic strip_odd,
  input  logic pred_valid,
  input  logic [1:0] pred_beat,
  input  logic [159:0] pred_sample,
  input  logic [159:0] orig_sample,
  input  logic inv_valid,
  input  logic [1:0] inv_beat,
  input  logic [255:0] inv_residual,
  output logic rec_valid,
  output logic [1:0] rec_beat,
  output logic [159:0] rec_sample,
  output logic sse_valid,
  output logic [23:0] sse_value,
  output logic bnd_valid,
  output logic [159:0] bnd_sample
);

  // Prediction and original beats of the strip
  logic [159:0] pred_store [4];
  logic [159:0] orig_store [4];

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      pred_store[pred_beat] <= pred_sample;
      orig_store[pred_beat] <= orig_sample;
    end
  end

  // Reconstruction
  logic [159:0] pred_read;
  logic [159:0] rec_next;

  assign pred_read = pred_store[inv_beat];

  for (genvar j = 0; j < 16; j++) begin : g_sample
    logic signed [16:0] sum;

    assign sum = 17'(signed'({1'b0, pred_read[10*j +: 10]})) + 17'(signed'(inv_residual[16*j +: 16]));

    always_comb begin
      if (sum < 0) begin
        rec_next[10*j +: 10] = '0;
      end else if (sum > 17'sd1023) begin
        rec_next[10*j +: 10] = 10'd1023;
      end else begin
        rec_next[10*j +: 10] = sum[9:0];
      end
    end
  end

  // Distortion per sample, registered beside the reconstruction
  logic [159:0] orig_read;
  logic [159:0] error_next;
  logic [159:0] error_magnitude;

  assign orig_read = orig_store[inv_beat];

  for (genvar j = 0; j < 16; j++) begin : g_error
    logic signed [10:0] difference;

    assign difference = signed'({1'b0, orig_read[10*j +: 10]}) - signed'({1'b0, rec_next[10*j +: 10]});
    assign error_next[10*j +: 10] = difference[10] ? 10'(-difference) : difference[9:0];
  end

  always_ff @(posedge clk) begin
    if (inv_valid) begin
      rec_sample <= rec_next;
      rec_beat <= inv_beat;
      error_magnitude <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= inv_valid;
    end
  end

  // SSE of each reconstruction beat, in quarters then whole
  logic [21:0] quarter_next [4];
  logic [21:0] quarter [4];
  logic quarter_valid;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_next[q] = '0;
      for (int j = 4 * q; j < 4 * q + 4; j++) begin
        logic [9:0] magnitude;
        logic [19:0] square;

        magnitude = error_magnitude[10*j +: 10];
        square = magnitude * magnitude;
        quarter_next[q] = quarter_next[q] + 22'(square);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      quarter <= quarter_next;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      sse_value <= 24'(quarter[0]) + 24'(quarter[1]) + 24'(quarter[2]) + 24'(quarter[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_valid <= 1'b0;
      sse_valid <= 1'b0;
    end else begin
      quarter_valid <= rec_valid;
      sse_valid <= quarter_valid;
    end
  end

  // Beats of the strip seen so far
  logic [2:0] beats_seen;
  logic [2:0] strip_beats;
  logic last_beat;

  assign strip_beats = 3'(1) << (strip_log2_width + strip_log2_height - 3'd4);
  assign last_beat = inv_valid && beats_seen + 3'd1 == strip_beats;

  always_ff @(posedge clk) begin
    if (rst || strip_go) begin
      beats_seen <= '0;
    end else if (inv_valid) begin
      beats_seen <= beats_seen + 3'd1;
    end
  end

  // Boundary line, slot s is x of the last row or y of the last column
  logic narrow_first;
  logic [159:0] bnd_next;
  logic [15:0] bnd_load;

  assign narrow_first = strip_split && strip_log2_width == 3'd1 && !strip_odd;

  always_comb begin
    bnd_next = '0;
    bnd_load = '0;
    if (!strip_split) begin
      // Last row sits at the top end of the last beat
      for (int s = 0; s < 16; s++) begin
        case (strip_log2_width)
          3'd2: bnd_next[10*s +: 10] = rec_next[10*((12 + s) % 16) +: 10];
          3'd3: bnd_next[10*s +: 10] = rec_next[10*((8 + s) % 16) +: 10];
          default: bnd_next[10*s +: 10] = rec_next[10*s +: 10];
        endcase
      end
      if (inv_valid && inv_beat == 2'(strip_beats - 3'd1)) begin
        bnd_load = '1;
      end
    end else if (strip_log2_width == 3'd1) begin
      // Two samples a row, eight rows a beat
      for (int s = 0; s < 16; s++) begin
        bnd_next[10*s +: 10] = rec_next[10*(2 * (s % 8) + 1) +: 10];
        bnd_load[s] = inv_valid && inv_beat == 2'(s / 8);
      end
    end else begin
      // Four samples a row, four rows a beat
      for (int s = 0; s < 16; s++) begin
        bnd_next[10*s +: 10] = rec_next[10*(4 * (s % 4) + 3) +: 10];
        bnd_load[s] = inv_valid && inv_beat == 2'(s / 4);
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_boundary
    always_ff @(posedge clk) begin
      if (bnd_load[s]) begin
        bnd_sample[10*s +: 10] <= bnd_next[10*s +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_valid <= 1'b0;
    end else begin
      bnd_valid <= last_beat && !narrow_first;
    end
  end

endmodule
