// Bit-exact reference model of the ISP search engine.
// A job is evaluated as the engine does it, except that every candidate is costed in full: since a
// lane only exits when its running cost already exceeds the best, exits never change the result.
// Blocks are held as block_t with value[y][x], and every step of a strip can be called on its own.

package isp_model_pkg;

  import isp_pkg::*;
  import isp_tables_pkg::*;

  // types
  typedef logic [9:0] region_t [64][64];
  typedef logic [11:0] rate_table_t [64];

  typedef struct {
    logic [7:0] tag;
    logic region;
    logic release_region;
    logic [2:0] size;
    int x0;
    int y0;
    int width;
    int height;
    int log2_width;
    int log2_height;
    int strips;
    int qp;
    int count;
    int unsigned lambda;
    int mode [8];
    logic split [8];
    logic malformed;
  } job_t;

  typedef struct {
    logic [255:0] beat[$];
    int unsigned cost;
    int winner;
  } result_t;

  typedef struct {
    int value [16][16];
  } block_t;

  typedef struct {
    int index;
    int x;
    int y;
    int width;
    int height;
    int log2_width;
    int log2_height;
    int beats;
    int pred_x;
    int pred_y;
    int pred_width;
    int pred_height;
    int pred_column;
  } strip_t;

  typedef struct {
    int top [-1:38];
    logic top_available [-1:38];
    int left [32];
    logic left_available [32];
  } outer_t;

  typedef struct {
    int top [-1:31];
    logic top_available [-1:31];
    int left [32];
    logic left_available [32];
    int ref_width;
    int ref_height;
  } reference_t;

  typedef struct {
    strip_t geometry;
    reference_t references;
    block_t prediction;
    block_t pred;
    block_t orig;
    block_t residual;
    block_t coeff;
    block_t level;
    block_t dequant;
    block_t inverse;
    block_t recon;
    int unsigned line_rate [4];
    int unsigned weighted_rate [4];
    int unsigned sse [4];
    logic [255:0] level_beat [4];
    logic [255:0] recon_beat [4];
    int unsigned cost;
  } strip_result_t;

  typedef struct {
    int unsigned cost;
    logic [255:0] level_word [16];
    logic [255:0] recon_word [16];
    block_t recon;
    strip_result_t strip [4];
  } candidate_t;

  localparam int unsigned COST_MAX = 32'hffff_ffff;

  // arithmetic helpers
  function automatic int clip16(longint value);
    if (value < -32768) begin
      return -32768;
    end
    if (value > 32767) begin
      return 32767;
    end
    return int'(value);
  endfunction

  function automatic int clip1(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  function automatic int floor_log2(int value);
    int result;
    result = -1;
    while (value > 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int unsigned saturating_add(int unsigned sum, longint unsigned term);
    longint unsigned total;
    total = longint'(sum) + term;
    if (total > longint'(COST_MAX)) begin
      return COST_MAX;
    end
    return 32'(total);
  endfunction

  // descriptor
  function automatic job_t decode_job(logic [63:0] beat0, logic [63:0] beat1);
    job_t job;
    job.tag = beat0[7:0];
    job.region = beat0[8];
    job.release_region = beat0[9];
    job.x0 = 4 * int'(beat0[13:10]);
    job.y0 = 4 * int'(beat0[17:14]);
    job.size = beat0[20:18];
    job.qp = int'(beat0[26:21]);
    job.count = int'(beat0[30:27]);
    job.lambda = 32'(beat0[55:32]);
    for (int k = 0; k < 8; k++) begin
      job.mode[k] = int'(beat1[8*k +: 7]);
      job.split[k] = beat1[8*k + 7];
    end
    job.malformed = 1'b0;

    if (job.size > SIZE_16X16) begin
      job.malformed = 1'b1;
      job.width = 0;
      job.height = 0;
      job.log2_width = 0;
      job.log2_height = 0;
      job.strips = 0;
    end else begin
      job.log2_width = int'(size_log2_width(job.size));
      job.log2_height = int'(size_log2_height(job.size));
      job.width = 1 << job.log2_width;
      job.height = 1 << job.log2_height;
      job.strips = int'(size_strips(job.size));
      if (job.x0 + job.width > 64 || job.y0 + job.height > 64) begin
        job.malformed = 1'b1;
      end
    end

    if (job.count == 0 || job.count > 8) begin
      job.malformed = 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      if (k < job.count && job.mode[k] > 66) begin
        job.malformed = 1'b1;
      end
    end
    return job;
  endfunction

  function automatic logic [63:0] job_beat0(job_t job);
    logic [63:0] beat;
    beat = '0;
    beat[7:0] = job.tag;
    beat[8] = job.region;
    beat[9] = job.release_region;
    beat[13:10] = 4'(job.x0 / 4);
    beat[17:14] = 4'(job.y0 / 4);
    beat[20:18] = job.size;
    beat[26:21] = 6'(job.qp);
    beat[30:27] = 4'(job.count);
    beat[55:32] = 24'(job.lambda);
    return beat;
  endfunction

  function automatic logic [63:0] job_beat1(job_t job);
    logic [63:0] beat;
    for (int k = 0; k < 8; k++) begin
      beat[8*k +: 7] = 7'(job.mode[k]);
      beat[8*k + 7] = job.split[k];
    end
    return beat;
  endfunction

  // result framing
  function automatic int result_beats(job_t job);
    if (job.malformed) begin
      return 1;
    end
    return 1 + 2 * (job.width * job.height / 16);
  endfunction

  function automatic logic [255:0] header_beat(job_t job, int winner, int unsigned cost);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = job.tag;
    beat[22:20] = job.size;
    beat[29:24] = 6'(job.qp);
    if (winner < 0) begin
      beat[8] = 1'b1;
      beat[63:32] = COST_MAX;
      return beat;
    end
    beat[11:9] = 3'(winner);
    beat[18:12] = 7'(job.mode[winner]);
    beat[19] = job.split[winner];
    beat[63:32] = cost;
    return beat;
  endfunction

  // sample store word
  function automatic logic [127:0] region_word(const ref region_t region, input int row, input int group);
    logic [127:0] word;
    word = '0;
    for (int i = 0; i < 8; i++) begin
      word[16*i +: 10] = region[row][8*group + i];
    end
    return word;
  endfunction

  // strip geometry
  function automatic strip_t strip_geometry(job_t job, logic split, int index);
    strip_t strip;
    strip.index = index;
    if (split == 1'b0) begin
      strip.width = job.width;
      strip.height = job.height / job.strips;
      strip.x = 0;
      strip.y = index * strip.height;
    end else begin
      strip.width = job.width / job.strips;
      strip.height = job.height;
      strip.x = index * strip.width;
      strip.y = 0;
    end
    strip.log2_width = floor_log2(strip.width);
    strip.log2_height = floor_log2(strip.height);
    strip.beats = strip.width * strip.height / 16;

    // narrow strips share a 4-wide prediction block with their pair
    strip.pred_width = (strip.width < 4) ? 4 : strip.width;
    strip.pred_height = strip.height;
    strip.pred_x = (strip.width < 4) ? (strip.x / 4) * 4 : strip.x;
    strip.pred_y = strip.y;
    strip.pred_column = strip.x - strip.pred_x;
    return strip;
  endfunction

  // outer references from the original samples
  function automatic outer_t outer_references(input job_t job, const ref region_t region);
    outer_t outer;
    int x;
    int y;
    for (int i = -1; i <= 38; i++) begin
      x = job.x0 + i;
      y = job.y0 - 1;
      outer.top_available[i] = (job.y0 >= 1 && x >= 0 && x <= 63);
      outer.top[i] = outer.top_available[i] ? int'(region[y][x]) : 0;
    end
    for (int j = 0; j < 32; j++) begin
      x = job.x0 - 1;
      y = job.y0 + j;
      outer.left_available[j] = (job.x0 >= 1 && y <= 63);
      outer.left[j] = outer.left_available[j] ? int'(region[y][x]) : 0;
    end
    return outer;
  endfunction

  // substitution, from the bottom of the left column round to the end of the top row
  function automatic reference_t substitute_references(reference_t refs);
    logic found;
    int first;
    found = 1'b0;
    first = 512;
    for (int j = refs.ref_height - 1; j >= 0; j--) begin
      if (!found && refs.left_available[j]) begin
        found = 1'b1;
        first = refs.left[j];
      end
    end
    for (int i = -1; i < refs.ref_width; i++) begin
      if (!found && refs.top_available[i]) begin
        found = 1'b1;
        first = refs.top[i];
      end
    end

    if (!found) begin
      for (int i = -1; i < 32; i++) begin
        refs.top[i] = 512;
      end
      for (int j = 0; j < 32; j++) begin
        refs.left[j] = 512;
      end
      return refs;
    end

    if (!refs.left_available[refs.ref_height - 1]) begin
      refs.left[refs.ref_height - 1] = first;
    end
    for (int j = refs.ref_height - 2; j >= 0; j--) begin
      if (!refs.left_available[j]) begin
        refs.left[j] = refs.left[j + 1];
      end
    end
    if (!refs.top_available[-1]) begin
      refs.top[-1] = refs.left[0];
    end
    for (int i = 0; i < refs.ref_width; i++) begin
      if (!refs.top_available[i]) begin
        refs.top[i] = refs.top[i - 1];
      end
    end

    // entries past the ends repeat the last one
    for (int i = refs.ref_width; i < 32; i++) begin
      refs.top[i] = refs.top[refs.ref_width - 1];
    end
    for (int j = refs.ref_height; j < 32; j++) begin
      refs.left[j] = refs.left[refs.ref_height - 1];
    end
    return refs;
  endfunction

  // references of a strip's prediction block
  function automatic reference_t build_references(job_t job, outer_t outer, logic split, strip_t strip,
                                                  block_t block_recon);
    reference_t refs;
    refs.ref_width = job.width + strip.pred_width;
    refs.ref_height = job.height + strip.pred_height;
    for (int i = -1; i < 32; i++) begin
      refs.top[i] = 0;
      refs.top_available[i] = 1'b0;
    end
    for (int j = 0; j < 32; j++) begin
      refs.left[j] = 0;
      refs.left_available[j] = 1'b0;
    end

    if ((split == 1'b0 && strip.pred_y == 0) || (split == 1'b1 && strip.pred_x == 0)) begin
      for (int i = -1; i < refs.ref_width; i++) begin
        refs.top[i] = outer.top[i];
        refs.top_available[i] = outer.top_available[i];
      end
      for (int j = 0; j < refs.ref_height; j++) begin
        refs.left[j] = outer.left[j];
        refs.left_available[j] = outer.left_available[j];
      end
    end else if (split == 1'b0) begin
      refs.top[-1] = outer.left[strip.pred_y - 1];
      refs.top_available[-1] = outer.left_available[strip.pred_y - 1];
      for (int i = 0; i < job.width; i++) begin
        refs.top[i] = block_recon.value[strip.pred_y - 1][i];
        refs.top_available[i] = 1'b1;
      end
      for (int j = 0; j < refs.ref_height; j++) begin
        refs.left[j] = outer.left[strip.pred_y + j];
        refs.left_available[j] = outer.left_available[strip.pred_y + j];
      end
    end else begin
      for (int i = -1; i < refs.ref_width; i++) begin
        refs.top[i] = outer.top[strip.pred_x + i];
        refs.top_available[i] = outer.top_available[strip.pred_x + i];
      end
      for (int j = 0; j < job.height; j++) begin
        refs.left[j] = block_recon.value[j][strip.pred_x - 1];
        refs.left_available[j] = 1'b1;
      end
    end
    return substitute_references(refs);
  endfunction

  // prediction

  function automatic int map_wide_angle(int mode, int log2_width, int log2_height);
    int ratio;
    ratio = (log2_width > log2_height) ? log2_width - log2_height : log2_height - log2_width;
    if (mode < 2) begin
      return mode;
    end
    if (log2_width > log2_height && mode < ((ratio > 1) ? 8 + 2 * ratio : 8)) begin
      return mode + 65;
    end
    if (log2_height > log2_width && mode > ((ratio > 1) ? 60 - 2 * ratio : 60)) begin
      return mode - 67;
    end
    return mode;
  endfunction

  function automatic block_t predict_planar(reference_t refs, int width, int height);
    block_t pred;
    int log2_width;
    int log2_height;
    int vertical;
    int horizontal;
    log2_width = floor_log2(width);
    log2_height = floor_log2(height);
    pred.value = '{default: '{default: 0}};
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        vertical = ((height - 1 - y) * refs.top[x] + (y + 1) * refs.left[height]) << log2_width;
        horizontal = ((width - 1 - x) * refs.left[y] + (x + 1) * refs.top[width]) << log2_height;
        pred.value[y][x] = (vertical + horizontal + width * height) >>> (log2_width + log2_height + 1);
      end
    end
    return pred;
  endfunction

  function automatic block_t predict_dc(reference_t refs, int width, int height);
    block_t pred;
    int sum;
    int dc;
    sum = 0;
    if (width >= height) begin
      for (int x = 0; x < width; x++) begin
        sum += refs.top[x];
      end
    end
    if (height >= width) begin
      for (int y = 0; y < height; y++) begin
        sum += refs.left[y];
      end
    end
    if (width == height) begin
      dc = (sum + width) >>> (floor_log2(width) + 1);
    end else if (width > height) begin
      dc = (sum + (width >> 1)) >>> floor_log2(width);
    end else begin
      dc = (sum + (height >> 1)) >>> floor_log2(height);
    end
    pred.value = '{default: '{default: 0}};
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        pred.value[y][x] = dc;
      end
    end
    return pred;
  endfunction

  // A horizontal mode runs the vertical rules on swapped axes, so main_ref holds the left column
  // for it, with the corner at index 0 in both cases.
  function automatic block_t predict_angular(reference_t refs, int pred_mode, int width, int height);
    block_t pred;
    int main_ref [-16:64];
    logic vertical;
    int angle;
    int inverse;
    int main_size;
    int side_size;
    int main_length;
    int side_index;
    int position;
    int index;
    int fraction;
    int sum;
    vertical = (pred_mode >= 34);
    angle = int'(intra_pred_angle(pred_mode));
    inverse = int'(inv_angle(pred_mode));
    main_size = vertical ? width : height;
    side_size = vertical ? height : width;
    main_length = vertical ? refs.ref_width : refs.ref_height;

    // main reference, repeated past its end
    main_ref[0] = refs.top[-1];
    for (int n = 1; n <= 64; n++) begin
      index = min_int(n - 1, main_length - 1);
      main_ref[n] = vertical ? refs.top[index] : refs.left[index];
    end
    for (int n = -16; n < 0; n++) begin
      main_ref[n] = main_ref[0];
    end

    // extension from the side reference for negative angles
    if (angle < 0) begin
      for (int n = -side_size; n < 0; n++) begin
        side_index = min_int((n * inverse + 256) >>> 9, side_size) - 1;
        main_ref[n] = vertical ? refs.left[side_index] : refs.top[side_index];
      end
    end

    pred.value = '{default: '{default: 0}};
    for (int a = 0; a < side_size; a++) begin
      position = (a + 1) * angle;
      index = position >>> 5;
      fraction = position & 31;
      for (int b = 0; b < main_size; b++) begin
        sum = 0;
        for (int i = 0; i < 4; i++) begin
          sum += int'(FILTER_FC[fraction][i]) * main_ref[min_int(b + index + i, 64)];
        end
        if (vertical) begin
          pred.value[a][b] = clip1((sum + 32) >>> 6);
        end else begin
          pred.value[b][a] = clip1((sum + 32) >>> 6);
        end
      end
    end
    return pred;
  endfunction

  function automatic block_t apply_pdpc(block_t pred, reference_t refs, int pred_mode, int width, int height);
    int log2_width;
    int log2_height;
    int scale;
    int inverse;
    int weight_left;
    int weight_top;
    int index;
    int value;
    log2_width = floor_log2(width);
    log2_height = floor_log2(height);
    if (width < 4 || height < 4) begin
      return pred;
    end
    if (pred_mode > 18 && pred_mode < 50) begin
      return pred;
    end

    inverse = 0;
    if (pred_mode == 0 || pred_mode == 1 || pred_mode == 18 || pred_mode == 50) begin
      scale = (log2_width + log2_height - 2) >>> 2;
    end else begin
      inverse = int'(inv_angle(pred_mode));
      if (pred_mode > 50) begin
        scale = min_int(2, log2_height - floor_log2(3 * inverse - 2) + 8);
      end else begin
        scale = min_int(2, log2_width - floor_log2(3 * inverse - 2) + 8);
      end
      if (scale < 0) begin
        return pred;
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        weight_left = 32 >> ((2 * x) >> scale);
        weight_top = 32 >> ((2 * y) >> scale);
        value = pred.value[y][x];
        if (pred_mode == 0 || pred_mode == 1) begin
          value = clip1((refs.left[y] * weight_left + refs.top[x] * weight_top
                         + (64 - weight_left - weight_top) * value + 32) >>> 6);
        end else if (pred_mode == 18) begin
          value = clip1(value + ((weight_top * (refs.top[x] - refs.top[-1]) + 32) >>> 6));
        end else if (pred_mode == 50) begin
          value = clip1(value + ((weight_left * (refs.left[y] - refs.top[-1]) + 32) >>> 6));
        end else if (pred_mode > 50) begin
          if (weight_left != 0) begin
            index = min_int(y + (((x + 1) * inverse + 256) >>> 9), 31);
            value = clip1(value + ((weight_left * (refs.left[index] - value) + 32) >>> 6));
          end
        end else begin
          if (weight_top != 0) begin
            index = min_int(x + (((y + 1) * inverse + 256) >>> 9), 31);
            value = clip1(value + ((weight_top * (refs.top[index] - value) + 32) >>> 6));
          end
        end
        pred.value[y][x] = value;
      end
    end
    return pred;
  endfunction

  function automatic block_t predict(job_t job, int mode, logic split, strip_t strip, reference_t refs);
    block_t pred;
    int pred_mode;
    pred_mode = map_wide_angle(mode, job.log2_width, job.log2_height);
    if (pred_mode == 0) begin
      pred = predict_planar(refs, strip.pred_width, strip.pred_height);
    end else if (pred_mode == 1) begin
      pred = predict_dc(refs, strip.pred_width, strip.pred_height);
    end else begin
      pred = predict_angular(refs, pred_mode, strip.pred_width, strip.pred_height);
    end
    return apply_pdpc(pred, refs, pred_mode, strip.pred_width, strip.pred_height);
  endfunction

  // transforms
  typedef struct {
    int value [16][16];
  } matrix_t;

  function automatic matrix_t transform_matrix(int log2_size);
    matrix_t matrix;
    matrix.value = '{default: '{default: 0}};
    for (int k = 0; k < (1 << log2_size); k++) begin
      for (int n = 0; n < (1 << log2_size); n++) begin
        case (log2_size)
          1: matrix.value[k][n] = int'(DCT2_2[k][n]);
          2: matrix.value[k][n] = int'(DST7_4[k][n]);
          3: matrix.value[k][n] = int'(DST7_8[k][n]);
          default: matrix.value[k][n] = int'(DST7_16[k][n]);
        endcase
      end
    end
    return matrix;
  endfunction

  // Sums stay within 32 bits, because a pass adds at most 16 products of a 16-bit value and a
  // coefficient of magnitude 88.
  function automatic block_t forward_transform(block_t residual, int log2_width, int log2_height);
    matrix_t matrix;
    block_t middle;
    block_t coeff;
    int line [16];
    int width;
    int height;
    int shift;
    int sum;
    width = 1 << log2_width;
    height = 1 << log2_height;
    middle.value = '{default: '{default: 0}};
    coeff.value = '{default: '{default: 0}};

    // rows
    matrix = transform_matrix(log2_width);
    shift = log2_width + 1;
    for (int y = 0; y < height; y++) begin
      line = residual.value[y];
      for (int k = 0; k < width; k++) begin
        sum = 0;
        for (int n = 0; n < width; n++) begin
          sum += matrix.value[k][n] * line[n];
        end
        middle.value[y][k] = clip16((sum + (1 << (shift - 1))) >>> shift);
      end
    end

    // columns
    matrix = transform_matrix(log2_height);
    shift = log2_height + 6;
    for (int x = 0; x < width; x++) begin
      for (int n = 0; n < height; n++) begin
        line[n] = middle.value[n][x];
      end
      for (int k = 0; k < height; k++) begin
        sum = 0;
        for (int n = 0; n < height; n++) begin
          sum += matrix.value[k][n] * line[n];
        end
        coeff.value[k][x] = clip16((sum + (1 << (shift - 1))) >>> shift);
      end
    end
    return coeff;
  endfunction

  function automatic block_t inverse_transform(block_t dequant, int log2_width, int log2_height);
    matrix_t matrix;
    block_t middle;
    block_t residual;
    int line [16];
    int width;
    int height;
    int sum;
    width = 1 << log2_width;
    height = 1 << log2_height;
    middle.value = '{default: '{default: 0}};
    residual.value = '{default: '{default: 0}};

    // columns
    matrix = transform_matrix(log2_height);
    for (int x = 0; x < width; x++) begin
      for (int k = 0; k < height; k++) begin
        line[k] = dequant.value[k][x];
      end
      for (int n = 0; n < height; n++) begin
        sum = 0;
        for (int k = 0; k < height; k++) begin
          sum += matrix.value[k][n] * line[k];
        end
        middle.value[n][x] = clip16((sum + 64) >>> 7);
      end
    end

    // rows
    matrix = transform_matrix(log2_width);
    for (int y = 0; y < height; y++) begin
      line = middle.value[y];
      for (int n = 0; n < width; n++) begin
        sum = 0;
        for (int k = 0; k < width; k++) begin
          sum += matrix.value[k][n] * line[k];
        end
        residual.value[y][n] = clip16((sum + 512) >>> 10);
      end
    end
    return residual;
  endfunction

  // quantization
  function automatic block_t quantize(block_t coeff, int log2_width, int log2_height, int qp);
    block_t level;
    int area;
    int per;
    int remainder;
    int scale;
    int qbits;
    longint magnitude;
    longint quotient;
    area = log2_width + log2_height;
    per = (qp + 12) / 6;
    remainder = (qp + 12) % 6;
    scale = (area % 2 == 1) ? int'(QUANT_SCALE_ODD[remainder]) : int'(QUANT_SCALE_EVEN[remainder]);
    qbits = 19 + per - ((area + 1) >> 1);
    level.value = '{default: '{default: 0}};
    for (int y = 0; y < (1 << log2_height); y++) begin
      for (int x = 0; x < (1 << log2_width); x++) begin
        magnitude = (coeff.value[y][x] < 0) ? -longint'(coeff.value[y][x]) : longint'(coeff.value[y][x]);
        quotient = (magnitude * scale + (longint'(171) << (qbits - 9))) >>> qbits;
        level.value[y][x] = clip16((coeff.value[y][x] < 0) ? -quotient : quotient);
      end
    end
    return level;
  endfunction

  function automatic block_t dequantize(block_t level, int log2_width, int log2_height, int qp);
    block_t dequant;
    int area;
    int per;
    int remainder;
    int scale;
    int shift;
    longint scaled;
    area = log2_width + log2_height;
    per = (qp + 12) / 6;
    remainder = (qp + 12) % 6;
    scale = (area % 2 == 1) ? int'(LEVEL_SCALE_ODD[remainder]) : int'(LEVEL_SCALE_EVEN[remainder]);
    shift = 5 + (area % 2) + area / 2;
    dequant.value = '{default: '{default: 0}};
    for (int y = 0; y < (1 << log2_height); y++) begin
      for (int x = 0; x < (1 << log2_width); x++) begin
        scaled = (longint'(level.value[y][x]) * 16 * scale) <<< per;
        dequant.value[y][x] = clip16((scaled + (longint'(1) << (shift - 1))) >>> shift);
      end
    end
    return dequant;
  endfunction

  // rate and beats
  function automatic int level_rate(input int level, input int x, input int y, const ref rate_table_t rate);
    int position_class;
    int magnitude;
    int escape;
    if (x + y == 0) begin
      position_class = 0;
    end else if (x + y <= 2) begin
      position_class = 1;
    end else if (x + y <= 5) begin
      position_class = 2;
    end else begin
      position_class = 3;
    end
    magnitude = (level < 0) ? -level : level;
    escape = (magnitude < 15) ? 0 : 16 * (2 * floor_log2(magnitude - 14) + 1);
    return int'(rate[position_class * 16 + min_int(magnitude, 15)]) + escape;
  endfunction

  function automatic int unsigned weigh_rate(int unsigned line_rate, int unsigned lambda);
    longint unsigned product;
    product = longint'(line_rate) * longint'(lambda) + 2048;
    return 32'(product >> 12);
  endfunction

  function automatic logic [255:0] level_beat(block_t level, strip_t strip, int beat);
    logic [255:0] word;
    int position;
    for (int j = 0; j < 16; j++) begin
      position = 16 * beat + j;
      word[16*j +: 16] = 16'(level.value[position % strip.height][position / strip.height]);
    end
    return word;
  endfunction

  function automatic logic [255:0] recon_beat(block_t recon, strip_t strip, int beat);
    logic [255:0] word;
    int position;
    word = '0;
    for (int j = 0; j < 16; j++) begin
      position = 16 * beat + j;
      word[16*j +: 10] = 10'(recon.value[position / strip.width][position % strip.width]);
    end
    return word;
  endfunction

  // one strip, all steps
  function automatic strip_result_t run_strip(input job_t job, const ref region_t region, input outer_t outer,
                                              const ref rate_table_t rate, input int mode, input logic split,
                                              input int index, input block_t block_recon);
    strip_result_t result;
    strip_t strip;
    int position;
    int x;
    int y;
    int difference;
    strip = strip_geometry(job, split, index);
    result.geometry = strip;
    result.references = build_references(job, outer, split, strip, block_recon);
    result.prediction = predict(job, mode, split, strip, result.references);

    // strip samples
    result.pred.value = '{default: '{default: 0}};
    result.orig.value = '{default: '{default: 0}};
    result.residual.value = '{default: '{default: 0}};
    result.recon.value = '{default: '{default: 0}};
    for (int sy = 0; sy < strip.height; sy++) begin
      for (int sx = 0; sx < strip.width; sx++) begin
        result.pred.value[sy][sx] = result.prediction.value[sy][strip.pred_column + sx];
        result.orig.value[sy][sx] = int'(region[job.y0 + strip.y + sy][job.x0 + strip.x + sx]);
        result.residual.value[sy][sx] = result.orig.value[sy][sx] - result.pred.value[sy][sx];
      end
    end

    // transform path
    result.coeff = forward_transform(result.residual, strip.log2_width, strip.log2_height);
    result.level = quantize(result.coeff, strip.log2_width, strip.log2_height, job.qp);
    result.dequant = dequantize(result.level, strip.log2_width, strip.log2_height, job.qp);
    result.inverse = inverse_transform(result.dequant, strip.log2_width, strip.log2_height);
    for (int sy = 0; sy < strip.height; sy++) begin
      for (int sx = 0; sx < strip.width; sx++) begin
        result.recon.value[sy][sx] = clip1(result.pred.value[sy][sx] + result.inverse.value[sy][sx]);
      end
    end

    // cost terms per beat
    result.cost = 0;
    for (int b = 0; b < 4; b++) begin
      result.line_rate[b] = 0;
      result.weighted_rate[b] = 0;
      result.sse[b] = 0;
      result.level_beat[b] = '0;
      result.recon_beat[b] = '0;
    end
    for (int b = 0; b < strip.beats; b++) begin
      for (int j = 0; j < 16; j++) begin
        position = 16 * b + j;
        x = position / strip.height;
        y = position % strip.height;
        result.line_rate[b] += 32'(level_rate(result.level.value[y][x], x, y, rate));
        x = position % strip.width;
        y = position / strip.width;
        difference = result.orig.value[y][x] - result.recon.value[y][x];
        result.sse[b] += 32'(difference * difference);
      end
      result.weighted_rate[b] = weigh_rate(result.line_rate[b], job.lambda);
      result.level_beat[b] = level_beat(result.level, strip, b);
      result.recon_beat[b] = recon_beat(result.recon, strip, b);
      result.cost = saturating_add(result.cost, longint'(result.weighted_rate[b]));
      result.cost = saturating_add(result.cost, longint'(result.sse[b]));
    end
    return result;
  endfunction

  // one candidate, every strip
  function automatic candidate_t evaluate_candidate(input job_t job, const ref region_t region,
                                                    const ref rate_table_t rate, input int index);
    candidate_t candidate;
    outer_t outer;
    strip_t strip;
    outer = outer_references(job, region);
    candidate.cost = 0;
    candidate.recon.value = '{default: '{default: 0}};
    for (int w = 0; w < 16; w++) begin
      candidate.level_word[w] = '0;
      candidate.recon_word[w] = '0;
    end

    for (int k = 0; k < 4; k++) begin
      if (k < job.strips) begin
        candidate.strip[k] = run_strip(job, region, outer, rate, job.mode[index], job.split[index], k,
                                       candidate.recon);
        strip = candidate.strip[k].geometry;
        for (int sy = 0; sy < strip.height; sy++) begin
          for (int sx = 0; sx < strip.width; sx++) begin
            candidate.recon.value[strip.y + sy][strip.x + sx] = candidate.strip[k].recon.value[sy][sx];
          end
        end
        for (int b = 0; b < strip.beats; b++) begin
          candidate.level_word[k * strip.beats + b] = candidate.strip[k].level_beat[b];
          candidate.recon_word[k * strip.beats + b] = candidate.strip[k].recon_beat[b];
        end
        candidate.cost = saturating_add(candidate.cost, longint'(candidate.strip[k].cost));
      end
    end
    return candidate;
  endfunction

  // whole job
  function automatic result_t evaluate(input job_t job, const ref region_t region, const ref rate_table_t rate);
    result_t result;
    candidate_t candidate;
    candidate_t best;
    int words;
    result.beat.delete();
    result.cost = COST_MAX;
    result.winner = -1;
    if (job.malformed) begin
      result.beat.push_back(header_beat(job, -1, COST_MAX));
      return result;
    end

    // lowest cost wins, ties go to the lower index
    for (int k = 0; k < job.count; k++) begin
      candidate = evaluate_candidate(job, region, rate, k);
      if (k == 0 || candidate.cost < result.cost) begin
        result.cost = candidate.cost;
        result.winner = k;
        best = candidate;
      end
    end

    words = job.width * job.height / 16;
    result.beat.push_back(header_beat(job, result.winner, result.cost));
    for (int w = 0; w < words; w++) begin
      result.beat.push_back(best.level_word[w]);
    end
    for (int w = 0; w < words; w++) begin
      result.beat.push_back(best.recon_word[w]);
    end
    return result;
  endfunction

endpackage
