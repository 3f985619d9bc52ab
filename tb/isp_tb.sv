// Self-checking testbench of isp_top, one run per +test=NAME
`timescale 1ns / 1ps

module isp_tb;
  import isp_pkg::*;
  import isp_model_pkg::*;
  import isp_tb_pkg::*;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [127:0] smp_data = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [63:0] job_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  isp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "random";
  int unsigned seed = 1;
  real clk_period = 0.7407;
  real pclk_phase = 3.1;

  // clocks
  initial begin
    real next_edge;
    void'($value$plusargs("period_ns=%f", clk_period));
    next_edge = 0.0;
    forever begin
      next_edge += clk_period / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pclk_phase = 1.0 + 0.37 * real'(seed % 19);
    #(pclk_phase);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle++;
  end

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "stopped after %0d errors", error_count);
    end
  endfunction

  function automatic void note(string message);
    $display("INFO %0t, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Every stream has its own generator, so that the stimulus is the same in every simulator.
  // The generators are class objects, so that their steps stay out of line: inlined at each call
  // they made the compiled bench five times larger and its build three times slower.
  random_stream main_random = new(32'h1357_9bdf);
  random_stream smp_random = new(32'h2468_ace1);
  random_stream job_random = new(32'h0f1e_2d3c);
  random_stream res_random = new(32'h5a5a_1234);

  function automatic int random_below(int limit);
    return int'(main_random.next() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // rate tables as software holds them
  logic [11:0] shadow_table[64];
  logic [11:0] active_table[64];
  rate_table_t table_history[$];

  // Each table that becomes active gets an entry, and jobs refer to it by index
  function automatic void set_active(input logic [11:0] values[64]);
    active_table = values;
    table_history.push_back(values);
  endfunction

  // images, in the order they are queued for loading
  int unsigned image_seed[$];
  int image_kind[$];
  bit image_region[$];
  int load_count = 0;

  // traffic shaping
  int smp_gap_percent = 0;
  int job_gap_percent = 0;
  int res_ready_percent = 100;
  bit res_hold_low = 1'b0;
  bit job_ready_forbidden = 1'b1;
  bit res_valid_forbidden = 1'b0;

  // The sample, job and result neighbours share rst_n with the engine. On a core reset they drop
  // what they hold and restart at a first beat: beat 0 of a region, beat 0 of a descriptor, a header.

  // Earliest start of each block for the block bound: the second descriptor beat of its job, in
  // job order, and the cycle after its region's last sample beat. A region is marked loaded one
  // cycle later than the second beat completes a job.
  longint bound_accept[$];
  longint region_ready_cycle[int];

  // sample driver
  int smp_image[$];
  int smp_beat = 0;
  bit smp_fire = 1'b0;
  bit smp_reset_seen = 1'b0;
  longint smp_beats_sent = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (!smp_reset_seen) begin
        smp_image.delete();
        smp_beat = 0;
      end
      smp_reset_seen = 1'b1;
      smp_valid = 1'b0;
      smp_fire = 1'b0;
    end else begin
      smp_reset_seen = 1'b0;
      if (smp_fire) begin
        smp_beats_sent++;
        smp_beat++;
        if (smp_beat == REGION_BEATS) begin
          region_ready_cycle[smp_image[0]] = cycle + 1;
          void'(smp_image.pop_front());
          smp_beat = 0;
        end
      end
      if (smp_valid && !smp_fire) begin
        smp_valid = 1'b1;
      end else if (smp_image.size() > 0 && smp_random.next() % 100 >= smp_gap_percent) begin
        smp_valid = 1'b1;
        smp_data = sample_beat(image_seed[smp_image[0]], image_kind[smp_image[0]], smp_beat);
      end else begin
        smp_valid = 1'b0;
        smp_data = {4{smp_random.next()}};
      end
      smp_fire = smp_valid && smp_ready === 1'b1;
    end
  end

  // job driver
  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
  } job_entry_t;

  job_entry_t job_queue[$];
  int job_beat = 0;
  bit job_fire = 1'b0;
  bit job_reset_seen = 1'b0;
  int jobs_sent = 0;
  longint job_accept_cycle = 0;

  // Port cycles of every job in order, for cases that prove their situation from port timing.
  // They are kept only in runs without a core reset, where job n gives result n.
  longint accept_list[$];
  longint header_list[$];
  longint last_beat_list[$];

  always @(negedge clk) begin
    if (!rst_n) begin
      if (!job_reset_seen) begin
        job_queue.delete();
        bound_accept.delete();
        job_beat = 0;
      end
      job_reset_seen = 1'b1;
      job_valid = 1'b0;
      job_fire = 1'b0;
    end else begin
      job_reset_seen = 1'b0;
      if (job_fire) begin
        if (job_beat == 1) begin
          void'(job_queue.pop_front());
          jobs_sent++;
          job_accept_cycle = cycle;
          accept_list.push_back(cycle);
          bound_accept.push_back(cycle);
          job_beat = 0;
        end else begin
          job_beat = 1;
        end
      end
      if (job_valid && !job_fire) begin
        job_valid = 1'b1;
      end else if (job_queue.size() > 0 && job_random.next() % 100 >= job_gap_percent) begin
        job_valid = 1'b1;
        job_data = job_beat == 1 ? job_queue[0].beat1 : job_queue[0].beat0;
      end else begin
        job_valid = 1'b0;
        job_data = {2{job_random.next()}};
      end
      if (job_ready_forbidden && job_ready !== 1'b0) begin
        fail("job_ready is high while the active table cannot be valid");
      end
      job_fire = job_valid && job_ready === 1'b1;
    end
  end

  // region contents for the model
  logic [9:0] region_samples[64][64];
  int region_image = -1;

  function automatic void fill_region(input int image);
    if (image == region_image) begin
      return;
    end
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        region_samples[y][x] = image_sample(image_seed[image], image_kind[image], x, y);
      end
    end
    region_image = image;
  endfunction

  // Jobs given to the engine, in order. The model runs when a header arrives, with the image and
  // the rate table that the job was queued with.
  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    int image;
    int table_index;
    int other_table_index;
    bit planned;
    int hold_after_header;
  } expected_entry_t;

  expected_entry_t expected_job[$];
  model_runner model = new();
  rate_table_t job_table;
  result_t current_result;
  result_t other_result;
  int res_beat = 0;
  bit res_reset_seen = 1'b0;
  bit res_offer_open = 1'b0;
  logic [255:0] res_offer_data = '0;
  int results_checked = 0;
  int res_hold_cycles = 0;
  int error_results = 0;
  int winner_count[8] = '{default: 0};
  longint header_cycle[$];

  function automatic string job_name(expected_entry_t entry);
    return $sformatf("job tag %0d (size %0d, x0 %0d, y0 %0d, QpY %0d, N %0d, region %0d)", entry.beat0[7:0],
                     entry.beat0[20:18], 4 * entry.beat0[13:10], 4 * entry.beat0[17:14], entry.beat0[26:21],
                     entry.beat0[30:27], entry.beat0[8]);
  endfunction

  // Header fields that follow from the descriptor alone, checked apart from the model
  function automatic void check_header(logic [255:0] beat, expected_entry_t entry, int model_beats);
    bit malformed;
    int winner;
    int count;
    int payload;
    malformed = descriptor_malformed(entry.beat0, entry.beat1);
    if (beat[7:0] !== entry.beat0[7:0] || beat[22:20] !== entry.beat0[20:18] || beat[29:24] !== entry.beat0[26:21]) begin
      fail($sformatf("%s: header tag, size or QpY differ from the descriptor: %h", job_name(entry), beat[63:0]));
    end
    if (beat[8] !== malformed) begin
      fail($sformatf("%s: header error bit %b, descriptor malformed %b", job_name(entry), beat[8], malformed));
    end
    if (beat[23] !== 1'b0 || beat[31:30] !== 2'b00 || beat[255:64] !== '0) begin
      fail($sformatf("%s: reserved header bits are not 0", job_name(entry)));
    end
    if (malformed) begin
      error_results++;
      if (beat[19:9] !== '0 || beat[63:32] !== 32'hffff_ffff) begin
        fail($sformatf("%s: error header %h", job_name(entry), beat[63:0]));
      end
      if (model_beats != 1) begin
        fail($sformatf("%s: the model gives %0d beats for a malformed job", job_name(entry), model_beats));
      end
      return;
    end
    winner = int'(beat[11:9]);
    count = int'(entry.beat0[30:27]);
    payload = block_width(entry.beat0[20:18]) * block_height(entry.beat0[20:18]) / 8;
    if (model_beats != 1 + payload) begin
      fail($sformatf("%s: the model gives %0d beats, expected %0d", job_name(entry), model_beats, 1 + payload));
    end
    if (winner >= count) begin
      fail($sformatf("%s: winner %0d is not below the count", job_name(entry), winner));
      return;
    end
    winner_count[winner]++;
    if (beat[19:12] !== {entry.beat1[8 * winner + 7], entry.beat1[8 * winner +: 7]}) begin
      fail($sformatf("%s: winner mode and split differ from candidate %0d", job_name(entry), winner));
    end
    for (int k = 0; k < winner; k++) begin
      if (entry.beat1[8 * k +: 8] == entry.beat1[8 * winner +: 8]) begin
        fail($sformatf("%s: candidate %0d won over the identical candidate %0d", job_name(entry), winner, k));
      end
    end
  endfunction

  function automatic void check_beat(logic [255:0] beat);
    logic [255:0] model_beat;
    int nw;
    if (expected_job.size() == 0) begin
      fail($sformatf("result beat with no job outstanding: %h", beat[63:0]));
      return;
    end
    if (res_beat == 0) begin
      fill_region(expected_job[0].image);
      job_table = table_history[expected_job[0].table_index];
      current_result = model.evaluate_job(expected_job[0].beat0, expected_job[0].beat1, region_samples, job_table);

      // Where the specification leaves the table of a job open, the other one may match instead
      if (expected_job[0].other_table_index >= 0 && beat !== current_result.beat[0]) begin
        job_table = table_history[expected_job[0].other_table_index];
        other_result = model.evaluate_job(expected_job[0].beat0, expected_job[0].beat1, region_samples, job_table);
        if (beat === other_result.beat[0]) begin
          note($sformatf("%s used table %0d, not %0d", job_name(expected_job[0]), expected_job[0].other_table_index,
                         expected_job[0].table_index));
          current_result = other_result;
        end
      end
      header_cycle.push_back(cycle);
      header_list.push_back(cycle);
      res_hold_cycles = expected_job[0].hold_after_header;
      check_header(beat, expected_job[0], current_result.beat.size());
    end
    model_beat = current_result.beat[res_beat];
    if (beat !== model_beat) begin
      nw = (current_result.beat.size() - 1) / 2;
      if (res_beat == 0) begin
        fail($sformatf("%s: header %h, model %h (descriptor %h %h, image seed %h kind %0d)", job_name(expected_job[0]),
                       beat[63:0], model_beat[63:0], expected_job[0].beat0, expected_job[0].beat1,
                       image_seed[expected_job[0].image], image_kind[expected_job[0].image]));
      end else begin
        for (int j = 0; j < 16; j++) begin
          if (beat[16 * j +: 16] !== model_beat[16 * j +: 16]) begin
            fail($sformatf("%s: %s beat %0d value %0d is %h, model %h", job_name(expected_job[0]),
                           res_beat <= nw ? "level" : "reconstruction", res_beat <= nw ? res_beat - 1 : res_beat - 1 - nw,
                           j, beat[16 * j +: 16], model_beat[16 * j +: 16]));
            break;
          end
        end
      end
    end
    res_beat++;
    if (res_beat == current_result.beat.size()) begin
      last_beat_list.push_back(cycle);
      situations_reached(expected_job[0]);
      void'(expected_job.pop_front());
      res_beat = 0;
      results_checked++;
    end
  endfunction

  // Block bound
  // A header must be taken within ceil(8 / LANES) * 176 + 48 cycles of the latest of three port
  // cycles: the header before it, its job's second descriptor beat, and the cycle after its region's
  // last sample beat. A block is not measured when a result beat waited on res_ready or a core
  // reset came in that span, because the sink or the reset then sets its pace.
  // +block_bound_cut=N lowers the bound by N cycles.
  localparam int BLOCK_BOUND = ((8 + LANES - 1) / LANES) * 176 + 48;
  int block_bound = BLOCK_BOUND;
  longint bound_header = -1;
  longint bound_hold = -1;
  int bound_measured = 0;
  int bound_skipped = 0;
  longint bound_largest_queued = 0;
  longint bound_largest_idle = 0;

  initial begin
    int cut;
    if ($value$plusargs("block_bound_cut=%d", cut)) begin
      block_bound = BLOCK_BOUND - cut;
    end
  end

  function automatic void check_block_bound(expected_entry_t entry, longint header);
    longint start;
    longint taken;
    string origin;
    if (bound_accept.size() == 0 || !region_ready_cycle.exists(entry.image)) begin
      fail($sformatf("%s: header with no descriptor or region load seen for the block bound", job_name(entry)));
      return;
    end
    start = bound_accept.pop_front();
    origin = "its second descriptor beat";
    if (region_ready_cycle[entry.image] > start) begin
      start = region_ready_cycle[entry.image];
      origin = "its region was loaded";
    end
    if (bound_header > start) begin
      start = bound_header;
      origin = "the header before";
    end
    bound_header = header;
    if (bound_hold >= start) begin
      bound_skipped++;
      return;
    end

    taken = header - start;
    bound_measured++;
    if (origin == "the header before") begin
      bound_largest_queued = taken > bound_largest_queued ? taken : bound_largest_queued;
    end else begin
      bound_largest_idle = taken > bound_largest_idle ? taken : bound_largest_idle;
    end
    if (taken > block_bound) begin
      fail($sformatf("%s: header taken %0d cycles after %s, later than the block bound of %0d", job_name(entry), taken,
                     origin, block_bound));
      $error("block bound missed");
    end
  endfunction

  function automatic void block_bound_report();
    note($sformatf("block bound %0d: %0d results measured, largest %0d cycles from the header before and %0d from an idle start, %0d not measured",
                   block_bound, bound_measured, bound_largest_queued, bound_largest_idle, bound_skipped));
  endfunction

  // result sink and scoreboard
  always @(negedge clk) begin
    if (!rst_n) begin
      if (!res_reset_seen) begin
        expected_job.delete();
        res_beat = 0;
      end
      res_reset_seen = 1'b1;
      res_offer_open = 1'b0;
      bound_hold = cycle;
      bound_header = -1;
      res_ready = res_random.next() % 100 < res_ready_percent;
    end else begin
      res_reset_seen = 1'b0;
      if (res_offer_open && (res_valid !== 1'b1 || res_data !== res_offer_data)) begin
        fail("a result beat changed or was withdrawn before it was taken");
      end
      if (res_valid_forbidden && res_valid !== 1'b0) begin
        fail("res_valid is high with no job given");
      end
      res_ready = !res_hold_low && res_hold_cycles == 0 && res_random.next() % 100 < res_ready_percent;
      if (res_valid === 1'b1 && !res_ready) begin
        bound_hold = cycle;
      end
      if (res_hold_cycles > 0) begin
        res_hold_cycles--;
      end
      if (res_valid === 1'b1 && res_ready) begin
        if (res_beat == 0 && expected_job.size() != 0) begin
          check_block_bound(expected_job[0], cycle + 1);
        end
        check_beat(res_data);
      end
      res_offer_open = res_valid === 1'b1 && !res_ready;
      res_offer_data = res_data;
    end
  end

  // No port may take a transfer while its logic is in reset. The window leaves out the
  // synchronizer and pipeline cycles at the start of the pulse and stops three cycles after it,
  // or at once in test mode, where the synchronizers are bypassed.
  int core_low_cycles = 0;
  int core_high_cycles = 1000;

  always @(negedge clk) begin
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      if (core_high_cycles > 3) begin
        core_low_cycles = 0;
      end
    end
    if ((!rst_n && core_low_cycles >= 6) || (rst_n && !scan_mode && core_high_cycles <= 3 && core_low_cycles >= 6)) begin
      if (smp_ready !== 1'b0 || job_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("port active during the core reset: smp_ready %b job_ready %b res_valid %b", smp_ready, job_ready,
                       res_valid));
      end
    end
  end

  int apb_low_cycles = 0;
  int apb_high_cycles = 1000;

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_low_cycles++;
      apb_high_cycles = 0;
    end else begin
      apb_high_cycles++;
      if (apb_high_cycles > 3) begin
        apb_low_cycles = 0;
      end
    end
    if ((!presetn && apb_low_cycles >= 6) || (presetn && !scan_mode && apb_high_cycles <= 3 && apb_low_cycles >= 6)) begin
      if (apb_pready !== 1'b0) begin
        fail("apb_pready is high during the APB reset");
      end
    end
  end

  // Reset chains
  // Each reset passes two synchronizer flops and two pipeline stages, and the second stage resets
  // the logic at the next edge. The ports must be low going into every such edge, so nothing is
  // taken, and coming out of it, so they leave their reset no earlier than the logic behind them.
  // An edge in scan mode is not counted, because the reset ports then bypass the chain. scan_mode
  // is taken at the falling edge before, since the runs may change it at a rising one.
  logic [1:0] core_chain_sync = 2'b11;
  logic [1:0] core_chain_stages = 2'b00;
  logic core_logic_was_reset = 1'b0;
  logic core_scan_mode_q = 1'b0;
  logic [1:0] apb_chain_sync = 2'b11;
  logic [1:0] apb_chain_stages = 2'b00;
  logic apb_logic_was_reset = 1'b0;
  logic apb_scan_mode_q = 1'b0;

  always @(posedge clk) begin
    core_chain_sync <= {core_chain_sync[0], rst_n};
    core_chain_stages <= {core_chain_stages[0], ~core_chain_sync[1]};
    core_logic_was_reset <= core_chain_stages[1] && !core_scan_mode_q;
  end

  always @(negedge clk) begin
    if (!scan_mode && (core_chain_stages[1] || core_logic_was_reset) &&
        (smp_ready !== 1'b0 || job_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("smp_ready %b job_ready %b res_valid %b %s a clk edge at which the core logic is reset", smp_ready,
                     job_ready, res_valid, core_chain_stages[1] ? "going into" : "coming out of"));
      $error("core port active while its logic is reset");
    end
    core_scan_mode_q <= scan_mode;
  end

  always @(posedge pclk) begin
    apb_chain_sync <= {apb_chain_sync[0], presetn};
    apb_chain_stages <= {apb_chain_stages[0], ~apb_chain_sync[1]};
    apb_logic_was_reset <= apb_chain_stages[1] && !apb_scan_mode_q;
  end

  always @(negedge pclk) begin
    if (!scan_mode && (apb_chain_stages[1] || apb_logic_was_reset) && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b %s a pclk edge at which the APB logic is reset", apb_pready,
                     apb_chain_stages[1] ? "going into" : "coming out of"));
      $error("apb_pready active while its logic is reset");
    end
    apb_scan_mode_q <= scan_mode;
  end

  // watchdog
  localparam int STALL_LIMIT = 30000;
  // Cycles of the apb run's cold block at two lanes, from the plan's cold-block steps
  localparam int COLD_BLOCK_CYCLES = 747;
  localparam real TIME_LIMIT_NS = 2.0e6;
  int stall_cycles = 0;

  always @(negedge clk) begin
    if (smp_fire || job_fire || (res_valid === 1'b1 && res_ready) || !rst_n || res_hold_low ||
        (expected_job.size() == 0 && job_queue.size() == 0 && smp_image.size() == 0)) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with %0d results, %0d jobs and %0d regions outstanding", STALL_LIMIT,
                     expected_job.size(), job_queue.size(), smp_image.size()));
      foreach (expected_job[i]) begin
        note($sformatf("outstanding: %s, candidates %h", job_name(expected_job[i]), expected_job[i].beat1));
      end
      $fatal(1, "stalled");
    end
    if ($realtime > TIME_LIMIT_NS) begin
      fail("run time limit reached");
      $fatal(1, "time limit");
    end
  end

  // APB master, driving at the falling edge of pclk
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output bit aborted);
    int waited;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'(main_random.next());
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!presetn) begin
      aborted = 1'b1;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    bit aborted;
    apb_transfer(1'b1, address, value, read_data, error, aborted);
    if (aborted) begin
      return;
    end
    if (error !== expect_error) begin
      fail($sformatf("APB write of %h to %h: PSLVERR %b, expected %b", value, address, error, expect_error));
    end
    if (read_data !== '0) begin
      fail($sformatf("APB write to %h: PRDATA %h, expected 0", address, read_data));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    logic error;
    bit aborted;
    apb_transfer(1'b0, address, '0, value, error, aborted);
    if (aborted) begin
      return;
    end
    if (error !== expect_error) begin
      fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, error, expect_error));
    end
    if ($isunknown(value) || (error === 1'b1 && value !== '0)) begin
      fail($sformatf("APB read of %h: PRDATA %h", address, value));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (read_data !== value) begin
      fail($sformatf("APB read of %h gives %h, expected %h", address, read_data, value));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDRESS_STATUS, status);
    if (status[31:5] !== '0) begin
      fail($sformatf("STATUS reserved bits set: %h", status));
    end
  endtask

  task automatic expect_status_bit(input int index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[index] !== value) begin
      fail($sformatf("STATUS %h: %s should be %b", status, what, value));
    end
  endtask

  // Poll STATUS until the commit handshake is at rest
  task automatic wait_commit_rest(output logic [31:0] status);
    for (int poll = 0; poll < 2000; poll++) begin
      read_status(status);
      if (!status[STATUS_COMMIT_PENDING]) begin
        return;
      end
    end
    fail("COMMIT_PENDING never fell");
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    load_count = 0;
    set_active(shadow_table);
    repeat (2) @(negedge clk);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  // A pulse of exactly `cycles` rising edges of clk
  task automatic core_reset_pulse(input int cycles, input bit commit_may_complete = 1'b0);
    core_reset_assert();
    repeat (cycles - 2) @(posedge clk);
    job_ready_forbidden = !commit_may_complete;
    core_reset_release();
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    repeat (cycles - 1) @(posedge pclk);
    @(posedge pclk);
    #2.5;
    presetn = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    fork
      core_reset_release();
      begin
        @(posedge pclk);
        #2.5;
        presetn = 1'b1;
      end
    join
    repeat (6) @(posedge pclk);
    apb_expect(ADDRESS_CTRL, '0);
    apb_expect(ADDRESS_ID, 32'h4953_5000 + LANES);
    read_status(status);
    if (status !== '0) begin
      fail($sformatf("STATUS after reset is %h, expected 0", status));
    end
  endtask

  // software view of the rate table
  task automatic write_shadow(input logic [11:0] values[64]);
    for (int i = 0; i < 64; i++) begin
      apb_write(ADDRESS_RATE + 12'(4 * i), {20'(main_random.next()), values[i]});
    end
    shadow_table = values;
  endtask

  task automatic commit_and_wait();
    logic [31:0] previous;
    logic [31:0] current;
    read_status(previous);
    if (previous[STATUS_COMMIT_PENDING]) begin
      fail("commit requested while one is pending");
    end
    job_ready_forbidden = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_commit_rest(current);
    if (!current[STATUS_TABLE_VALID] || current[STATUS_TABLE_GEN] == previous[STATUS_TABLE_GEN]) begin
      fail($sformatf("commit did not complete: STATUS %h before, %h after", previous, current));
    end
    set_active(shadow_table);
  endtask

  task automatic load_table(input logic [11:0] values[64]);
    write_shadow(values);
    commit_and_wait();
  endtask

  function automatic void typical_table(output logic [11:0] values[64]);
    for (int i = 0; i < 64; i++) begin
      values[i] = typical_rate(i);
    end
  endfunction

  function automatic void random_table(output logic [11:0] values[64]);
    for (int i = 0; i < 64; i++) begin
      values[i] = 12'(random_below(4096));
    end
  endfunction

  // stimulus
  int next_tag = 0;
  int jobs_added = 0;
  bit reserved_noise = 1'b0;

  function automatic int add_image(input int kind);
    int id;
    id = image_seed.size();
    image_seed.push_back(main_random.next());
    image_kind.push_back(kind);
    image_region.push_back(load_count[0]);
    load_count++;
    smp_image.push_back(id);
    return id;
  endfunction


  // Expected results use the table that software last committed, so a test changes it only between jobs
  function automatic void add_job(input int image, input logic [63:0] beat0, input logic [63:0] beat1);
    job_entry_t entry;
    expected_entry_t expected_entry;
    beat0[8] = image_region[image];
    entry.beat0 = beat0;
    entry.beat1 = beat1;
    job_queue.push_back(entry);
    expected_entry.beat0 = beat0;
    expected_entry.beat1 = beat1;
    expected_entry.image = image;
    expected_entry.table_index = table_history.size() - 1;
    expected_entry.other_table_index = -1;
    expected_entry.planned = 1'b0;
    expected_entry.hold_after_header = 0;
    expected_job.push_back(expected_entry);
    jobs_added++;
  endfunction

  function automatic void add_block(input int image, input bit release_region, input int size, input int x0, input int y0,
                                    input int qp, input int lambda, input int count, input logic [63:0] candidates);
    int reserved;
    reserved = reserved_noise ? random_below(512) : 0;
    add_job(image, descriptor_beat0(next_tag, 1'b0, release_region, x0 / 4, y0 / 4, size, qp, count, lambda, reserved),
            candidates);
    next_tag = (next_tag + 1) % 256;
  endfunction

  // Slots from the count upwards hold junk, which the engine ignores
  function automatic logic [63:0] random_candidates(input int count);
    logic [63:0] beat;
    int mode;
    for (int k = 0; k < 8; k++) begin
      if (k < count) begin
        mode = random_below(67);
        beat[8 * k +: 8] = candidate(mode, random_below(2));
      end else begin
        beat[8 * k +: 8] = 8'(random_below(256));
      end
    end
    return beat;
  endfunction

  function automatic int random_x0(input int size);
    return 4 * random_below((64 - block_width(3'(size))) / 4 + 1);
  endfunction

  function automatic int random_y0(input int size);
    return 4 * random_below((64 - block_height(3'(size))) / 4 + 1);
  endfunction

  // Random calls go one to a statement, so that every simulator draws them in the same order
  function automatic void add_positioned_block(input int image, input bit release_region, input int size, input int qp,
                                               input int lambda, input int count, input logic [63:0] candidates);
    int x0;
    int y0;
    x0 = random_x0(size);
    y0 = random_y0(size);
    add_block(image, release_region, size, x0, y0, qp, lambda, count, candidates);
  endfunction

  function automatic void add_random_block(input int image, input bit release_region, input int size, input int count);
    int qp;
    logic [63:0] candidates;
    qp = random_range(18, 42);
    candidates = random_candidates(count);
    add_positioned_block(image, release_region, size, qp, lambda_for_qp(qp), count, candidates);
  endfunction

  function automatic void add_any_block(input int image, input bit release_region);
    int size;
    int count;
    size = random_below(6);
    count = random_range(1, 8);
    add_random_block(image, release_region, size, count);
  endfunction

  task automatic wait_drained(input int limit = 1000000);
    int waited;
    waited = 0;
    while (expected_job.size() != 0 || job_queue.size() != 0 || smp_image.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d results still outstanding", expected_job.size()));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_accepted();
    while (job_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // A long block of eight identical 16x16 candidates runs all its rounds, since no lane exits on a tie
  function automatic void add_long_block(input int image, input bit release_region);
    logic [63:0] beat;
    int mode;
    int x0;
    int y0;
    mode = random_below(67);
    for (int k = 0; k < 8; k++) begin
      beat[8 * k +: 8] = candidate(mode, 1'b0);
    end
    x0 = 16 * random_below(4);
    y0 = 16 * random_below(4);
    add_block(image, release_region, SIZE_16X16, x0, y0, 30, lambda_for_qp(30), 8, beat);
  endfunction

  // Every mode and split of one block position, costed by the model strip by strip, so that a
  // test can pick a candidate that exits in a chosen strip against a chosen best
  localparam int POOL_SIZE = 134;
  logic [7:0] pool_code[POOL_SIZE];
  int unsigned pool_prefix[POOL_SIZE][4];
  int unsigned pool_last_term[POOL_SIZE][4];

  function automatic void build_pool(input int image, input int size, input int x0, input int y0, input int qp,
                                     input int lambda);
    job_t job;
    candidate_t costed;
    int unsigned sum;
    int beats;
    fill_region(image);
    for (int k = 0; k < POOL_SIZE; k++) begin
      pool_code[k] = candidate(k % 67, 1'(k / 67));
      job = decode_job(descriptor_beat0(0, image_region[image], 1'b0, x0 / 4, y0 / 4, size, qp, 1, lambda, 0),
                       {56'(0), pool_code[k]});
      costed = evaluate_candidate(job, region_samples, active_table, 0);
      sum = 0;
      for (int strip = 0; strip < 4; strip++) begin
        pool_last_term[k][strip] = 0;
        if (strip < job.strips) begin
          sum = saturating_add(sum, longint'(costed.strip[strip].cost));
          beats = costed.strip[strip].geometry.beats;
          pool_last_term[k][strip] = costed.strip[strip].sse[beats - 1];
          if (costed.strip[strip].weighted_rate[beats - 1] < pool_last_term[k][strip]) begin
            pool_last_term[k][strip] = costed.strip[strip].weighted_rate[beats - 1];
          end
        end
        pool_prefix[k][strip] = sum;
      end
    end
  endfunction

  // A best candidate, and a later one that passes its cost in strip `strip`: in the first quarter
  // of that strip's cost (part 0), in the middle (part 1), only on its final beat (part 2) or anywhere (part 3)
  function automatic bit find_exit_pair(input int strip, input int part, input int start, output int best,
                                        output int late);
    longint unsigned start_sum;
    longint unsigned end_sum;
    longint unsigned total;
    bit fits;
    for (int i = 0; i < POOL_SIZE; i++) begin
      best = (start + i) % POOL_SIZE;
      total = pool_prefix[best][3];
      for (int j = 0; j < POOL_SIZE; j++) begin
        late = (start + 61 * j + 17) % POOL_SIZE;
        start_sum = strip == 0 ? 0 : pool_prefix[late][strip - 1];
        end_sum = pool_prefix[late][strip];
        if (late == best || start_sum > total || end_sum <= total) begin
          continue;
        end
        case (part)
          0: fits = (total - start_sum) * 4 < end_sum - start_sum;
          1: fits = (total - start_sum) * 4 >= end_sum - start_sum && (total - start_sum) * 4 < 3 * (end_sum - start_sum);
          2: fits = end_sum - total <= pool_last_term[late][strip];
          default: fits = 1'b1;
        endcase
        if (fits) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A third candidate that beats the best (wins) or loses to it
  function automatic bit find_third(input int best, input int late, input bit wins, input int start, output int third);
    for (int i = 0; i < POOL_SIZE; i++) begin
      third = (start + i) % POOL_SIZE;
      if (third == best || third == late) begin
        continue;
      end
      if (wins ? pool_prefix[third][3] < pool_prefix[best][3] : pool_prefix[third][3] > pool_prefix[best][3]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Round 0 evaluates `first` in every lane, round 1 `second` and round 2 `third`
  function automatic logic [63:0] round_candidates(input int count, input int first, input int second, input int third);
    logic [63:0] beat;
    int round;
    beat = random_candidates(count);
    for (int k = 0; k < count; k++) begin
      round = k / LANES;
      beat[8 * k +: 8] = pool_code[round == 0 ? first : round == 1 ? second : third];
    end
    return beat;
  endfunction

  // Directed two-lane situations. The model predicts which of them a job reaches when the job is
  // added, the result sink confirms the port side when the job completes, and a run fails if a
  // situation that it asked for was never reached.
  // two-lane case processes
  localparam int LANE_CASE_EXITS = 1;
  localparam int LANE_CASE_TIES = 2;
  localparam int LANE_CASE_DRAIN = 3;
  localparam int LANE_CASE_SPLITS = 4;
  int lane_case = 0;
  bit lane_case_done = 1'b0;

  string situation_text[SITUATIONS] = '{
    "tie of identical candidates in one round decides the winner",
    "tie of different candidates in one round decides the winner",
    "lane 1 ties with the best that lane 0 set in the round before",
    "lane 1 wins and swaps in the last round while lane 0 exits",
    "lane 1 wins and swaps in a middle round while lane 0 exits",
    "lane 0 exits on a best that lane 1 set in the round before",
    "lane 1 exits on a best that lane 0 set in the round before",
    "a last round in which both lanes exit ends early at the ports",
    "lane 1 wins the block queued behind N = 1 (lane 1 idle)",
    "lane 1 wins the block queued behind N = 3 (lane 1 idle in the last round)",
    "lane 1 wins the block queued behind N = 5 (lane 1 idle in the last round)",
    "lane 1 wins the block queued behind N = 7 (lane 1 idle in the last round)",
    "lane 0 wins with a horizontal split over lane 1 vertical",
    "lane 0 wins with a vertical split over lane 1 horizontal",
    "lane 1 wins with a horizontal split over lane 0 vertical",
    "lane 1 wins with a vertical split over lane 0 horizontal",
    "lane 1's best drains while the next block's first round runs",
    "lane 1's best drains while the next block's lane 1 wins round 0 before a further round",
    "4x8 queued behind a last round in which both lanes exit",
    "8x4 queued behind a last round in which both lanes exit",
    "8x8 queued behind a last round in which both lanes exit",
    "8x16 queued behind a last round in which both lanes exit",
    "16x8 queued behind a last round in which both lanes exit",
    "16x16 queued behind a last round in which both lanes exit"
  };
  int situation_count[SITUATIONS] = '{default: 0};
  bit situation_wanted[SITUATIONS] = '{default: 1'b0};

  function automatic void want_situation(input int first, input int last = -1);
    for (int i = first; i <= (last < 0 ? first : last); i++) begin
      situation_wanted[i] = 1'b1;
    end
  endfunction

  // These need the job queued behind the one before, and the drains a long drain of that one
  function automatic bit situation_queued(input int index);
    return index >= SITUATION_IDLE_LANE && index < SITUATION_MIXED || index >= SITUATION_DRAIN;
  endfunction

  round_planner planner = new();
  plan_t completed_plan;
  bit completed_planned = 1'b0;
  int completed_hold = 0;

  function automatic void situations_reached(input expected_entry_t entry);
    int n;
    bit queued;
    bit drained_long;
    int situations;
    plan_t plan;
    if (!entry.planned) begin
      completed_planned = 1'b0;
      return;
    end
    fill_region(entry.image);
    plan = planner.rounds_of(entry.beat0, entry.beat1, region_samples, job_table);
    situations = planner.situations(plan, completed_planned, completed_plan, completed_hold, int'(entry.beat0[20:18]));
    note($sformatf("%s: winner %0d, exits %b, costs %p, situations %h", job_name(entry), plan.winner,
                   {plan.exits[7], plan.exits[6], plan.exits[5], plan.exits[4], plan.exits[3], plan.exits[2],
                    plan.exits[1], plan.exits[0]}, plan.cost, situations));
    completed_plan = plan;
    completed_planned = 1'b1;
    completed_hold = entry.hold_after_header;
    n = results_checked;
    queued = n > 0 && n < accept_list.size() && accept_list[n] < header_list[n - 1];
    drained_long = n > 0 && last_beat_list[n - 1] - header_list[n - 1] >= 150;
    for (int i = 0; i < SITUATIONS; i++) begin
      if (!situations[i]) begin
        continue;
      end
      if (situation_queued(i) && !queued) begin
        note($sformatf("%s: not queued behind the job before, so not counted: %s", job_name(entry), situation_text[i]));
        continue;
      end
      if ((i == SITUATION_DRAIN || i == SITUATION_DRAIN_SWAP) && !drained_long) begin
        note($sformatf("%s: the drain before it was short, so not counted: %s", job_name(entry), situation_text[i]));
        continue;
      end
      situation_count[i]++;
    end
  endfunction

  function automatic void situations_report();
    for (int i = 0; i < SITUATIONS; i++) begin
      if (situation_count[i] > 0) begin
        $display("SITUATION %0d %-3d %s", i, situation_count[i], situation_text[i]);
      end
      if (situation_wanted[i] && situation_count[i] == 0) begin
        fail($sformatf("directed case never reached its situation: %s", situation_text[i]));
      end
    end
  endfunction

  function automatic plan_t plan_job(input int image, input logic [63:0] beat0, input logic [63:0] beat1);
    fill_region(image);
    return planner.rounds_of(beat0, beat1, region_samples, active_table);
  endfunction

  // A block whose situations the result sink plans when it completes, with a hold of the sink
  // after its header
  function automatic void add_planned(input int image, input bit release_region, input int size, input int x0,
                                      input int y0, input int qp, input int count, input logic [63:0] candidates,
                                      input int hold = 0);
    add_block(image, release_region, size, x0, y0, qp, lambda_for_qp(qp), count, candidates);
    expected_job[expected_job.size() - 1].planned = 1'b1;
    expected_job[expected_job.size() - 1].hold_after_header = hold;
  endfunction

  // Candidates with the cheapest one, by the model, moved to a chosen slot
  function automatic logic [63:0] cheapest_at(input int image, input int size, input int x0, input int y0, input int qp,
                                              input int count, input logic [63:0] candidates, input int slot);
    plan_t plan;
    int cheapest;
    logic [7:0] code;
    plan = plan_job(image, descriptor_beat0(0, image_region[image], 1'b0, x0 / 4, y0 / 4, size, qp, count,
                                            lambda_for_qp(qp), 0), candidates);
    cheapest = 0;
    for (int k = 1; k < count; k++) begin
      cheapest = plan.cost[k] < plan.cost[cheapest] ? k : cheapest;
    end
    code = candidates[8 * cheapest +: 8];
    candidates[8 * cheapest +: 8] = candidates[8 * slot +: 8];
    candidates[8 * slot +: 8] = code;
    return candidates;
  endfunction

  // Pool candidates by total cost, and by the strip in which their running cost passes a best
  function automatic int pool_between(input longint low, input longint high, input int start);
    int k;
    for (int i = 0; i < POOL_SIZE; i++) begin
      k = (start + i) % POOL_SIZE;
      if (longint'(pool_prefix[k][3]) > low && longint'(pool_prefix[k][3]) <= high) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int pool_exiting(input longint best, input int strip, input longint high, input int start,
                                      input bit final_beat = 1'b0);
    int k;
    for (int i = 0; i < POOL_SIZE; i++) begin
      k = (start + i) % POOL_SIZE;
      if (longint'(pool_prefix[k][3]) <= best || longint'(pool_prefix[k][3]) > high ||
          longint'(pool_prefix[k][strip]) <= best) begin
        continue;
      end
      if (strip > 0 && longint'(pool_prefix[k][strip - 1]) > best) begin
        continue;
      end
      if (final_beat && longint'(pool_prefix[k][strip]) - best > longint'(pool_last_term[k][strip])) begin
        continue;
      end
      return k;
    end
    return -1;
  endfunction

  function automatic logic [63:0] pool_candidates(input int count, input int codes[8]);
    logic [63:0] beat;
    beat = random_candidates(count);
    for (int k = 0; k < count; k++) begin
      beat[8 * k +: 8] = pool_code[codes[k]];
    end
    return beat;
  endfunction

  // sizes
  task automatic run_sizes();
    int kinds[6] = '{IMAGE_NATURAL, IMAGE_NOISE, IMAGE_DIAGONAL, IMAGE_EXTREME, IMAGE_NATURAL, IMAGE_ROWS};
    int image;
    int width;
    int height;
    int xs[6];
    int ys[6];
    int qp;
    int mode;
    logic [55:0] junk;
    logic [63:0] beat;
    res_ready_percent = 80;
    for (int size = 0; size < 6; size++) begin
      image = add_image(kinds[size]);
      width = block_width(3'(size));
      height = block_height(3'(size));
      xs = '{0, 64 - width, 0, 64 - width, 0, 0};
      ys = '{0, 0, 64 - height, 64 - height, 0, 0};
      xs[4] = random_x0(size);
      xs[5] = random_x0(size);
      ys[5] = random_y0(size);
      for (int position = 0; position < 6; position++) begin
        for (int split = 0; split < 2; split++) begin
          qp = random_range(20, 40);
          junk = 56'(random_below(1 << 20));
          mode = random_below(67);
          add_block(image, 1'b0, size, xs[position], ys[position], qp, lambda_for_qp(qp), 1,
                    {junk, candidate(mode, 1'(split))});
        end
      end
      beat = random_candidates(2);
      add_block(image, 1'b1, size, random_x0(size), 64 - height, 30, lambda_for_qp(30), 2, beat);
    end
    wait_drained();
    run_lane_case(LANE_CASE_SPLITS);
  endtask

  // modes
  task automatic run_modes();
    int image;
    int size;
    int qp;
    logic [63:0] beat;
    res_ready_percent = 90;
    for (int pass = 0; pass < 2; pass++) begin
      for (int mode = 0; mode < 67; mode++) begin
        if (mode % 23 == 0) begin
          image = add_image(mode == 23 ? IMAGE_DIAGONAL : IMAGE_NATURAL);
        end
        size = (mode + pass) % 6;
        qp = random_range(22, 37);
        add_positioned_block(image, mode % 23 == 22 || mode == 66, size, qp, lambda_for_qp(qp), 1,
                             {56'(0), candidate(mode, 1'((mode / 6 + pass) % 2))});
      end
    end
    image = add_image(IMAGE_NATURAL);
    for (int mode = 0; mode < 67; mode += 4) begin
      size = (mode / 4) % 6;
      beat = random_candidates(8);
      for (int k = 0; k < 2; k++) begin
        beat[8 * k +: 8] = candidate((mode + k) % 67, random_below(2));
      end
      add_positioned_block(image, mode + 4 >= 67, size, 30, lambda_for_qp(30), 2, beat);
    end
    wait_drained();
  endtask

  // Partial rounds and early exits. A column image is predicted exactly by the vertical mode 50,
  // a row image by the horizontal mode 18, so a good candidate can be placed at any index.
  function automatic logic [63:0] placed_candidates(input int count, input int good_index, input int good_mode,
                                                    input bit split);
    logic [63:0] beat;
    int mode;
    beat = random_candidates(count);
    for (int k = 0; k < count; k++) begin
      mode = random_range(2, 66);
      if (mode > good_mode - 8 && mode < good_mode + 8) begin
        mode = (mode + 24) % 65 + 2;
      end
      beat[8 * k +: 8] = candidate(mode, random_below(2));
    end
    beat[8 * good_index +: 8] = candidate(good_mode, split);
    return beat;
  endfunction

  task automatic run_partial();
    int counts[4] = '{1, 3, 5, 7};
    int image;
    int size;
    int count;
    int good_mode;
    int good_index;
    bit split;
    logic [63:0] beat;
    res_ready_percent = 85;
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 8; i++) begin
      size = (i + 3) % 6;
      add_random_block(image, i == 7, size, counts[i % 4]);
    end
    for (int pass = 0; pass < 2; pass++) begin
      image = add_image(pass == 0 ? IMAGE_COLUMNS : IMAGE_ROWS);
      good_mode = pass == 0 ? 50 : 18;
      for (int i = 0; i < 12; i++) begin
        size = 5 - (i % 4);
        count = i < 8 ? counts[i % 4] : 8 - (i % 2);
        case (i % 3)
          0: good_index = 0;
          1: good_index = count - 1;
          default: good_index = count / 2;
        endcase
        split = random_below(2);
        beat = placed_candidates(count, good_index, good_mode, split);
        add_positioned_block(image, i == 11, size, 27, lambda_for_qp(27), count, beat);
      end
    end
    wait_drained();
    run_exit_rounds();
    run_lane_case(LANE_CASE_EXITS);
  endtask

  // Exits placed in chosen strips of chosen rounds, with the next job always queued. Scenarios
  // that the costs of a natural image cannot give are placed on a column or row image, whose
  // costs spread far more.
  task automatic run_exit_rounds();
    int exit_strip[11] = '{3, 3, 3, 1, 1, 0, 3, 3, 3, 2, 0};
    int exit_part[11] = '{0, 2, 1, 1, 0, 3, 0, 1, 2, 2, 1};
    bit third_wins[6] = '{1, 1, 0, 1, 0, 1};
    bit placed[11] = '{default: 1'b0};
    int follow_strip[5] = '{3, 2, 1, 0, 3};
    int follow_part[5] = '{2, 2, 2, 2, 0};
    bit followed[5] = '{default: 1'b0};
    int image;
    int best;
    int late;
    int third;
    int count;
    int start;
    int follow_count;
    bit follow_split;
    logic [63:0] beat;
    res_ready_percent = 100;
    for (int pass = 0; pass < 3; pass++) begin
      if (placed.and() == 1'b1 && followed.and() == 1'b1) begin
        break;
      end
      image = add_image(pass == 0 ? IMAGE_NATURAL : pass == 1 ? IMAGE_COLUMNS : IMAGE_ROWS);
      build_pool(image, SIZE_16X16, 16, 16, 30, lambda_for_qp(30));

      // A round that ends early in the middle of a block, then a third round that must run in full
      count = 2 * LANES + 1 > 8 ? 8 : 2 * LANES + 1;
      for (int i = 0; i < 6; i++) begin
        if (placed[i] || !find_exit_pair(exit_strip[i], exit_part[i], random_below(POOL_SIZE), best, late) ||
            !find_third(best, late, third_wins[i], random_below(POOL_SIZE), third)) begin
          continue;
        end
        placed[i] = 1'b1;
        note($sformatf("round 1 exits in strip %0d (part %0d): costs %0d, %0d, %0d", exit_strip[i], exit_part[i],
                       pool_prefix[best][3], pool_prefix[late][3], pool_prefix[third][3]));
        add_block(image, 1'b0, SIZE_16X16, 16, 16, 30, lambda_for_qp(30), count,
                  round_candidates(count, best, late, third));
        if (i % 2 == 1) begin
          add_random_block(image, 1'b0, SIZE_4X8 + random_below(2), 1);
        end
      end

      // The last round of a block ends early at several points of its last strip
      count = 2 * LANES;
      for (int i = 6; i < 11; i++) begin
        if (placed[i] || !find_exit_pair(exit_strip[i], exit_part[i], random_below(POOL_SIZE), best, late)) begin
          continue;
        end
        placed[i] = 1'b1;
        note($sformatf("last round exits in strip %0d (part %0d): costs %0d, %0d", exit_strip[i], exit_part[i],
                       pool_prefix[best][3], pool_prefix[late][3]));
        add_block(image, 1'b0, SIZE_16X16, 16, 16, 30, lambda_for_qp(30), count,
                  round_candidates(count, best, late, late));
        if (i == 8) begin
          add_random_block(image, 1'b0, SIZE_8X8, 2);
        end
      end

      // Every size queued behind a last round that exits early: on the final cost beat of each
      // strip, and early in the last one. The next block's first strip can start while the exited
      // strip is still in the lane, so the first candidate after it takes the other split and a
      // strip of another shape, except in the last 16x16, which keeps the split.
      count = 2 * LANES;
      for (int point = 0; point < 5; point++) begin
        if (followed[point] || !find_exit_pair(follow_strip[point], follow_part[point], 0, best, late)) begin
          continue;
        end
        followed[point] = 1'b1;
        note($sformatf("last round exits in strip %0d (part %0d) from tag %0d, then every size", follow_strip[point],
                       follow_part[point], next_tag));
        for (int follow = 0; follow < 7; follow++) begin
          start = random_below(POOL_SIZE);
          void'(find_exit_pair(follow_strip[point], follow_part[point], start, best, late));
          add_block(image, 1'b0, SIZE_16X16, 16, 16, 30, lambda_for_qp(30), count,
                    round_candidates(count, best, late, late));
          follow_count = (follow + point) % 2 == 0 ? 1 : 3;
          follow_split = follow < 6 ? !pool_code[late][7] : pool_code[late][7];
          beat = random_candidates(follow_count);
          beat[7] = follow_split;
          add_positioned_block(image, 1'b0, follow < 6 ? follow : SIZE_16X16, 30, lambda_for_qp(30), follow_count,
                               beat);
        end
      end
      beat = random_candidates(3);
      add_positioned_block(image, 1'b1, SIZE_16X8, 30, lambda_for_qp(30), 3, beat);
    end
    for (int point = 0; point < 5; point++) begin
      if (!followed[point]) begin
        fail($sformatf("no candidates found for a last round that exits in strip %0d, part %0d, before every size",
                       follow_strip[point], follow_part[point]));
      end
    end
    for (int i = 0; i < 11; i++) begin
      if (!placed[i]) begin
        fail($sformatf("no candidates found for an exit in strip %0d, part %0d, %s", exit_strip[i], exit_part[i],
                       i < 6 ? "round 1 of 3" : "last round"));
      end
    end
    wait_drained();
  endtask

  // park
  task automatic run_park();
    int image;
    int size;
    logic [11:0] values[64];

    // last block of a stream with the result held
    res_hold_low = 1'b1;
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b0, SIZE_8X8, 1);
    add_random_block(image, 1'b0, SIZE_16X16, 2);
    add_random_block(image, 1'b1, SIZE_16X8, 3);
    wait_until_accepted();
    wait_cycles(3000);
    if (res_valid !== 1'b1) begin
      fail("no result offered while res_ready is held low");
    end
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b1, "ENGINE_BUSY with a result pending");
    res_hold_low = 1'b0;
    wait_drained();
    wait_cycles(100);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY once idle");

    // result held in the middle of its payload across the point where the engine would park
    image = add_image(IMAGE_DIAGONAL);
    add_random_block(image, 1'b1, SIZE_16X16, 2);
    while (res_beat < 5 && expected_job.size() != 0) begin
      @(negedge clk);
    end
    res_hold_low = 1'b1;
    wait_cycles(2500);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b1, "ENGINE_BUSY while a result drains");
    res_hold_low = 1'b0;
    wait_drained();

    // region load while idle
    wait_cycles(200);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY once idle");
    image = add_image(IMAGE_NOISE);
    wait_drained();
    wait_cycles(200);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY with a loaded region and no job");

    // commit while idle, then jobs on the region loaded while idle
    random_table(values);
    load_table(values);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY after a commit while idle");
    for (int i = 0; i < 4; i++) begin
      add_any_block(image, i == 3);
    end

    // several results queued behind a held sink, so that rounds meet drains
    res_hold_low = 1'b1;
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 5; i++) begin
      size = SIZE_8X8 + random_below(4);
      add_random_block(image, i == 4, size, random_range(1, 3));
    end
    wait_cycles(4000);
    res_hold_low = 1'b0;
    wait_drained();
    run_lane_case(LANE_CASE_DRAIN);
  endtask

  // core reset sweep
  localparam real SWEEP_SPAN_NS = 140.0;
  localparam int SWEEP_READ_LIMIT = 400;
  // clk bits reach STATUS up to three pclk cycles late
  localparam real STATUS_LAG_NS = 30.0;
  int sweep_repeated = 0;
  int sweep_unseen = 0;

  // core reset
  task automatic run_core_reset();
    int image;
    logic [31:0] status;
    logic [11:0] values[64];
    int delay;

    // mid-traffic, with a result draining, a region loading and a job half sent
    res_ready_percent = 60;
    job_gap_percent = 40;
    smp_gap_percent = 20;
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b0, SIZE_8X8, 2);
    add_random_block(image, 1'b1, SIZE_16X16, 3);
    image = add_image(IMAGE_NOISE);
    for (int i = 0; i < 3; i++) begin
      add_random_block(image, i == 2, SIZE_16X8, 4);
    end
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b1, SIZE_8X16, 2);
    for (int waited = 0; waited < 20000; waited++) begin
      @(negedge clk);
      if (res_beat > 0 && smp_image.size() > 0 && smp_beat > 0 && job_queue.size() > 0) begin
        break;
      end
    end
    note($sformatf("core reset with result beat %0d, region beat %0d, job beat %0d outstanding", res_beat, smp_beat,
                   job_beat));
    core_reset_assert();

    // a region and a job offered in the first cycle after the reset
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b0, SIZE_16X16, 5);
    add_random_block(image, 1'b1, SIZE_4X8, 2);
    repeat (4) @(posedge clk);
    job_ready_forbidden = 1'b1;
    core_reset_release();
    wait_cycles(1200);
    read_status(status);
    if (status[STATUS_TABLE_VALID] || status[STATUS_TABLE_GEN] || status[STATUS_COMMIT_PENDING] ||
        status[STATUS_CORE_IN_RESET]) begin
      fail($sformatf("STATUS %h after a core reset with no commit pending", status));
    end
    if (smp_image.size() != 0) begin
      fail("the region offered after the core reset was not loaded");
    end
    commit_and_wait();
    wait_drained();

    // a long pulse, with CORE_IN_RESET seen on the APB side, after an odd number of commits
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b0, SIZE_8X8, 3);
    add_random_block(image, 1'b1, SIZE_16X16, 8);
    wait_until_accepted();
    wait_cycles(300);
    core_reset_assert();
    wait_cycles(60);
    expect_status_bit(STATUS_CORE_IN_RESET, 1'b1, "CORE_IN_RESET during a core reset");
    job_ready_forbidden = 1'b1;
    core_reset_release();
    image = add_image(IMAGE_ROWS);
    add_random_block(image, 1'b1, SIZE_8X4, 4);
    wait_cycles(800);
    read_status(status);
    if (status[2:0] !== 3'b000 || status[STATUS_CORE_IN_RESET]) begin
      fail($sformatf("STATUS %h after a core reset that followed an odd number of commits", status));
    end
    commit_and_wait();
    wait_drained();

    // reset while a commit waits for a block boundary, so the request completes afterwards
    random_table(values);
    write_shadow(values);
    image = add_image(IMAGE_NOISE);
    wait_drained();
    add_long_block(image, 1'b1);
    wait_until_accepted();
    wait_cycles(100);
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(50);
    core_reset_pulse(8, 1'b1);
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b1, SIZE_16X16, 4);
    wait_commit_rest(status);
    if (status[2:0] !== 3'b110) begin
      fail($sformatf("STATUS %h: the commit pending at the core reset did not complete once", status));
    end
    wait_drained();

    // reset at several points of a commit on an idle engine, shortest pulse
    for (int point = 0; point < 4; point++) begin
      delay = point == 0 ? 0 : 10 + 18 * (point - 1);
      job_ready_forbidden = 1'b0;
      apb_write(ADDRESS_CTRL, 32'h1);
      wait_cycles(delay);
      core_reset_pulse(6, 1'b1);
      wait_commit_rest(status);
      wait_cycles(20);
      read_status(status);
      note($sformatf("core reset %0d cycles into a commit: STATUS %h", delay, status));
      if (status[STATUS_TABLE_VALID] !== status[STATUS_TABLE_GEN]) begin
        fail($sformatf("STATUS %h: more than one copy after the core reset", status));
      end
      if (!status[STATUS_TABLE_VALID]) begin
        commit_and_wait();
      end
      image = add_image(IMAGE_NATURAL);
      add_any_block(image, 1'b0);
      add_any_block(image, 1'b1);
      wait_drained();
    end

    // reset swept across every phase of a commit on an idle engine
    wait_cycles(100);
    for (real offset = 0.0; offset < SWEEP_SPAN_NS; offset += 1.5 * clk_period) begin
      commit_with_core_reset(offset);
    end
    note($sformatf("core reset swept over a commit: %0d offsets copied again, %0d too late for the APB side to see",
                   sweep_repeated, sweep_unseen));
    image = add_image(IMAGE_NATURAL);
    add_any_block(image, 1'b1);
    wait_drained();
  endtask

  // Core reset during a commit
  task automatic commit_with_core_reset(input real offset);
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] seen[$];
    realtime setup_end[$];
    realtime commit_edge;
    realtime fall;
    realtime acted;
    realtime copy_seen;
    real half_period;
    real phase;
    bit reset_done;
    bit pending_after;
    bit pending_late;
    int index;
    string reads;

    // a few shadow entries
    for (int i = 0; i < 3; i++) begin
      index = random_below(64);
      shadow_table[index] = 12'(random_below(4096));
      apb_write(ADDRESS_RATE + 12'(4 * index), {20'h0, shadow_table[index]});
    end
    read_status(previous);

    // CTRL write
    job_ready_forbidden = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_CTRL;
    apb_pwdata = 32'h1;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail("CTRL write before the core reset was refused");
    end
    @(posedge pclk);
    commit_edge = $realtime;

    // Core reset at the offset, moved at least a quarter of a half period away from clk edges
    reset_done = 1'b0;
    fork
      begin
        half_period = clk_period / 2.0;
        fall = commit_edge + offset;
        phase = fall / half_period - $floor(fall / half_period);
        if (phase < 0.25) begin
          fall += (0.25 - phase) * half_period;
        end else if (phase > 0.75) begin
          fall += (1.25 - phase) * half_period;
        end
        #(fall - $realtime);
        rst_n = 1'b0;
        load_count = 0;

        // first edge at which the logic is reset
        wait (core_chain_stages[1]);
        @(posedge clk);
        acted = $realtime;
        #(fall + 8 * clk_period - $realtime);
        rst_n = 1'b1;
        reset_done = 1'b1;
      end
    join_none

    // STATUS reads back to back, until COMMIT_PENDING is 0 after the reset
    for (int read = 0; read < SWEEP_READ_LIMIT; read++) begin
      @(negedge pclk);
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDRESS_STATUS;
      apb_pwdata = main_random.next();
      @(posedge pclk);
      setup_end.push_back($realtime);
      @(negedge pclk);
      apb_penable = 1'b1;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
        fail("STATUS read during a commit was refused");
      end
      seen.push_back(apb_prdata);
      if (reset_done && setup_end[read] > acted + STATUS_LAG_NS && !apb_prdata[STATUS_COMMIT_PENDING]) begin
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    read_status(status);

    // what the reads saw
    copy_seen = acted;
    pending_after = 1'b0;
    pending_late = 1'b0;
    reads = "";
    foreach (seen[i]) begin
      reads = {reads, $sformatf(" %02h", seen[i][4:0])};
      if (seen[i][STATUS_TABLE_VALID] && seen[i][STATUS_TABLE_GEN] != previous[STATUS_TABLE_GEN] && setup_end[i] < copy_seen) begin
        copy_seen = setup_end[i];
      end
      if (seen[i][STATUS_COMMIT_PENDING] && setup_end[i] > acted) begin
        pending_after = 1'b1;
        pending_late |= setup_end[i] > acted + STATUS_LAG_NS;
      end
    end
    for (int waited = 0; waited < 100 && job_ready !== 1'b1; waited++) begin
      @(negedge clk);
    end

    if (seen[seen.size() - 1][STATUS_COMMIT_PENDING]) begin
      fail($sformatf("COMMIT_PENDING never fell after a core reset %0.2f ns into a commit", offset));
    end
    if (status[STATUS_TABLE_VALID] !== status[STATUS_TABLE_GEN]) begin
      fail($sformatf("STATUS %h after a core reset %0.2f ns into a commit: the table was copied twice", status, offset));
    end

    // The APB side can miss a reset acting over three pclk cycles after the copy was seen and under three before COMMIT_PENDING fell.
    if (pending_late || (pending_after && copy_seen + STATUS_LAG_NS >= acted)) begin
      sweep_repeated++;
      if (status[2:1] !== 2'b11 || job_ready !== 1'b1) begin
        fail($sformatf("STATUS %h, job_ready %b: commit pending at a core reset %0.2f ns after CTRL not copied again, reads%s",
                       status, job_ready, offset, reads));
      end
    end else if (pending_after) begin
      sweep_unseen++;
    end

    if (status[STATUS_TABLE_VALID]) begin
      set_active(shadow_table);
    end else begin
      commit_and_wait();
    end
  endtask

  // APB reset
  task automatic run_apb_reset();
    int image;
    logic [31:0] status;
    logic [31:0] previous;
    logic [31:0] value;
    logic [11:0] table_a[64];
    logic [11:0] table_b[64];
    logic error;
    bit aborted;
    int delay;

    // mid-traffic, with an access cut short and one in the first cycle after the reset
    res_ready_percent = 70;
    smp_gap_percent = 10;
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 4; i++) begin
      add_any_block(image, i == 3);
    end
    image = add_image(IMAGE_DIAGONAL);
    for (int i = 0; i < 3; i++) begin
      add_any_block(image, i == 2);
    end
    wait_cycles(900);
    read_status(previous);
    fork
      apb_transfer(1'b0, ADDRESS_ID, '0, value, error, aborted);
      apb_reset_pulse(8);
    join
    apb_expect(ADDRESS_CTRL, '0);
    read_status(status);
    if (status[2:0] !== previous[2:0]) begin
      fail($sformatf("STATUS %h after an APB reset alone, %h before", status, previous));
    end
    for (int i = 0; i < 64; i += 9) begin
      apb_expect(ADDRESS_RATE + 12'(4 * i), {20'h0, shadow_table[i]});
    end
    wait_drained();

    // APB reset during a long block, before the core copies, with no copy afterwards
    table_a = active_table;
    random_table(table_b);
    write_shadow(table_b);
    image = add_image(IMAGE_NOISE);
    wait_drained();
    for (int point = 0; point < 3; point++) begin
      add_long_block(image, 1'b0);
      wait_until_accepted();
      wait_cycles(60);
      read_status(previous);
      apb_write(ADDRESS_CTRL, 32'h1);
      repeat (point) @(posedge pclk);
      apb_reset_pulse(6 + point);
      apb_expect(ADDRESS_CTRL, '0);
      wait_drained();
      wait_cycles(400);
      read_status(status);
      if (status[2:0] !== previous[2:0]) begin
        fail($sformatf("STATUS %h: a copy followed an APB reset during a block, %h before", status, previous));
      end
    end
    add_random_block(image, 1'b1, SIZE_16X16, 8);
    wait_drained();

    // APB reset after the core copies, which must neither lose nor repeat the copy
    read_status(previous);
    apb_write(ADDRESS_CTRL, 32'h1);
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (status[STATUS_TABLE_GEN] != previous[STATUS_TABLE_GEN]) begin
        break;
      end
    end
    apb_reset_pulse(6);
    set_active(table_b);
    wait_cycles(400);
    read_status(status);
    if (status[2:0] !== {~previous[STATUS_TABLE_GEN], 2'b10}) begin
      fail($sformatf("STATUS %h: the copy before the APB reset was lost or repeated, %h before", status, previous));
    end
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 3; i++) begin
      add_any_block(image, i == 2);
    end
    wait_drained();

    // around a block boundary, where TABLE_GEN decides which table the next jobs see
    image = add_image(IMAGE_NATURAL);
    for (int point = 0; point < 4; point++) begin
      write_shadow(point % 2 == 0 ? table_a : table_b);
      add_random_block(image, 1'b0, SIZE_16X8, random_range(2, 6));
      wait_until_accepted();
      read_status(previous);
      apb_write(ADDRESS_CTRL, 32'h1);
      delay = random_below(40);
      repeat (delay) @(posedge pclk);
      apb_reset_pulse(6);
      wait_drained();
      wait_cycles(200);
      read_status(status);
      if (status[STATUS_COMMIT_PENDING] || !status[STATUS_TABLE_VALID]) begin
        fail($sformatf("STATUS %h after an APB reset near a block boundary", status));
      end
      if (status[STATUS_TABLE_GEN] != previous[STATUS_TABLE_GEN]) begin
        set_active(shadow_table);
      end
      note($sformatf("APB reset %0d cycles after a commit near a block boundary: copy %s", delay,
                     status[STATUS_TABLE_GEN] != previous[STATUS_TABLE_GEN] ? "done" : "not done"));
      add_any_block(image, 1'b0);
    end
    add_any_block(image, 1'b1);
    wait_drained();

    // an odd number of commits, then an APB reset alone
    read_status(previous);
    if (!previous[STATUS_TABLE_GEN]) begin
      commit_and_wait();
      read_status(previous);
    end
    apb_reset_pulse(8);
    wait_cycles(600);
    read_status(status);
    if (status[2:0] !== previous[2:0]) begin
      fail($sformatf("STATUS %h: an APB reset after an odd number of commits changed the table, %h before", status,
                     previous));
    end
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b1, SIZE_16X16, 8);
    wait_drained();

    // STATUS read in the first cycle after an APB reset, at both table generations
    for (int generation = 1; generation >= 0; generation--) begin
      read_status(previous);
      if (previous[STATUS_TABLE_GEN] != generation) begin
        commit_and_wait();
      end
      wait_cycles(100);
      read_status(previous);
      if (previous !== {29'h0, 1'(generation), 2'b10}) begin
        fail($sformatf("STATUS %h on an idle engine before the APB reset", previous));
      end
      apb_reset_pulse(generation == 1 ? 9 : 6);
      read_status(status);
      if (status !== previous) begin
        fail($sformatf("STATUS %h in the first access after an APB reset, expected %h", status, previous));
      end
    end
  endtask

  // Cost of a job's candidates by the model, with the table now active
  function automatic int unsigned model_cost(input int image, input logic [63:0] beat0, input logic [63:0] beat1,
                                             input int index);
    candidate_t costed;
    fill_region(image);
    costed = evaluate_candidate(decode_job(beat0, beat1), region_samples, active_table, index);
    return costed.cost;
  endfunction

  // A block with a low best, straight followed by blocks whose every candidate costs more
  task automatic run_best_reset();
    int image;
    int unsigned low;
    int unsigned cheapest;
    int unsigned low_candidate;
    int count;
    logic [63:0] beat;
    expected_entry_t entry;
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 3; i++) begin
      add_positioned_block(image, 1'b0, SIZE_16X16, 30, lambda_for_qp(24), 8, random_candidates(8));
      entry = expected_job[expected_job.size() - 1];
      low = COST_MAX;
      for (int k = 0; k < 8; k++) begin
        cheapest = model_cost(image, entry.beat0, entry.beat1, k);
        low = cheapest < low ? cheapest : low;
      end
      count = i + 1;
      beat = random_candidates(count);
      add_positioned_block(image, i == 2, i == 2 ? SIZE_16X16 : SIZE_8X8, 30, 24'hff_ffff, count, beat);
      entry = expected_job[expected_job.size() - 1];
      cheapest = COST_MAX;
      for (int k = 0; k < count; k++) begin
        low_candidate = model_cost(image, entry.beat0, entry.beat1, k);
        cheapest = low_candidate < cheapest ? low_candidate : cheapest;
      end
      note($sformatf("best %0d, then a block of %0d candidates costing %0d or more", low, count, cheapest));
      if (cheapest <= low) begin
        fail("the second block does not cost more than the best of the first");
      end
    end
    wait_drained();
  endtask

  // cost saturation and ties
  task automatic run_cost();
    int image;
    int mode;
    logic [63:0] beat;
    logic [11:0] values[64];
    int qp;
    int lambda;
    res_ready_percent = 100;
    run_best_reset();

    // identical candidates, where the lowest index must win
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 6; i++) begin
      mode = random_below(67);
      beat = random_candidates(8);
      for (int k = 0; k < 8; k++) begin
        if (i % 2 == 0 || k % 3 != 0) begin
          beat[8 * k +: 8] = candidate(mode, i % 2);
        end
      end
      add_positioned_block(image, 1'b0, i % 6, 32, lambda_for_qp(32), 8, beat);
    end
    add_block(image, 1'b1, SIZE_8X8, 16, 16, 32, lambda_for_qp(32), 2, {48'(0), candidate(1, 0), candidate(0, 0)});
    image = add_image(IMAGE_FLAT);
    for (int i = 0; i < 4; i++) begin
      add_random_block(image, i == 3, 2 + i, 8);
    end
    wait_drained();

    // saturation with a full table, the largest lambda, the lowest QpY and noisy samples
    for (int i = 0; i < 64; i++) begin
      values[i] = 12'hfff;
    end
    load_table(values);
    image = add_image(IMAGE_EXTREME);
    for (int i = 0; i < 4; i++) begin
      beat = random_candidates(8);
      add_positioned_block(image, 1'b0, SIZE_16X16, 0, 24'hff_ffff, 8, beat);
    end
    for (int i = 0; i < 4; i++) begin
      qp = random_below(4);
      lambda = 24'h10_0000 << random_below(4);
      beat = random_candidates(8);
      add_positioned_block(image, i == 3, SIZE_16X8 - i, qp, lambda, 8, beat);
    end
    wait_drained();
    image = add_image(IMAGE_NOISE);
    for (int i = 0; i < 4; i++) begin
      lambda = random_range(1 << 16, (1 << 24) - 1);
      beat = random_candidates(5);
      add_positioned_block(image, i == 3, i + 2, 0, lambda, 5, beat);
    end
    wait_drained();
    typical_table(values);
    load_table(values);
    run_lane_case(LANE_CASE_TIES);
  endtask

  // malformed descriptors, each between good ones
  task automatic run_malformed();
    int image;
    int size;
    logic [63:0] beat;
    reserved_noise = 1'b1;
    res_ready_percent = 75;
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b0, SIZE_8X8, 2);
    for (int bad_size = 6; bad_size < 8; bad_size++) begin
      add_block(image, 1'b0, bad_size, 0, 0, 31, 5000, 2, random_candidates(2));
      add_random_block(image, 1'b0, bad_size - 6, 3);
    end
    add_block(image, 1'b0, SIZE_8X8, 8, 8, 40, 100, 0, random_candidates(8));
    for (int count = 9; count < 16; count++) begin
      size = random_below(6);
      beat = random_candidates(8);
      add_block(image, 1'b0, size, 0, 0, count * 4, 100, count, beat);
    end
    add_random_block(image, 1'b0, SIZE_16X16, 8);
    for (int i = 0; i < 6; i++) begin
      beat = random_candidates(8);
      beat[8 * (i + 1) +: 7] = 7'(67 + i * 12);
      add_block(image, 1'b0, i, 0, 0, 30, 4000, i + 2, beat);
      add_block(image, 1'b0, i, 0, 0, 30, 4000, i + 1, beat);
    end
    add_block(image, 1'b0, SIZE_8X8, 0, 0, 30, 4000, 8, {candidate(127, 1'b0), 56'(0)});
    add_block(image, 1'b0, SIZE_8X8, 60, 0, 30, 4000, 1, random_candidates(1));
    add_block(image, 1'b0, SIZE_16X16, 52, 48, 30, 4000, 1, random_candidates(1));
    add_block(image, 1'b0, SIZE_16X8, 0, 60, 30, 4000, 1, random_candidates(1));
    add_block(image, 1'b0, SIZE_4X8, 60, 60, 30, 4000, 1, random_candidates(1));
    add_random_block(image, 1'b1, SIZE_8X4, 1);
    wait_drained();

    // A malformed job straight between two good ones, behind blocks of every length
    image = add_image(IMAGE_NATURAL);
    wait_drained();
    add_long_block(image, 1'b0);
    add_block(image, 1'b0, SIZE_8X8, 8, 8, 30, 4000, 0, random_candidates(8));
    add_random_block(image, 1'b0, SIZE_4X8, 1);
    add_random_block(image, 1'b0, SIZE_16X16, 3);
    add_block(image, 1'b0, 7, 0, 0, 30, 4000, 2, random_candidates(2));
    add_random_block(image, 1'b0, SIZE_16X8, 5);
    add_block(image, 1'b0, SIZE_16X16, 56, 0, 30, 4000, 1, random_candidates(1));
    add_block(image, 1'b0, SIZE_16X16, 48, 48, 30, 4000, 4, random_candidates(4));
    add_random_block(image, 1'b1, SIZE_8X4, 2);

    // a region released only by a malformed job
    image = add_image(IMAGE_NOISE);
    add_block(image, 1'b1, 7, 0, 0, 12, 1, 3, random_candidates(3));
    image = add_image(IMAGE_NATURAL);
    add_random_block(image, 1'b1, SIZE_8X16, 4);
    image = add_image(IMAGE_DIAGONAL);
    add_random_block(image, 1'b0, SIZE_4X8, 1);
    add_block(image, 1'b1, SIZE_16X16, 48, 48, 63, 0, 2, random_candidates(2));
    wait_drained();
    reserved_noise = 1'b0;
  endtask

  // sustained workload of 16x16 blocks with eight candidates
  task automatic run_workload();
    int image;
    int order[16];
    int swap_index;
    int qp;
    longint interval;
    longint largest;
    longint smallest;
    res_ready_percent = 100;
    header_cycle.delete();
    $display("FIGURE workload_begin_ns %0d", longint'($realtime));
    for (int region = 0; region < 3; region++) begin
      image = add_image(IMAGE_NATURAL);
      for (int i = 0; i < 16; i++) begin
        order[i] = i;
      end
      for (int i = 15; i > 0; i--) begin
        swap_index = random_below(i + 1);
        {order[i], order[swap_index]} = {order[swap_index], order[i]};
      end
      for (int i = 0; i < 10; i++) begin
        qp = random_range(22, 37);
        add_block(image, i == 9, SIZE_16X16, 16 * (order[i] % 4), 16 * (order[i] / 4), qp, lambda_for_qp(qp), 8,
                  random_candidates(8));
      end
    end
    wait_drained();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    largest = 0;
    smallest = header_cycle[header_cycle.size() - 1];
    for (int i = 1; i < header_cycle.size(); i++) begin
      interval = header_cycle[i] - header_cycle[i - 1];
      if (interval > largest) begin
        largest = interval;
      end
      if (interval < smallest) begin
        smallest = interval;
      end
    end
    note($sformatf("%0d results, first header at cycle %0d, last at %0d, intervals %0d to %0d, mean %0d",
                   header_cycle.size(), header_cycle[0], header_cycle[header_cycle.size() - 1], smallest, largest,
                   (header_cycle[header_cycle.size() - 1] - header_cycle[0]) / (header_cycle.size() - 1)));
    $display("FIGURE block_cycles %0d", largest);
  endtask

  // idle
  task automatic run_idle();
    wait_cycles(200);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY with no work");
    res_valid_forbidden = 1'b1;
    $display("FIGURE idle_begin_ns %0d", longint'($realtime));
    wait_cycles(6000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY with no work");
    res_valid_forbidden = 1'b0;

    // In test mode the reset ports skip their synchronizers, so the ports fall within two edges
    scan_mode = 1'b1;
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (job_ready !== 1'b0 || smp_ready !== 1'b0) begin
      fail("a core reset in test mode did not bypass its synchronizer");
    end
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    if (apb_pready !== 1'b0) begin
      fail("an APB reset in test mode did not bypass its synchronizer");
    end
    job_ready_forbidden = 1'b1;
    core_reset_release();
    @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    scan_mode = 1'b0;
    repeat (4) @(posedge pclk);
    apb_expect(ADDRESS_CTRL, '0);
  endtask

  // registers
  task automatic run_apb();
    logic [11:0] values[64];
    logic [11:0] pattern[64];
    logic [31:0] status;
    logic [31:0] previous;
    logic [11:0] bad_addresses[12] = '{12'h00c, 12'h010, 12'h0fc, 12'h200, 12'h204, 12'h300, 12'h7fc, 12'hffc,
                                       12'h001, 12'h006, 12'h103, 12'h1fe};
    int image;

    // shadow table written and read back, upper bits dropped
    for (int i = 0; i < 64; i++) begin
      pattern[i] = 12'((i * 1237 + 91) % 4096);
      apb_write(ADDRESS_RATE + 12'(4 * i), {20'hfffff, pattern[i]});
    end
    for (int i = 0; i < 64; i++) begin
      apb_expect(ADDRESS_RATE + 12'(4 * i), {20'h0, pattern[i]});
    end
    shadow_table = pattern;

    // refused accesses change nothing
    foreach (bad_addresses[i]) begin
      apb_read(bad_addresses[i], status, 1'b1);
      apb_write(bad_addresses[i], 32'hffff_ffff, 1'b1);
    end
    apb_write(ADDRESS_STATUS, 32'h1f, 1'b1);
    apb_write(ADDRESS_ID, 32'h0, 1'b1);
    apb_write(ADDRESS_CTRL, 32'hffff_fffe);
    apb_expect(ADDRESS_CTRL, '0);
    apb_expect(ADDRESS_ID, 32'h4953_5000 + LANES);
    read_status(status);
    if (status !== '0) begin
      fail($sformatf("STATUS %h after refused and reserved writes", status));
    end
    for (int i = 0; i < 64; i++) begin
      apb_expect(ADDRESS_RATE + 12'(4 * i), {20'h0, pattern[i]});
    end

    // first commit, then a pending one held by a long block
    commit_and_wait();
    typical_table(values);
    write_shadow(values);
    image = add_image(IMAGE_NOISE);
    wait_drained();
    add_long_block(image, 1'b0);
    wait_until_accepted();
    wait_cycles(40);
    read_status(previous);
    apb_write(ADDRESS_CTRL, 32'h1);
    read_status(status);
    if (!status[STATUS_COMMIT_PENDING] || !status[STATUS_ENGINE_BUSY]) begin
      fail($sformatf("STATUS %h during a commit held by a block", status));
    end
    apb_write(ADDRESS_RATE + 12'(4 * 7), 32'h0000_0abc, 1'b1);
    apb_write(ADDRESS_CTRL, 32'h1, 1'b1);
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_expect(ADDRESS_RATE + 12'(4 * 7), {20'h0, values[7]});
    apb_expect(ADDRESS_CTRL, '0);
    read_status(status);
    if (status[2:0] !== {previous[STATUS_TABLE_GEN], 2'b11}) begin
      fail($sformatf("STATUS %h: the commit did not wait for the block boundary", status));
    end
    wait_commit_rest(status);
    if (status[2:0] !== {~previous[STATUS_TABLE_GEN], 2'b10}) begin
      fail($sformatf("STATUS %h after the held commit", status));
    end
    set_active(values);
    for (int i = 0; i < 3; i++) begin
      add_any_block(image, i == 2);
    end
    wait_drained();

    // the shadow table survives an APB reset
    apb_reset_pulse(7);
    for (int i = 0; i < 64; i++) begin
      apb_expect(ADDRESS_RATE + 12'(4 * i), {20'h0, values[i]});
    end
    apb_expect(ADDRESS_CTRL, '0);
    run_commit_boundary();
    run_late_jobs();
  endtask

  // Jobs staged late in the block before: the second job's descriptor goes out from 14 cycles to
  // none before the first block's header would come on its own, and then with a commit written
  // around the second block's start. The block bound check holds every second block. A job staged
  // between the last round and the hand-off to the packer once started its first strip up to 45
  // cycles late and took 754 cycles.
  task automatic run_late_jobs();
    int image;
    int late;
    longint accepted;
    logic [31:0] status;
    res_ready_percent = 100;
    job_gap_percent = 0;
    image = add_image(IMAGE_NATURAL);
    for (int trial = 0; trial < 26; trial++) begin
      late = trial < 15 ? trial : 4;
      wait_drained();
      wait_cycles(100);
      add_long_block(image, 1'b0);
      wait_until_accepted();
      accepted = job_accept_cycle;
      while (cycle < accepted + 745 - late) begin
        @(negedge clk);
      end
      add_long_block(image, trial == 25);
      if (trial >= 15) begin
        while (cycle < accepted + 745 - late + 4 * (trial - 15)) begin
          @(negedge clk);
        end
        apb_write(ADDRESS_CTRL, 32'h1);
        wait_commit_rest(status);
        set_active(shadow_table);
      end
    end
    wait_drained();
  endtask

  // Cycle count at the pclk edge that takes a write of CTRL.COMMIT
  longint commit_write_cycle = 0;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDRESS_CTRL && apb_pwdata[0]) begin
      commit_write_cycle = cycle;
    end
  end

  // Cold block latency, then commits that meet a block boundary with the next block queued
  task automatic run_commit_boundary();
    int offset[2] = '{36, 14};
    int image;
    int first;
    int old_index;
    int new_index;
    int bound;
    longint cold;
    longint accepted;
    longint target;
    longint start;
    longint margin;
    logic [11:0] steep[64];
    logic [11:0] typical[64];
    logic [31:0] status;
    logic [31:0] previous;
    expected_entry_t entry;
    result_t old_result;
    result_t new_result;
    res_ready_percent = 100;
    typical_table(typical);
    for (int i = 0; i < 64; i++) begin
      steep[i] = 12'(3 * int'(typical[i]) + 16 * (i % 16));
    end

    // cold block of eight 16x16 candidates on an idle engine with its region loaded
    image = add_image(IMAGE_NATURAL);
    wait_drained();
    wait_cycles(100);
    expect_status_bit(STATUS_ENGINE_BUSY, 1'b0, "ENGINE_BUSY before the cold block");
    first = header_cycle.size();
    add_long_block(image, 1'b0);
    wait_drained();
    cold = header_cycle[first] + 1 - job_accept_cycle;
    bound = BLOCK_BOUND;
    note($sformatf("cold block: %0d cycles from the second descriptor beat to the header, bound %0d", cold, bound));
    $display("FIGURE cold_block_cycles %0d", cold);
    // The plan's steps of this block on an idle engine (Block latency) come to 747 cycles at two
    // lanes, with the root gate opened by the first descriptor beat. All eight candidates are alike,
    // so no lane exits and the count does not depend on the draw. A cycle lost anywhere on the
    // cold path shows here, well before the bound.
    if (LANES == 2 && cold != COLD_BLOCK_CYCLES) begin
      fail($sformatf("cold block took %0d cycles, the plan's schedule gives %0d", cold, COLD_BLOCK_CYCLES));
    end

    // A commit written in the last strip of a block must reach the queued block that follows,
    // since the copy is made at the boundary after the last selection and that block waits for it
    for (int trial = 0; trial < 2; trial++) begin
      write_shadow(trial % 2 == 0 ? steep : typical);
      old_index = table_history.size() - 1;
      first = header_cycle.size();
      add_long_block(image, 1'b0);
      add_positioned_block(image, 1'b0, SIZE_16X16, 30, lambda_for_qp(30), 2, random_candidates(2));
      entry = expected_job[expected_job.size() - 1];
      table_history.push_back(shadow_table);
      new_index = table_history.size() - 1;
      fill_region(image);
      job_table = table_history[old_index];
      old_result = evaluate(decode_job(entry.beat0, entry.beat1), region_samples, job_table);
      job_table = table_history[new_index];
      new_result = evaluate(decode_job(entry.beat0, entry.beat1), region_samples, job_table);
      if (old_result.beat[0] === new_result.beat[0]) begin
        fail("the two tables give the queued block the same header");
      end
      while (job_queue.size() == 2) begin
        @(negedge clk);
      end
      accepted = job_accept_cycle;
      target = accepted + cold - 7 - offset[trial];
      while (cycle < target - 26) begin
        @(negedge clk);
      end
      apb_write(ADDRESS_CTRL, 32'h1);
      while (header_cycle.size() == first) begin
        @(negedge clk);
      end

      // The next block starts about seven cycles before the header, and the request needs up to
      // three more to cross. Close to that start the interface allows either table.
      margin = header_cycle[first] + 1 - 7 - (commit_write_cycle + 3);
      note($sformatf("commit written %0d cycles before the estimated start of the next block", margin + 3));
      foreach (expected_job[i]) begin
        if (expected_job[i].beat0 == entry.beat0) begin
          expected_job[i].table_index = margin >= -8 ? new_index : old_index;
          expected_job[i].other_table_index = margin >= -8 && margin < 4 ? old_index : -1;
        end
      end
      wait_commit_rest(status);
      set_active(shadow_table);
      wait_drained();
    end

    // A commit under back-to-back blocks completes within a block and its handshake
    for (int i = 0; i < 2; i++) begin
      add_long_block(image, i == 1);
    end
    while (job_queue.size() == 2) begin
      @(negedge clk);
    end
    wait_cycles(300);
    read_status(previous);
    start = cycle;
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_commit_rest(status);
    note($sformatf("commit under traffic took %0d cycles with %0d results outstanding", cycle - start,
                   expected_job.size()));
    if (cycle - start > bound + 200 || status[STATUS_TABLE_GEN] == previous[STATUS_TABLE_GEN]) begin
      fail($sformatf("commit under back-to-back blocks: %0d cycles, STATUS %h, bound %0d", cycle - start, status,
                     bound + 200));
    end
    set_active(shadow_table);
    wait_drained();
  endtask

  // Two lanes against each other in one round: lane 1 winning while lane 0 exits, exits on a best
  // that the other lane set in the round before, and blocks of every size queued behind a last
  // round in which both lanes exit at different points
  task automatic run_lane_exits();
    int image;
    int codes[8];
    int first;
    int cheap;
    int dear;
    int tries;
    int full_cycles;
    int early_cycles;
    int latest;
    int follow_count;
    longint first_best;
    plan_t plan;
    logic [63:0] beat;
    int swap_strip[6] = '{1, 2, 3, 1, 3, 2};
    int lane0_strip[3] = '{1, 3, 2};
    int lane1_strip[3] = '{3, 2, 3};
    bit lane0_final[3] = '{1'b0, 1'b1, 1'b1};
    bit lane1_final[3] = '{1'b1, 1'b0, 1'b1};
    res_ready_percent = 100;
    want_situation(SITUATION_SWAP_LAST, SITUATION_EARLY_TIMED);
    want_situation(SITUATION_FOLLOW, SITUATION_FOLLOW + 5);
    image = add_image(IMAGE_COLUMNS);
    build_pool(image, SIZE_16X16, 16, 16, 30, lambda_for_qp(30));

    // Lane 1 wins and swaps in the round in which lane 0 exits, in the last round (N = 4) and in
    // a middle round (N = 6), whose last round then exits on lane 1's new best in both lanes
    for (int i = 0; i < 6; i++) begin
      for (tries = 0; tries < 40; tries++) begin
        codes[0] = random_below(POOL_SIZE);
        codes[1] = pool_between(pool_prefix[codes[0]][3], COST_MAX, random_below(POOL_SIZE));
        first_best = pool_prefix[codes[0]][3];
        codes[3] = pool_between(-1, first_best - 1, random_below(POOL_SIZE));
        codes[2] = pool_exiting(first_best, swap_strip[i], COST_MAX, random_below(POOL_SIZE));
        if (codes[1] < 0 || codes[2] < 0 || codes[3] < 0) begin
          continue;
        end
        if (i < 3) begin
          break;
        end
        codes[4] = pool_between(pool_prefix[codes[3]][3], first_best, random_below(POOL_SIZE));
        codes[5] = pool_between(pool_prefix[codes[3]][3], first_best, random_below(POOL_SIZE));
        if (codes[4] >= 0 && codes[5] >= 0) begin
          break;
        end
      end
      if (tries == 40) begin
        note($sformatf("no pool candidates for lane 1 winning while lane 0 exits in strip %0d", swap_strip[i]));
        continue;
      end
      add_planned(image, 1'b0, SIZE_16X16, 16, 16, 30, i < 3 ? 4 : 6, pool_candidates(i < 3 ? 4 : 6, codes));
    end
    wait_drained();

    // Both lanes of a last round exit on the best that one lane set in the round before, so the
    // round ends early. The engine is idle before each block, so its latency shows the early end
    // against a block of identical candidates, which runs in full.
    for (int i = 0; i < 4; i++) begin
      codes[0] = random_below(POOL_SIZE);
      for (int k = 1; k < 4; k++) begin
        codes[k] = codes[0];
      end
      wait_cycles(50);
      first = header_list.size();
      add_planned(image, 1'b0, SIZE_16X16, 16, 16, 30, 4, pool_candidates(4, codes));
      wait_drained();
      full_cycles = int'(header_list[first] + 1 - accept_list[accept_list.size() - 1]);

      // the cheapest candidate against the dearest, then two that exit as early as the pool allows
      cheap = 0;
      dear = 0;
      for (int k = 1; k < POOL_SIZE; k++) begin
        cheap = pool_prefix[k][3] < pool_prefix[cheap][3] ? k : cheap;
        dear = pool_prefix[k][3] > pool_prefix[dear][3] ? k : dear;
      end
      codes[i % 2] = cheap;
      codes[1 - i % 2] = dear;
      codes[2] = -1;
      codes[3] = -1;
      for (int strip = 0; strip < 3; strip++) begin
        if (codes[2] < 0) begin
          codes[2] = pool_exiting(pool_prefix[cheap][3], strip, pool_prefix[dear][3], random_below(POOL_SIZE));
        end
        if (codes[3] < 0) begin
          codes[3] = pool_exiting(pool_prefix[cheap][3], strip, pool_prefix[dear][3], random_below(POOL_SIZE));
        end
      end
      if (codes[2] < 0 || codes[3] < 0) begin
        note("no pool candidates that exit before the last strip");
        continue;
      end
      wait_cycles(50);
      first = header_list.size();
      add_planned(image, 1'b0, SIZE_16X16, 16, 16, 30, 4, pool_candidates(4, codes));
      plan = plan_job(image, expected_job[expected_job.size() - 1].beat0, expected_job[expected_job.size() - 1].beat1);
      wait_drained();
      early_cycles = int'(header_list[first] + 1 - accept_list[accept_list.size() - 1]);
      latest = plan.exit_strip[2] > plan.exit_strip[3] ? plan.exit_strip[2] : plan.exit_strip[3];
      note($sformatf("both lanes exit in strips %0d and %0d on candidate %0d's best: %0d cycles, %0d in full",
                     plan.exit_strip[2], plan.exit_strip[3], i % 2, early_cycles, full_cycles));
      if (!plan.exits[2] || !plan.exits[3] || latest < 0) begin
        fail("the early round was not planned as two exits");
      end else if (early_cycles > full_cycles - 44 * (3 - latest) + 12) begin
        fail($sformatf("a last round whose lanes both exit by strip %0d took %0d cycles, %0d in full", latest,
                       early_cycles, full_cycles));
      end else begin
        situation_count[SITUATION_EARLY_TIMED]++;
      end
    end

    // Every size queued behind a last round whose lanes exit at different points. The best comes
    // from a tie in round 0, and the follower's first candidate takes the other split.
    for (int point = 0; point < 3; point++) begin
      for (int size = 0; size < 6; size++) begin
        for (tries = 0; tries < 40; tries++) begin
          codes[0] = random_below(POOL_SIZE);
          codes[1] = codes[0];
          first_best = pool_prefix[codes[0]][3];
          codes[2] = pool_exiting(first_best, lane0_strip[point], COST_MAX, random_below(POOL_SIZE), lane0_final[point]);
          codes[3] = pool_exiting(first_best, lane1_strip[point], COST_MAX, random_below(POOL_SIZE), lane1_final[point]);
          if (codes[2] >= 0 && codes[3] >= 0 && codes[2] != codes[3]) begin
            break;
          end
        end
        if (tries == 40) begin
          note($sformatf("no pool candidates for lanes exiting in strips %0d and %0d", lane0_strip[point],
                         lane1_strip[point]));
          continue;
        end
        add_planned(image, 1'b0, SIZE_16X16, 16, 16, 30, 4, pool_candidates(4, codes));
        follow_count = 1 + (size + point) % 3;
        beat = random_candidates(follow_count);
        beat[7] = size < 5 ? !pool_code[codes[3]][7] : pool_code[codes[3]][7];
        add_planned(image, 1'b0, size, random_x0(size), random_y0(size), 30, follow_count, beat);
      end
    end
    beat = random_candidates(2);
    add_positioned_block(image, 1'b1, SIZE_8X8, 30, lambda_for_qp(30), 2, beat);
    wait_drained();
  endtask

  // A lane 1 that is idle in the last round (N odd) must hold the next block's references and
  // first strip, so the block queued behind it is won by lane 1. The model picks the winner,
  // which is then moved into lane 1.
  task automatic run_idle_lane();
    int counts[4] = '{1, 3, 5, 7};
    int image;
    int size;
    int count;
    int x0;
    int y0;
    logic [63:0] beat;
    res_ready_percent = 100;
    want_situation(SITUATION_IDLE_LANE, SITUATION_IDLE_LANE + 3);
    image = add_image(IMAGE_COLUMNS);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 4; i++) begin
        size = (i + 2 * pass) % 6;
        beat = placed_candidates(counts[i], pass == 0 ? 0 : counts[i] - 1, 50, random_below(2));
        add_planned(image, 1'b0, size, random_x0(size), random_y0(size), 27, counts[i], beat);
        size = 5 - (i + pass) % 6;
        count = 2 + 2 * ((i + pass) % 4);
        x0 = random_x0(size);
        y0 = random_y0(size);
        beat = cheapest_at(image, size, x0, y0, 27, count, random_candidates(count), pass == 0 ? 1 : count - 1);
        add_planned(image, pass == 1 && i == 3, size, x0, y0, 27, count, beat);
      end
    end
    wait_drained();
  endtask

  // Lane 1's best drains under a held sink while the next block runs. In the second pair the next
  // block's lane 1 wins round 0 and swaps, so its round 1 would write the macro that still drains.
  task automatic run_drain_overlap();
    int image;
    int size;
    int count;
    logic [63:0] beat;
    res_ready_percent = 100;
    want_situation(SITUATION_DRAIN, SITUATION_DRAIN_SWAP);
    image = add_image(IMAGE_COLUMNS);
    for (int i = 0; i < 4; i++) begin
      size = i % 2 == 0 ? SIZE_16X16 : SIZE_16X8;
      beat = cheapest_at(image, size, 0, 16 * i, 27, 2, random_candidates(2), 1);
      add_planned(image, 1'b0, size, 0, 16 * i, 27, 2, beat, 200 + 200 * (i / 2));
      count = i < 2 ? 2 : 4;
      beat = cheapest_at(image, SIZE_16X16, 32, 16 * (i % 3), 27, count, random_candidates(count), i < 2 ? i : 1);
      add_planned(image, i == 3, SIZE_16X16, 32, 16 * (i % 3), 27, count, beat);
    end
    wait_drained();
  endtask

  // Ties between the lanes of one round, and lane 1 against a best of equal cost from lane 0
  task automatic run_lane_ties();
    int image;
    int size;
    int cheapest;
    int codes[8];
    int found_first;
    int found_second;
    logic [63:0] beat;
    logic [7:0] keep;
    plan_t plan;
    want_situation(SITUATION_TIE_SAME, SITUATION_TIE_BEST);
    image = add_image(IMAGE_NATURAL);
    for (int i = 0; i < 8; i++) begin
      size = (i + 1) % 6;
      beat = random_candidates(8);
      plan = plan_job(image, descriptor_beat0(0, image_region[image], 1'b0, 0, 0, size, 32, 8, lambda_for_qp(32), 0),
                      beat);
      cheapest = plan.winner;
      keep = beat[8 * cheapest +: 8];
      if (i < 4) begin
        beat[8 * cheapest +: 8] = beat[16 * i +: 8];
        beat[16 * i +: 16] = {keep, keep};
      end else begin
        beat[8 * cheapest +: 8] = beat[16 * (i % 3) +: 8];
        beat[16 * (i % 3) +: 8] = keep;
        beat[16 * (i % 3 + 1) + 8 +: 8] = keep;
      end
      add_planned(image, 1'b0, size, 0, 0, 32, 8, beat);
    end

    // Different candidates of equal cost, taken from a column image
    image = add_image(IMAGE_COLUMNS);
    build_pool(image, SIZE_8X8, 24, 24, 32, lambda_for_qp(32));
    found_first = -1;
    for (int i = 0; i < POOL_SIZE && found_first < 0; i++) begin
      for (int j = i + 1; j < POOL_SIZE; j++) begin
        if (pool_prefix[i][3] == pool_prefix[j][3] &&
            (found_first < 0 || pool_prefix[i][3] < pool_prefix[found_first][3])) begin
          found_first = i;
          found_second = j;
        end
      end
    end
    if (found_first < 0) begin
      fail("no two different candidates of equal cost on the column image");
    end else begin
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < 8; k++) begin
          codes[k] = pool_between(pool_prefix[found_first][3], COST_MAX, random_below(POOL_SIZE));
        end
        codes[2 * round] = round % 2 == 0 ? found_first : found_second;
        codes[2 * round + 1] = round % 2 == 0 ? found_second : found_first;
        add_planned(image, round == 3, SIZE_8X8, 24, 24, 32, 8, pool_candidates(8, codes));
      end
    end
    wait_drained();
  endtask

  // Winners in either lane against the other split in the same round, for every size
  task automatic run_mixed_splits();
    int image;
    int x0;
    int y0;
    int lane;
    bit split;
    logic [63:0] beat;
    logic [7:0] first;
    logic [7:0] second;
    plan_t plan;
    want_situation(SITUATION_MIXED, SITUATION_MIXED + 3);
    image = add_image(IMAGE_NATURAL);
    for (int size = 0; size < 6; size++) begin
      x0 = random_x0(size);
      y0 = random_y0(size);
      for (int combination = 0; combination < 4; combination++) begin
        lane = combination / 2;
        split = combination % 2;
        for (int tries = 0; tries < 12; tries++) begin
          first = candidate(random_below(67), split);
          second = candidate(random_below(67), !split);
          beat = random_candidates(2);
          beat[8 * lane +: 8] = first;
          beat[8 * (1 - lane) +: 8] = second;
          plan = plan_job(image, descriptor_beat0(0, image_region[image], 1'b0, x0 / 4, y0 / 4, size, 30, 2,
                                                  lambda_for_qp(30), 0), beat);
          if (plan.winner == lane) begin
            break;
          end
        end
        add_planned(image, size == 5 && combination == 3, size, x0, y0, 30, 2, beat);
      end
    end
    wait_drained();
  endtask

  // The two-lane cases run in processes of their own, which keeps the main test process small
  // enough to compile in reasonable time

  task automatic run_lane_case(input int name);
    lane_case_done = 1'b0;
    lane_case = name;
    wait (lane_case_done);
    lane_case = 0;
  endtask

  initial begin
    wait (lane_case == LANE_CASE_EXITS);
    run_lane_exits();
    run_idle_lane();
    lane_case_done = 1'b1;
  end

  initial begin
    wait (lane_case == LANE_CASE_TIES);
    run_lane_ties();
    lane_case_done = 1'b1;
  end

  initial begin
    wait (lane_case == LANE_CASE_DRAIN);
    run_drain_overlap();
    lane_case_done = 1'b1;
  end

  initial begin
    wait (lane_case == LANE_CASE_SPLITS);
    run_mixed_splits();
    lane_case_done = 1'b1;
  end

  // mixed random traffic
  task automatic run_random();
    int image;
    int jobs;
    int size;
    int count;
    int qp;
    int lambda;
    logic [11:0] values[64];
    logic [63:0] beat0;
    logic [63:0] beat1;
    reserved_noise = 1'b1;
    for (int region = 0; region < 8; region++) begin
      res_ready_percent = random_range(25, 100);
      smp_gap_percent = random_below(60);
      job_gap_percent = random_below(60);
      image = add_image(random_below(IMAGE_KINDS));
      jobs = random_range(1, 5);
      for (int i = 0; i < jobs; i++) begin
        size = random_below(6);
        count = random_range(1, 8);
        qp = random_below(64);
        if (random_below(10) == 0) begin
          beat0[31:0] = main_random.next();
          beat0[63:32] = main_random.next();
          beat0[9] = i == jobs - 1;
          beat0[26:21] = 6'(qp);
          beat0[7:0] = 8'(next_tag);
          beat1[31:0] = main_random.next();
          beat1[63:32] = main_random.next();
          add_job(image, beat0, beat1);
          next_tag = (next_tag + 1) % 256;
        end else begin
          lambda = random_below(4) == 0 ? random_below(1 << 24) : lambda_for_qp(qp);
          beat1 = random_candidates(count);
          add_positioned_block(image, i == jobs - 1, size, qp, lambda, count, beat1);
        end
      end
      if (random_below(4) == 0) begin
        wait_drained();
        random_table(values);
        load_table(values);
      end
    end
    wait_drained();
    reserved_noise = 1'b0;
  endtask

  initial begin
    logic [11:0] values[64];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random.reseed(main_random.next() ^ (seed * 32'h9e37_79b9));
    smp_random.reseed(smp_random.state ^ (seed * 32'h85eb_ca77));
    job_random.reseed(job_random.state ^ (seed * 32'hc2b2_ae3d));
    res_random.reseed(res_random.state ^ (seed * 32'h2754_6a4d));
    for (int i = 0; i < 64; i++) begin
      shadow_table[i] = '0;
      active_table[i] = '0;
    end
    set_active(active_table);
    $timeformat(-9, 1, " ns", 12);
    note($sformatf("test %s, seed %0d, clk period %0.4f ns, LANES %0d", test_name, seed, clk_period, LANES));
    start_up();
    if (test_name != "apb") begin
      typical_table(values);
      load_table(values);
    end
    case (test_name)
      "sizes": run_sizes();
      "modes": run_modes();
      "partial": run_partial();
      "park": run_park();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "cost": run_cost();
      "malformed": run_malformed();
      "workload": run_workload();
      "idle": run_idle();
      "apb": run_apb();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_cycles(50);
    if (res_valid !== 1'b0) begin
      fail("a result beat is offered after the last expected one");
    end
    note($sformatf("%0d results checked (%0d error results), %0d jobs, %0d sample beats; winners by index %p",
                   results_checked, error_results, jobs_sent, smp_beats_sent, winner_count));
    situations_report();
    block_bound_report();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "test %s failed", test_name);
    end
  end

endmodule
