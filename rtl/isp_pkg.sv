package isp_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int STRIP_PERIOD = 44;

  // sample and coefficient widths
  localparam int SAMPLE_BITS = 10;
  localparam int COEFF_BITS = 16;
  localparam int COST_BITS = 32;
  localparam int LAMBDA_BITS = 24;
  localparam int RATE_BITS = 12;
  localparam int RATE_ENTRIES = 64;

  // block size codes in the job descriptor
  localparam logic [2:0] SIZE_4X8 = 3'd0;
  localparam logic [2:0] SIZE_8X4 = 3'd1;
  localparam logic [2:0] SIZE_8X8 = 3'd2;
  localparam logic [2:0] SIZE_8X16 = 3'd3;
  localparam logic [2:0] SIZE_16X8 = 3'd4;
  localparam logic [2:0] SIZE_16X16 = 3'd5;

  // broadcast sections
  localparam logic [1:0] BC_ROW_BAND = 2'd0;
  localparam logic [1:0] BC_COLUMN_BAND = 2'd1;
  localparam logic [1:0] BC_TOP_REF = 2'd2;
  localparam logic [1:0] BC_LEFT_REF = 2'd3;

  // lane store layout
  localparam int RECON_WORD_BASE = 16;

  // block width as log2, from the size code
  function automatic logic [2:0] size_log2_width(logic [2:0] size);
    case (size)
      SIZE_4X8: return 3'd2;
      SIZE_8X4: return 3'd3;
      SIZE_8X8: return 3'd3;
      SIZE_8X16: return 3'd3;
      SIZE_16X8: return 3'd4;
      default: return 3'd4;
    endcase
  endfunction

  // block height as log2, from the size code
  function automatic logic [2:0] size_log2_height(logic [2:0] size);
    case (size)
      SIZE_4X8: return 3'd3;
      SIZE_8X4: return 3'd2;
      SIZE_8X8: return 3'd3;
      SIZE_8X16: return 3'd4;
      SIZE_16X8: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // strips per block: two for the 32-sample blocks, four otherwise
  function automatic logic [2:0] size_strips(logic [2:0] size);
    if (size == SIZE_4X8 || size == SIZE_8X4) begin
      return 3'd2;
    end
    return 3'd4;
  endfunction

endpackage
