// Levels and reconstruction of the lane's working and best candidate.
// Bank select is the working bank and swaps on request. Level beats go to word k*B + b of the
// working bank and reconstruction beats to word 16 + k*B + b. A reconstruction beat that meets a
// level write is held for one cycle. Drain reads address the best bank and return two cycles later.

module isp_lane_store import isp_pkg::*; (
  input  logic clk_store,
  input  logic clk_core,
  input  logic rst,
  input  logic [1:0] strip_index,
  input  logic [1:0] strip_log2_beats,
  input  logic level_valid,
  input  logic [1:0] level_beat,
  input  logic [255:0] level_value,
  input  logic recon_valid,
  input  logic [1:0] recon_beat,
  input  logic [159:0] recon_sample,
  input  logic swap,
  input  logic drain_read,
  input  logic [5:0] drain_addr,
  output logic [255:0] drain_data
);

  // Working bank, on the lane clock so that a swap needs no gate lead
  logic working_bank;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      working_bank <= 1'b0;
    end else if (swap) begin
      working_bank <= !working_bank;
    end
  end

  // Word of a beat within the candidate
  logic [3:0] level_word;
  logic [3:0] recon_word;

  assign level_word = 4'(({2'b00, strip_index} << strip_log2_beats) | {2'b00, level_beat});
  assign recon_word = 4'(({2'b00, strip_index} << strip_log2_beats) | {2'b00, recon_beat});

  // Reconstruction hold
  logic hold_valid;
  logic [3:0] hold_word;
  logic [159:0] hold_sample;
  logic hold_load;

  assign hold_load = recon_valid && (level_valid || hold_valid);

  always_ff @(posedge clk_store) begin
    if (hold_load) begin
      hold_word <= recon_word;
      hold_sample <= recon_sample;
    end
  end

  always_ff @(posedge clk_store) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && level_valid);
    end
  end

  // Write port: levels first, then the held beat, then a new reconstruction beat
  logic write_enable;
  logic [5:0] write_address;
  logic [159:0] write_sample;
  logic [255:0] write_data;

  always_comb begin
    write_sample = recon_sample;
    write_address = {2'b01, recon_word};
    if (level_valid) begin
      write_address = {2'b00, level_word};
    end else if (hold_valid) begin
      write_address = {2'b01, hold_word};
    end
    if (hold_valid) begin
      write_sample = hold_sample;
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_write
    assign write_data[16*j +: 16] = level_valid ? level_value[16*j +: 16] : {6'b0, write_sample[10*j +: 10]};
  end

  assign write_enable = level_valid || hold_valid || recon_valid;

  // Banks
  logic [255:0] read_data [2];

  for (genvar i = 0; i < 2; i++) begin : u_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_enable && working_bank == 1'(i);
    assign bank_read = drain_read && working_bank != 1'(i);

    isp_sram_64x256 u_sram (
      .clk(clk_store),
      .ce(bank_write || bank_read),
      .we(bank_write),
      .addr(bank_write ? write_address : drain_addr),
      .wdata(write_data),
      .rdata(read_data[i])
    );
  end

  // Drain register next to the macros
  logic read_pending;
  logic read_bank;

  always_ff @(posedge clk_store) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= drain_read;
    end
  end

  always_ff @(posedge clk_store) begin
    if (drain_read) begin
      read_bank <= !working_bank;
    end
  end

  always_ff @(posedge clk_store) begin
    if (read_pending) begin
      drain_data <= read_data[read_bank];
    end
  end

endmodule
