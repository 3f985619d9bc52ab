// Sample store: four 256x128 macros holding two regions, and the gather engine that sends
// the outer references and strip bands of a block on the broadcast bus.
// Each read cycle fills some of the eight slots of one bus beat from at most two words, one per
// macro of the region, so a beat takes one read cycle, or two or four where it spans more rows.
// Every macro input is registered beside the macro, so a read planned in cycle t accesses the
// macro in t+1, its data is registered in t+2 and placed in the bus register in t+3.

module isp_sample_store import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic load_valid,
  input  logic [1:0] load_bank,
  input  logic [7:0] load_address,
  input  logic [127:0] load_data,
  input  logic gather_valid,
  output logic gather_ready,
  input  logic gather_kind,
  input  logic [1:0] gather_strip,
  input  logic gather_half,
  input  logic blk_region,
  input  logic [5:0] blk_x0,
  input  logic [5:0] blk_y0,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  output logic gather_done,
  output logic bc_valid,
  output logic [1:0] bc_sel,
  output logic bc_half,
  output logic [2:0] bc_index,
  output logic [127:0] bc_data
);

  // Request and sequencer state
  logic active;
  logic [1:0] section;
  logic [2:0] beat;
  logic [1:0] step;
  logic half;
  logic region;
  logic [5:0] x0;
  logic [5:0] y0;
  logic [2:0] log2_width;
  logic [7:0] row_base;
  logic [7:0] column_base;
  logic [2:0] last_band_beat;
  logic column_wide;

  logic [3:0] request_log2_area;
  logic [2:0] request_log2_strips;
  logic [2:0] request_band_height;
  logic [2:0] request_band_width;
  logic [2:0] last_beat;
  logic [1:0] last_step;
  logic beat_end;
  logic section_end;
  logic request_end;
  logic start;

  // Slots of the beat being read. Coordinates wrap modulo 256, so -1 reads as 255 and lies outside.
  logic [7:0] slot_x [8];
  logic [7:0] slot_y [8];
  logic [7:0] slot_write;
  logic [7:0] slot_inside;
  logic [7:0] slot_parity;
  logic [1:0] read_enable;
  logic [7:0] read_address [2];

  // Pipeline
  logic stage1_valid;
  logic stage1_complete;
  logic stage1_final;
  logic [1:0] stage1_sel;
  logic stage1_half;
  logic [2:0] stage1_index;
  logic stage1_region;
  logic [7:0] stage1_write;
  logic [7:0] stage1_inside;
  logic [7:0] stage1_parity;
  logic [2:0] stage1_position [8];
  logic stage2_valid;
  logic stage2_complete;
  logic stage2_final;
  logic [1:0] stage2_sel;
  logic stage2_half;
  logic [2:0] stage2_index;
  logic stage2_region;
  logic [7:0] stage2_write;
  logic [7:0] stage2_inside;
  logic [7:0] stage2_parity;
  logic [2:0] stage2_position [8];
  logic stage3_valid;
  logic stage3_complete;
  logic stage3_final;
  logic [1:0] stage3_sel;
  logic stage3_half;
  logic [2:0] stage3_index;
  logic stage3_region;
  logic [7:0] stage3_write;
  logic [7:0] stage3_inside;
  logic [7:0] stage3_parity;
  logic [2:0] stage3_position [8];
  logic bc_final;
  logic [127:0] write_data;

  logic [79:0] read_data [4];
  logic [9:0] slot_sample [8];

  // Request geometry, worked out once when the request is taken
  assign request_log2_area = {1'b0, blk_log2_width} + {1'b0, blk_log2_height};
  assign request_log2_strips = (request_log2_area == 4'd5) ? 3'd1 : 3'd2;
  assign request_band_height = blk_log2_height - request_log2_strips;
  assign request_band_width = blk_log2_width - request_log2_strips;

  // Band origins, the block origin plus the strip offset {strip, 00} >> (2 - band size). The
  // request fields arrive late from the block controller, so the origin plus each possible
  // offset is summed beside the shift decode, which then only selects.
  logic [2:0] row_shift;
  logic [2:0] column_shift;
  logic [7:0] row_sums [8];
  logic [7:0] column_sums [8];

  assign row_shift = 3'd2 - request_band_height;
  assign column_shift = 3'd2 - request_band_width;

  for (genvar k = 0; k < 8; k++) begin : g_band_sum
    assign row_sums[k] = {2'b00, blk_y0} + 8'({gather_strip, 2'b00} >> k);
    assign column_sums[k] = {2'b00, blk_x0} + 8'({gather_strip, 2'b00} >> k);
  end

  // Sequencer
  always_comb begin
    case (section)
      BC_TOP_REF: begin
        last_beat = 3'd4;
        last_step = 2'd0;
      end
      BC_LEFT_REF: begin
        last_beat = 3'd3;
        last_step = 2'd3;
      end
      BC_ROW_BAND: begin
        last_beat = last_band_beat;
        last_step = 2'd0;
      end
      default: begin
        last_beat = last_band_beat;
        last_step = column_wide ? 2'd0 : 2'd1;
      end
    endcase
  end

  assign beat_end = step == last_step;
  assign section_end = beat_end && beat == last_beat;
  assign request_end = active && section_end && section[0];
  assign gather_ready = !active || request_end;
  assign start = gather_valid && gather_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      section <= BC_ROW_BAND;
      beat <= '0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      section <= gather_kind ? BC_ROW_BAND : BC_TOP_REF;
      beat <= '0;
      step <= '0;
    end else if (request_end) begin
      active <= 1'b0;
    end else if (active) begin
      if (!beat_end) begin
        step <= step + 2'd1;
      end else if (!section_end) begin
        step <= '0;
        beat <= beat + 3'd1;
      end else begin
        step <= '0;
        beat <= '0;
        section <= section | 2'b01;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half <= gather_half;
      region <= blk_region;
      x0 <= blk_x0;
      y0 <= blk_y0;
      log2_width <= blk_log2_width;
      row_base <= row_sums[row_shift];
      column_base <= column_sums[column_shift];
      last_band_beat <= 3'((4'd1 << (request_log2_area - {1'b0, request_log2_strips} - 4'd3)) - 4'd1);
      column_wide <= request_band_width == 3'd2;
    end
  end

  // Slot coordinates
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_write[s] = 1'b1;
      case (section)
        BC_TOP_REF: begin
          slot_x[s] = {2'b00, x0} + {2'b00, beat, 3'b000} + 8'(s) - 8'd1;
          slot_y[s] = {2'b00, y0} - 8'd1;
        end
        BC_LEFT_REF: begin
          slot_x[s] = {2'b00, x0} - 8'd1;
          slot_y[s] = {2'b00, y0} + {2'b00, beat, 3'b000} + 8'(s);
          slot_write[s] = 2'(s / 2) == step;
        end
        BC_ROW_BAND: begin
          if (log2_width == 3'd4) begin
            slot_x[s] = {2'b00, x0} + {4'b0000, beat[0], 3'b000} + 8'(s);
            slot_y[s] = row_base + {6'b000000, beat[2:1]};
          end else if (log2_width == 3'd3) begin
            slot_x[s] = {2'b00, x0} + 8'(s);
            slot_y[s] = row_base + {5'b00000, beat};
          end else begin
            slot_x[s] = {2'b00, x0} + 8'(s % 4);
            slot_y[s] = row_base + {4'b0000, beat, 1'b0} + 8'(s / 4);
          end
        end
        default: begin
          if (column_wide) begin
            slot_x[s] = column_base + 8'(s % 4);
            slot_y[s] = {2'b00, y0} + {4'b0000, beat, 1'b0} + 8'(s / 4);
          end else begin
            slot_x[s] = column_base + 8'(s % 2);
            slot_y[s] = {2'b00, y0} + {3'b000, beat, 2'b00} + 8'(s / 2);
            slot_write[s] = 2'(s / 4) == step;
          end
        end
      endcase
      slot_inside[s] = slot_x[s][7:6] == 2'b00 && slot_y[s][7:6] == 2'b00;
      slot_parity[s] = slot_x[s][3] ^ slot_y[s][0];
    end
  end

  // Word read from each macro of the region. All slots of one parity in a cycle lie in the same word.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_enable[p] = 1'b0;
      read_address[p] = '0;
      for (int s = 0; s < 8; s++) begin
        if (slot_write[s] && slot_inside[s] && slot_parity[s] == p[0]) begin
          read_enable[p] = 1'b1;
          read_address[p] = {slot_y[s][5:0], slot_x[s][5:4]};
        end
      end
    end
  end

  // Write data, shared by the four macros
  always_ff @(posedge clk) begin
    if (load_valid) begin
      write_data <= load_data;
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : u_bank
    logic gather_hit;
    logic load_hit;
    logic macro_enable;
    logic macro_write;
    logic [7:0] macro_address;
    logic read_issued;
    logic [127:0] macro_data;

    assign gather_hit = active && region == b[1] && read_enable[b[0]];
    assign load_hit = load_valid && load_bank == b[1:0];

    // Macro inputs, registered beside the macro
    always_ff @(posedge clk) begin
      if (rst) begin
        macro_enable <= 1'b0;
        macro_write <= 1'b0;
        read_issued <= 1'b0;
      end else begin
        macro_enable <= gather_hit | load_hit;
        macro_write <= load_hit;
        read_issued <= macro_enable & ~macro_write;
      end
    end

    always_ff @(posedge clk) begin
      if (gather_hit | load_hit) begin
        macro_address <= load_hit ? load_address : read_address[b[0]];
      end
    end

    isp_sram_256x128 u_sram (
      .clk(clk),
      .ce(macro_enable),
      .we(macro_write),
      .addr(macro_address),
      .wdata(write_data),
      .rdata(macro_data)
    );

    // Read data register beside the macro
    always_ff @(posedge clk) begin
      if (read_issued) begin
        for (int i = 0; i < 8; i++) begin
          read_data[b][10*i +: 10] <= macro_data[16*i +: 10];
        end
      end
    end
  end

  // Stage 1: macro access
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    stage1_complete <= beat_end;
    stage1_final <= section_end && section[0];
    stage1_sel <= section;
    stage1_half <= half;
    stage1_index <= beat;
    stage1_region <= region;
    stage1_write <= slot_write;
    stage1_inside <= slot_inside;
    stage1_parity <= slot_parity;
    for (int s = 0; s < 8; s++) begin
      stage1_position[s] <= slot_x[s][2:0];
    end
  end

  // Stage 2: macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_complete <= stage1_complete;
    stage2_final <= stage1_final;
    stage2_sel <= stage1_sel;
    stage2_half <= stage1_half;
    stage2_index <= stage1_index;
    stage2_region <= stage1_region;
    stage2_write <= stage1_write;
    stage2_inside <= stage1_inside;
    stage2_parity <= stage1_parity;
    stage2_position <= stage1_position;
  end

  // Stage 3: registered read data
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_complete <= stage2_complete;
    stage3_final <= stage2_final;
    stage3_sel <= stage2_sel;
    stage3_half <= stage2_half;
    stage3_index <= stage2_index;
    stage3_region <= stage2_region;
    stage3_write <= stage2_write;
    stage3_inside <= stage2_inside;
    stage3_parity <= stage2_parity;
    stage3_position <= stage2_position;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_sample[s] = read_data[{stage3_region, stage3_parity[s]}][10*stage3_position[s] +: 10];
      if (!stage3_inside[s]) begin
        slot_sample[s] = '0;
      end
    end
  end

  // Bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
      bc_final <= 1'b0;
      gather_done <= 1'b0;
      bc_sel <= '0;
      bc_half <= 1'b0;
      bc_index <= '0;
    end else begin
      bc_valid <= stage3_valid & stage3_complete;
      bc_final <= stage3_valid & stage3_complete & stage3_final;
      gather_done <= bc_final;
      if (stage3_valid) begin
        bc_sel <= stage3_sel;
        bc_half <= stage3_half;
        bc_index <= stage3_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (stage3_valid && stage3_write[s]) begin
        bc_data[16*s +: 16] <= {6'b000000, slot_sample[s]};
      end
    end
  end

endmodule
