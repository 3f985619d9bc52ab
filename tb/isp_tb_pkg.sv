// Stimulus helpers for the isp_top testbench

package isp_tb_pkg;
  import isp_pkg::*;

  // Xorshift generator of one stimulus stream
  class random_stream;
    int unsigned state;

    function new(int unsigned start);
      state = start;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // A zero state would stay zero
    function void reseed(int unsigned value);
      state = value == 0 ? 32'h1 : value;
    endfunction
  endclass

  // Model calls from the clocked result sink go through this method, so that they stay out of
  // line. Inlined there, their locals were cleared on every clock edge, which cost more than the
  // design itself.
  class model_runner;
    function isp_model_pkg::result_t evaluate_job(logic [63:0] beat0, logic [63:0] beat1,
                                                  const ref isp_model_pkg::region_t region,
                                                  const ref isp_model_pkg::rate_table_t rate);
      return isp_model_pkg::evaluate(isp_model_pkg::decode_job(beat0, beat1), region, rate);
    endfunction
  endclass

  // image kinds
  localparam int IMAGE_NATURAL = 0;
  localparam int IMAGE_NOISE = 1;
  localparam int IMAGE_FLAT = 2;
  localparam int IMAGE_COLUMNS = 3;
  localparam int IMAGE_ROWS = 4;
  localparam int IMAGE_DIAGONAL = 5;
  localparam int IMAGE_EXTREME = 6;
  localparam int IMAGE_KINDS = 7;

  // register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ID = 12'h008;
  localparam logic [11:0] ADDRESS_RATE = 12'h100;

  // STATUS bits
  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_TABLE_VALID = 1;
  localparam int STATUS_TABLE_GEN = 2;
  localparam int STATUS_ENGINE_BUSY = 3;
  localparam int STATUS_CORE_IN_RESET = 4;

  localparam int REGION_BEATS = 512;

  function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + c * 32'hC2B2_AE3D + 32'h2754_6A4D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int clip_sample(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  // Sample of an image at (x, y) of its region, a pure function of seed and kind
  function automatic logic [9:0] image_sample(int unsigned seed, int kind, int x, int y);
    int base;
    int slope_x;
    int slope_y;
    int noise;
    int period;
    int value;
    base = 200 + int'(hash3(seed, 1, 0) % 600);
    slope_x = int'(hash3(seed, 2, 0) % 13) - 6;
    slope_y = int'(hash3(seed, 3, 0) % 13) - 6;
    noise = int'(hash3(seed, 16'h100 + x, y) % 33) - 16;
    case (kind)
      IMAGE_NATURAL: begin
        period = 8 + int'(hash3(seed, 4, 0) % 24);
        value = base + slope_x * x + slope_y * y + noise;
        value += ((x + 2 * y) % period < period / 2) ? 60 : -60;
      end
      IMAGE_NOISE: value = int'(hash3(seed, x, y) % 1024);
      IMAGE_FLAT: value = base;
      IMAGE_COLUMNS: value = int'(hash3(seed, 5, x) % 1024);
      IMAGE_ROWS: value = int'(hash3(seed, 6, y) % 1024);
      IMAGE_DIAGONAL: value = int'(hash3(seed, 7, 64 + x - y) % 1024);
      default: value = (hash3(seed, x, y) & 32'h80) != 0 ? 1023 : 0;
    endcase
    return 10'(clip_sample(value));
  endfunction

  // Bits above the ten sample bits of a container carry junk, which the engine must ignore
  function automatic logic [127:0] sample_beat(int unsigned seed, int kind, int beat);
    logic [127:0] data;
    int y;
    int x;
    y = beat >> 3;
    for (int i = 0; i < 8; i++) begin
      x = 8 * (beat & 7) + i;
      data[16 * i +: 10] = image_sample(seed, kind, x, y);
      data[16 * i + 10 +: 6] = 6'(hash3(seed, 16'h200 + x, y));
    end
    return data;
  endfunction

  function automatic int block_width(logic [2:0] size);
    return 1 << size_log2_width(size);
  endfunction

  function automatic int block_height(logic [2:0] size);
    return 1 << size_log2_height(size);
  endfunction

  // Descriptor beat 0 from raw field values, so that malformed fields can be built too
  function automatic logic [63:0] descriptor_beat0(int tag, bit region, bit release_region, int x0_units, int y0_units,
                                                   int size, int qp, int count, int lambda, int reserved);
    logic [63:0] beat;
    beat = '0;
    beat[7:0] = 8'(tag);
    beat[8] = region;
    beat[9] = release_region;
    beat[13:10] = 4'(x0_units);
    beat[17:14] = 4'(y0_units);
    beat[20:18] = 3'(size);
    beat[26:21] = 6'(qp);
    beat[30:27] = 4'(count);
    beat[31] = reserved[0];
    beat[55:32] = 24'(lambda);
    beat[63:56] = 8'(reserved >> 1);
    return beat;
  endfunction

  function automatic logic [7:0] candidate(int mode, bit split);
    return {split, 7'(mode)};
  endfunction

  // A lambda of the usual shape, 0.57 * 2^((QpY - 12) / 3) in Q8
  function automatic int lambda_for_qp(int qp);
    real value;
    value = 0.57 * (2.0 ** ((qp - 12) / 3.0)) * 256.0;
    if (value > 16777215.0) begin
      return 16777215;
    end
    return int'(value);
  endfunction

  // Rate table that grows with magnitude and falls with frequency class
  function automatic logic [11:0] typical_rate(int index);
    int position_class;
    int magnitude;
    position_class = index / 16;
    magnitude = index % 16;
    if (magnitude == 0) begin
      return 12'(6 + 4 * position_class);
    end
    return 12'(40 + 22 * magnitude + 6 * (3 - position_class));
  endfunction

  // Malformed descriptor, decided from the fields alone
  function automatic bit descriptor_malformed(logic [63:0] beat0, logic [63:0] beat1);
    int count;
    int x0;
    int y0;
    count = int'(beat0[30:27]);
    if (beat0[20:18] > SIZE_16X16) begin
      return 1'b1;
    end
    if (count == 0 || count > 8) begin
      return 1'b1;
    end
    for (int k = 0; k < count; k++) begin
      if (beat1[8 * k +: 7] > 7'd66) begin
        return 1'b1;
      end
    end
    x0 = 4 * int'(beat0[13:10]);
    y0 = 4 * int'(beat0[17:14]);
    return x0 + block_width(beat0[20:18]) > 64 || y0 + block_height(beat0[20:18]) > 64;
  endfunction


  localparam int SITUATIONS = 24;
  localparam int SITUATION_TIE_SAME = 0;
  localparam int SITUATION_TIE_DISTINCT = 1;
  localparam int SITUATION_TIE_BEST = 2;
  localparam int SITUATION_SWAP_LAST = 3;
  localparam int SITUATION_SWAP_MIDDLE = 4;
  localparam int SITUATION_EXIT_ON_LANE1 = 5;
  localparam int SITUATION_EXIT_ON_LANE0 = 6;
  localparam int SITUATION_EARLY_TIMED = 7;
  localparam int SITUATION_IDLE_LANE = 8;
  localparam int SITUATION_MIXED = 12;
  localparam int SITUATION_DRAIN = 16;
  localparam int SITUATION_DRAIN_SWAP = 17;
  localparam int SITUATION_FOLLOW = 18;

  // Rounds of a job as the specification runs them. In round r every lane holds the best of
  // rounds 0 to r-1, exits once its running cost passes it, and the lowest cost of the lanes
  // that did not exit wins if it is below that best.
  typedef struct {
    int count;
    int strips;
    int unsigned cost[8];
    int unsigned prefix[8][4];
    logic [7:0] code[8];
    longint held_best[8];
    int setter[8];
    bit exits[8];
    int exit_strip[8];
    bit exit_on_other[8];
    int round_winner[8];
    int winner;
  } plan_t;

  // Kept in a class, so that the model calls stay out of line
  class round_planner;
    function plan_t rounds_of(input logic [63:0] beat0, input logic [63:0] beat1,
                         const ref isp_model_pkg::region_t region,
                         const ref isp_model_pkg::rate_table_t rate);
      plan_t plan;
      isp_model_pkg::job_t job;
      isp_model_pkg::candidate_t costed;
      int unsigned sum;
      longint best;
      int setter;
      int k;
      job = isp_model_pkg::decode_job(beat0, beat1);
      plan.count = job.count;
      plan.strips = job.strips;
      for (k = 0; k < 8; k++) begin
        plan.code[k] = beat1[8 * k +: 8];
        plan.cost[k] = 0;
        plan.held_best[k] = 0;
        plan.setter[k] = -1;
        plan.exits[k] = 1'b0;
        plan.exit_strip[k] = -1;
        plan.exit_on_other[k] = 1'b0;
        plan.round_winner[k] = -1;
        for (int strip = 0; strip < 4; strip++) begin
          plan.prefix[k][strip] = 0;
        end
      end
      for (k = 0; k < job.count; k++) begin
        costed = isp_model_pkg::evaluate_candidate(job, region, rate, k);
        plan.cost[k] = costed.cost;
        sum = 0;
        for (int strip = 0; strip < 4; strip++) begin
          if (strip < job.strips) begin
            sum = isp_model_pkg::saturating_add(sum, longint'(costed.strip[strip].cost));
          end
          plan.prefix[k][strip] = sum;
        end
      end

      best = longint'(isp_model_pkg::COST_MAX) + 1;
      setter = -1;
      plan.winner = -1;
      for (int round = 0; round * LANES < job.count; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          k = round * LANES + lane;
          if (k >= job.count) begin
            break;
          end
          plan.held_best[k] = best;
          plan.setter[k] = setter;
          plan.exits[k] = longint'(plan.cost[k]) > best;
          if (plan.exits[k]) begin
            for (int strip = job.strips - 1; strip >= 0; strip--) begin
              if (longint'(plan.prefix[k][strip]) > best) begin
                plan.exit_strip[k] = strip;
              end
            end
            plan.exit_on_other[k] = setter >= 0 && setter / LANES == round - 1 && setter % LANES != lane &&
                                    longint'(plan.cost[k]) <= plan.held_best[setter];
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          k = round * LANES + lane;
          if (k < job.count && !plan.exits[k] && longint'(plan.cost[k]) < best) begin
            best = plan.cost[k];
            setter = k;
            plan.winner = k;
            plan.round_winner[round] = k;
          end
        end
      end
      return plan;
    endfunction

    // Situations that a planned job reaches, given the planned job before it, if any
    function int situations(input plan_t plan, input bit follows, input plan_t previous, input int hold,
                           input int size);
      int bits;
      int w;
      int rounds;
      int last;
      bits = 0;
      w = plan.winner;
      rounds = (plan.count + LANES - 1) / LANES;
      if (w % 2 == 0 && w + 1 < plan.count && plan.cost[w + 1] == plan.cost[w]) begin
        bits[plan.code[w] == plan.code[w + 1] ? SITUATION_TIE_SAME : SITUATION_TIE_DISTINCT] = 1'b1;
      end
      for (int k = 1; k < plan.count; k += 2) begin
        if (plan.setter[k] >= 0 && plan.setter[k] % 2 == 0 && plan.setter[k] / 2 == k / 2 - 1 &&
            !plan.exits[k] && longint'(plan.cost[k]) == plan.held_best[k]) begin
          bits[SITUATION_TIE_BEST] = 1'b1;
        end
        if (plan.exits[k - 1] && plan.round_winner[k / 2] == k) begin
          bits[k / 2 == rounds - 1 ? SITUATION_SWAP_LAST : SITUATION_SWAP_MIDDLE] = 1'b1;
        end
      end
      for (int k = 0; k < plan.count; k++) begin
        if (plan.exit_on_other[k]) begin
          bits[k % 2 == 0 ? SITUATION_EXIT_ON_LANE1 : SITUATION_EXIT_ON_LANE0] = 1'b1;
        end
      end
      if (w % 2 == 0 ? w + 1 < plan.count && plan.code[w + 1][7] != plan.code[w][7] : plan.code[w - 1][7] != plan.code[w][7])
      begin
        bits[SITUATION_MIXED + 2 * (w % 2) + int'(plan.code[w][7])] = 1'b1;
      end
      if (!follows) begin
        return bits;
      end
      if (previous.count % 2 == 1 && w % 2 == 1) begin
        bits[SITUATION_IDLE_LANE + previous.count / 2] = 1'b1;
      end
      if (previous.winner % 2 == 1 && hold >= 150) begin
        bits[SITUATION_DRAIN] = 1'b1;
        if (plan.count > 2 && plan.round_winner[0] == 1) begin
          bits[SITUATION_DRAIN_SWAP] = 1'b1;
        end
      end
      last = ((previous.count + 1) / 2 - 1) * 2;
      if (previous.count % 2 == 0 && previous.exits[last] && previous.exits[last + 1]) begin
        bits[SITUATION_FOLLOW + size] = 1'b1;
      end
      return bits;
    endfunction
  endclass

endpackage
