// Block sequencing: takes jobs from the queue, gathers their samples and runs their rounds.
// A job is staged as soon as its region is loaded, and its references and strip 0 are fetched
// while the previous block finishes. We start every strip on all lanes at once, at least
// STRIP_PERIOD cycles apart, the first strip of a round or a block included, and hand a round's
// costs to the selector when its last done flag comes in, a few cycles into the next round. The
// result goes to the packer, after which the region is released if the job asks for it.

module isp_block_ctrl import isp_pkg::*; (
  input  logic clk,
  input  logic rst,

  input  logic head_valid,
  input  logic [63:0] head_beat0,
  input  logic [63:0] head_beat1,
  input  logic head_malformed,
  output logic pop,

  input  logic [1:0] region_loaded,
  output logic [1:0] region_release,

  input  logic table_valid,
  input  logic copy_due,
  output logic boundary,

  output logic gather_valid,
  input  logic gather_ready,
  output logic gather_kind,
  output logic [1:0] gather_strip,
  output logic gather_half,
  output logic gather_region,
  output logic [5:0] gather_x0,
  output logic [5:0] gather_y0,
  output logic [2:0] gather_log2_width,
  output logic [2:0] gather_log2_height,
  input  logic gather_done,

  output logic blk_active,
  output logic [2:0] blk_log2_width,
  output logic [2:0] blk_log2_height,
  output logic [5:0] blk_x0,
  output logic [5:0] blk_y0,
  output logic [3:0] blk_qp_per,
  output logic [2:0] blk_qp_rem,
  output logic [LAMBDA_BITS-1:0] blk_lambda,

  output logic st_valid,
  output logic [1:0] st_strip,
  output logic st_half,
  output logic st_round,
  output logic [LANES-1:0] cand_valid,
  output logic [LANES-1:0][2:0] cand_index,
  output logic [LANES-1:0][6:0] cand_mode,
  output logic [LANES-1:0] cand_split,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0] lane_exit,

  output logic block_start,
  output logic capture,
  input  logic select_done,

  output logic result_valid,
  input  logic result_ready,
  output logic result_error,
  output logic [7:0] result_tag,
  output logic [2:0] result_size,
  output logic [5:0] result_qp,
  output logic [4:0] result_words,
  input  logic [LANES-1:0] drain_pending,

  output logic busy
);

  // Lane done and exit flags of the last round stay up until the lanes have seen the new
  // round start, so we ignore them for this many cycles after strip 0 of a round.
  localparam int DONE_BLANK = 12;

  // The outer references of the next job may overwrite the lanes' copy this many cycles after
  // the last strip start of a block, once that strip's prediction has read them.
  localparam int REFS_FREE = 8;

  // A strip's band is asked for only once the previous strip's last cost beats are in, at the
  // fourth cycle of the strip. A round that every lane leaves on those beats then leaves no band
  // in the store that is no longer wanted, and the next job's gathers start at once. The lanes'
  // own first cost beats of a strip come at cycle 27 or later, after the band is done.
  localparam int BAND_WAIT = 4;

  // A block's first strip may start this many cycles after the store takes its strip 0 band,
  // before the band's last beats are in. The store never stalls a request, and the predictor
  // reads the last beat pair of a 16x16 column band in strip cycle 10, a cycle after it is
  // written. Smaller bands are in earlier.
  localparam int FIRST_BAND_LEAD = 12;

  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_PREP,
    PHASE_STRIPS,
    PHASE_ROUND_END,
    PHASE_NEXT_ROUND,
    PHASE_FINAL,
    PHASE_RESULT
  } phase_t;

  // staged job
  logic job_full;
  logic job_error;
  logic [7:0] job_tag;
  logic job_region;
  logic job_release;
  logic [5:0] job_x0;
  logic [5:0] job_y0;
  logic [2:0] job_size;
  logic [5:0] job_qp;
  logic [3:0] job_count;
  logic [LAMBDA_BITS-1:0] job_lambda;
  logic [63:0] job_candidates;
  logic job_refs_requested;
  logic job_refs_done;
  logic job_bands_requested;
  logic job_bands_done;

  // active block
  phase_t phase;
  logic blk_error;
  logic [7:0] blk_tag;
  logic blk_region;
  logic blk_release;
  logic [2:0] blk_size;
  logic [5:0] blk_qp;
  logic [3:0] blk_count;
  logic [63:0] blk_candidates;
  logic [1:0] blk_last_strip;
  logic blk_refs_done;
  logic blk_bands_finished;

  // rounds and strips
  logic rounds_active;
  logic [3:0] round_base;
  logic [1:0] strip;
  logic [5:0] timer;

  // strip bands for the next start
  logic band_due;
  logic [1:0] band_strip;
  logic bands_ready;
  logic refs_due;

  // gather requests in flight
  logic gather_owner_job;
  logic [1:0] outstanding;
  logic [1:0] pending_owner_job;
  logic [1:0] pending_kind;
  logic [1:0][1:0] pending_strip;
  logic gather_idle;
  logic blk_gather_busy;
  logic last_half;
  logic [2:0] active_tail;
  logic first_band_near;

  // head job decode
  logic head_region;
  logic [1:0] region_hold;
  logic take;

  assign head_region = head_beat0[8];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      region_hold[r] = region_release[r] || (phase != PHASE_NONE && blk_release && blk_region == 1'(r));
    end
  end

  assign take = head_valid && !job_full && table_valid && region_loaded[head_region] && !region_hold[head_region];
  assign pop = take;

  // candidates of the running round, and of the round still waiting for its capture
  logic [LANES-1:0] start_valid;
  logic [LANES-1:0][2:0] start_index;
  logic [LANES-1:0][6:0] start_mode;
  logic [LANES-1:0] start_split;
  logic [LANES-1:0] held_valid;
  logic [LANES-1:0][2:0] held_index;
  logic [LANES-1:0][6:0] held_mode;
  logic [LANES-1:0] held_split;
  logic capture_due;

  // round bookkeeping
  logic last_round;
  logic [LANES-1:0] lane_finished;
  logic round_finished;
  logic held_finished;
  logic swap_hazard;

  assign last_round = 5'(round_base) + 5'(LANES) >= 5'(blk_count);
  assign lane_finished = ~start_valid | lane_done | lane_exit;
  assign round_finished = (&lane_finished) && (strip != '0 || timer >= 6'(DONE_BLANK));
  assign held_finished = &(~held_valid | lane_done | lane_exit);

  // A lane that may win this round must not swap while the packer still reads its best macro.
  assign swap_hazard = |(start_valid & lane_done & ~lane_exit & drain_pending);

  // phase decisions
  logic load_block;
  logic start_round0;
  logic start_strip;
  logic start_round;
  logic start_any;
  logic end_round;
  logic overlap;
  logic capture_held;
  logic hand_off;

  assign load_block = phase == PHASE_NONE && job_full && !blk_gather_busy;
  // A block's first strip also waits a full period after the last strip start of the block
  // before. A lane that exited in that strip still drains it for up to 46 cycles, and the new
  // candidate's strip shape and cost clear must not come under its last rows and cost beats.
  assign start_round0 = phase == PHASE_PREP && blk_refs_done && (bands_ready || first_band_near) && !copy_due
                        && timer >= 6'(STRIP_PERIOD);
  assign start_strip = phase == PHASE_STRIPS && !round_finished && strip != blk_last_strip
                       && timer >= 6'(STRIP_PERIOD) && bands_ready;
  assign end_round = ((phase == PHASE_STRIPS && round_finished) || phase == PHASE_ROUND_END) && !swap_hazard;

  // The last strip of a round gives its done flags three cycles past the period, so we start the
  // next round on the period and capture the held round when the flags come in. They must come
  // before the cost units clear, eight cycles into the new round. The swap then reaches the lane
  // stores about six cycles into the round, after the old candidate's last write and long before
  // the new one's first. With a drain pending we wait for the costs as before, because the
  // winner's swap may have to stall and the new candidate must not overwrite its levels.
  assign overlap = phase == PHASE_STRIPS && !round_finished && strip == blk_last_strip && !last_round
                   && drain_pending == '0;
  assign start_round = ((end_round && !last_round) || phase == PHASE_NEXT_ROUND || overlap)
                       && timer >= 6'(STRIP_PERIOD) && bands_ready && band_strip == '0;
  assign start_any = start_round0 || start_strip || start_round;
  assign hand_off = phase == PHASE_RESULT && result_ready;

  // Not in the cycle of the new round's start, when the candidate outputs show the new round
  assign capture_held = capture_due && held_finished && !(st_valid && st_round);
  assign capture = end_round || capture_held;
  assign result_valid = phase == PHASE_RESULT;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_NONE;
      rounds_active <= 1'b0;
    end else begin
      case (phase)
        PHASE_NONE: begin
          if (load_block) begin
            phase <= job_error ? PHASE_RESULT : PHASE_PREP;
          end
        end
        PHASE_PREP: begin
          if (start_round0) begin
            phase <= PHASE_STRIPS;
            rounds_active <= 1'b1;
          end
        end
        PHASE_STRIPS, PHASE_ROUND_END: begin
          if (phase == PHASE_STRIPS && round_finished && swap_hazard) begin
            phase <= PHASE_ROUND_END;
          end else if (end_round) begin
            if (last_round) begin
              phase <= PHASE_FINAL;
              rounds_active <= 1'b0;
            end else if (start_round) begin
              phase <= PHASE_STRIPS;
            end else begin
              phase <= PHASE_NEXT_ROUND;
            end
          end
        end
        PHASE_NEXT_ROUND: begin
          if (start_round) begin
            phase <= PHASE_STRIPS;
          end
        end
        PHASE_FINAL: begin
          if (select_done) begin
            phase <= PHASE_RESULT;
          end
        end
        default: begin
          if (hand_off) begin
            phase <= PHASE_NONE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary <= 1'b1;
      block_start <= 1'b0;
      region_release <= '0;
    end else begin
      boundary <= !(rounds_active || start_round0);
      block_start <= load_block;
      region_release <= '0;
      if (hand_off && blk_release) begin
        region_release[blk_region] <= 1'b1;
      end
    end
  end

  // staging a job
  always_ff @(posedge clk) begin
    if (rst) begin
      job_full <= 1'b0;
    end else if (take) begin
      job_full <= 1'b1;
    end else if (load_block) begin
      job_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      job_error <= head_malformed;
      job_tag <= head_beat0[7:0];
      job_region <= head_beat0[8];
      job_release <= head_beat0[9];
      job_x0 <= {head_beat0[13:10], 2'b00};
      job_y0 <= {head_beat0[17:14], 2'b00};
      job_size <= head_beat0[20:18];
      job_qp <= head_beat0[26:21];
      job_count <= head_beat0[30:27];
      job_lambda <= head_beat0[55:32];
      job_candidates <= head_beat1;
    end
  end

  // loading the active block
  logic [6:0] qp_scaled;

  assign qp_scaled = 7'(job_qp) + 7'd12;

  always_ff @(posedge clk) begin
    if (load_block) begin
      blk_error <= job_error;
      blk_tag <= job_tag;
      blk_region <= job_region;
      blk_release <= job_release;
      blk_size <= job_size;
      blk_qp <= job_qp;
      blk_count <= job_count;
      blk_candidates <= job_candidates;
      blk_x0 <= job_x0;
      blk_y0 <= job_y0;
      blk_log2_width <= size_log2_width(job_size);
      blk_log2_height <= size_log2_height(job_size);
      blk_last_strip <= size_strips(job_size) == 3'd2 ? 2'd1 : 2'd3;
      blk_qp_per <= 4'(qp_scaled / 7'd6);
      blk_qp_rem <= 3'(qp_scaled % 7'd6);
      blk_lambda <= job_lambda;
    end
  end

  assign result_error = blk_error;
  assign result_tag = blk_tag;
  assign result_size = blk_size;
  assign result_qp = blk_qp;
  assign result_words = 5'd1 << (blk_log2_width + blk_log2_height - 3'd4);

  // strip starts
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= 1'b0;
      st_strip <= '0;
      st_half <= 1'b0;
      st_round <= 1'b0;
      strip <= '0;
      round_base <= '0;
      timer <= '0;
    end else begin
      st_valid <= start_any;
      if (start_any) begin
        st_strip <= start_strip ? strip + 2'd1 : 2'd0;
        st_half <= last_half;
        st_round <= !start_strip;
        strip <= start_strip ? strip + 2'd1 : 2'd0;
        timer <= 6'd1;
      end else if (timer != '1) begin
        timer <= timer + 6'd1;
      end
      if (start_round0) begin
        round_base <= '0;
      end else if (start_round) begin
        round_base <= round_base + 4'(LANES);
      end
    end
  end

  // candidates of a round
  logic [3:0] next_base;

  assign next_base = start_round0 ? 4'd0 : round_base + 4'(LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= '0;
    end else if (start_round0 || start_round) begin
      for (int i = 0; i < LANES; i++) begin
        start_valid[i] <= 5'(next_base) + 5'(i) < 5'(blk_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_round0 || start_round) begin
      for (int i = 0; i < LANES; i++) begin
        start_index[i] <= 3'(next_base + 4'(i));
        start_mode[i] <= blk_candidates[8 * (3'(next_base + 4'(i))) +: 7];
        start_split[i] <= blk_candidates[8 * (3'(next_base + 4'(i))) + 7];
      end
    end
  end

  // The held copy follows the running round, and stops for an overlapped start until the
  // capture. It is a cycle behind, which only the start cycle of a round can see.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_due <= 1'b0;
    end else if (start_round && overlap) begin
      capture_due <= 1'b1;
    end else if (capture_held) begin
      capture_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else if (!capture_due) begin
      held_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!capture_due) begin
      held_index <= start_index;
      held_mode <= start_mode;
      held_split <= start_split;
    end
  end

  // The lanes take the candidates with the strip start of a round and the selector takes them
  // with the capture, so the start cycle shows the new round and every other cycle the held one.
  always_comb begin
    if (st_valid && st_round) begin
      cand_valid = start_valid;
      cand_index = start_index;
      cand_mode = start_mode;
      cand_split = start_split;
    end else begin
      cand_valid = held_valid;
      cand_index = held_index;
      cand_mode = held_mode;
      cand_split = held_split;
    end
  end

  // which gather goes next
  logic want_refs;
  logic want_band;
  logic blk_bands_over;
  logic want_job_bands;
  logic want_job_refs;
  logic issue;
  logic issue_job_bands;
  logic issue_job_refs;
  logic job_refs_first;

  assign want_refs = phase == PHASE_PREP && refs_due;
  assign want_band = band_due && (phase == PHASE_PREP || phase == PHASE_ROUND_END || phase == PHASE_NEXT_ROUND
                                  || (phase == PHASE_STRIPS && !round_finished && timer >= 6'(BAND_WAIT)));

  // The next job's strip 0 goes in the cycle that the last round is over. On an idle engine the
  // staged job's gathers go out in the cycle that loads it, a cycle ahead of its PREP phase.
  assign blk_bands_over = (blk_bands_finished && !band_due) || (phase == PHASE_STRIPS && round_finished && last_round);
  assign want_job_bands = job_full && !job_error && !job_bands_requested && phase != PHASE_PREP
                          && (phase == PHASE_NONE || blk_bands_over);
  assign want_job_refs = job_full && !job_error && !job_refs_requested && phase != PHASE_PREP
                         && (phase == PHASE_NONE || (blk_bands_finished && (phase != PHASE_STRIPS || timer >= 6'(REFS_FREE))));
  assign issue = !gather_valid && outstanding != 2'd2 && (want_refs || want_band || want_job_bands || want_job_refs);

  // On an idle engine, and once the last round of the block before is over, the staged job's
  // references go ahead of its strip 0 band. The first strip reads the references from its second
  // cycle but the band only from its seventh, so it can start while the band is still on the bus.
  // A job staged between the last round and the hand-off to the packer would otherwise start its
  // first strip up to 45 cycles late, past the block bound.
  assign job_refs_first = (phase == PHASE_NONE || phase == PHASE_FINAL || phase == PHASE_RESULT) && want_job_refs;
  assign issue_job_bands = issue && !want_refs && !want_band && want_job_bands && !job_refs_first;
  assign issue_job_refs = issue && !want_refs && !want_band && (!want_job_bands || job_refs_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
      gather_owner_job <= 1'b0;
      gather_kind <= 1'b0;
      gather_strip <= '0;
      gather_half <= 1'b0;
      last_half <= 1'b0;
    end else begin
      if (issue) begin
        gather_valid <= 1'b1;
        if (want_refs) begin
          gather_owner_job <= 1'b0;
          gather_kind <= 1'b0;
          gather_strip <= '0;
        end else if (want_band) begin
          gather_owner_job <= 1'b0;
          gather_kind <= 1'b1;
          gather_strip <= band_strip;
        end else if (issue_job_bands) begin
          gather_owner_job <= 1'b1;
          gather_kind <= 1'b1;
          gather_strip <= '0;
        end else begin
          gather_owner_job <= 1'b1;
          gather_kind <= 1'b0;
          gather_strip <= '0;
        end
        if ((!want_refs && want_band) || issue_job_bands) begin
          gather_half <= !last_half;
          last_half <= !last_half;
        end
      end else if (gather_ready) begin
        gather_valid <= 1'b0;
      end
      if (load_block) begin
        gather_owner_job <= 1'b0;
      end
    end
  end

  // Requests in flight, oldest first. The store takes a request in the last read cycle of the
  // one before, so there can be two, and their done pulses come in order.
  logic accept;
  logic accept_slot;
  logic done_owner_job;
  logic done_kind;
  logic [1:0] done_strip;

  assign accept = gather_valid && gather_ready;
  assign accept_slot = outstanding[0] && !gather_done;
  assign done_owner_job = pending_owner_job[0];
  assign done_kind = pending_kind[0];
  assign done_strip = pending_strip[0];
  assign gather_idle = !gather_valid && outstanding == '0;

  // A job is loaded while its own gathers are still in flight, and they then belong to the block.
  // The block before must have none left, because their done pulses would count for this one.
  assign blk_gather_busy = (gather_valid && !gather_owner_job) || (outstanding != '0 && !pending_owner_job[0])
                           || (outstanding == 2'd2 && !pending_owner_job[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(accept) - 2'(gather_done);
    end
  end

  always_ff @(posedge clk) begin
    if (gather_done) begin
      pending_owner_job[0] <= pending_owner_job[1];
      pending_kind[0] <= pending_kind[1];
      pending_strip[0] <= pending_strip[1];
    end
    if (accept) begin
      pending_owner_job[accept_slot] <= gather_owner_job;
      pending_kind[accept_slot] <= gather_kind;
      pending_strip[accept_slot] <= gather_strip;
    end
    if (load_block) begin
      pending_owner_job <= '0;
    end
  end

  // Lead of the first strip on its band. The store takes a block's strip 0 band either as the
  // staged job's, which is then the last band it takes before the load, or in the PREP phase.
  logic band_accept;
  logic job_band_taken;
  logic first_band_taken;
  logic [3:0] first_band_count;

  assign band_accept = accept && gather_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_band_taken <= 1'b0;
    end else if (take) begin
      job_band_taken <= 1'b0;
    end else if (band_accept && gather_owner_job) begin
      job_band_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_band_taken <= 1'b0;
    end else if (load_block) begin
      first_band_taken <= job_band_taken || (band_accept && gather_owner_job);
    end else if (phase == PHASE_PREP && band_accept) begin
      first_band_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_band_count <= '0;
    end else if (band_accept) begin
      first_band_count <= 4'(FIRST_BAND_LEAD - 2);
    end else if (first_band_count != '0) begin
      first_band_count <= first_band_count - 4'd1;
    end
  end

  assign first_band_near = first_band_taken && first_band_count == '0;

  // Geometry is loaded with the request and held until the store takes it. A job's own strip 0
  // and references are fetched while the block before it still runs, so they use the staged job.
  always_ff @(posedge clk) begin
    if (issue) begin
      if (want_refs || want_band) begin
        gather_region <= blk_region;
        gather_x0 <= blk_x0;
        gather_y0 <= blk_y0;
        gather_log2_width <= blk_log2_width;
        gather_log2_height <= blk_log2_height;
      end else begin
        gather_region <= job_region;
        gather_x0 <= job_x0;
        gather_y0 <= job_y0;
        gather_log2_width <= size_log2_width(job_size);
        gather_log2_height <= size_log2_height(job_size);
      end
    end
  end

  // gather bookkeeping
  logic blk_band_done;
  logic [1:0] new_strip;

  assign blk_band_done = gather_done && !done_owner_job && done_kind && done_strip == band_strip;
  assign new_strip = start_strip ? strip + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      refs_due <= 1'b0;
      blk_refs_done <= 1'b0;
      band_due <= 1'b0;
      band_strip <= '0;
      bands_ready <= 1'b0;
      blk_bands_finished <= 1'b0;
    end else if (load_block) begin
      refs_due <= !job_refs_requested && !issue_job_refs;
      blk_refs_done <= job_refs_done || (gather_done && done_owner_job && !done_kind);
      band_due <= !job_bands_requested && !issue_job_bands;
      band_strip <= '0;
      bands_ready <= job_bands_done || (gather_done && done_owner_job && done_kind);
      blk_bands_finished <= 1'b0;
    end else begin
      if (issue && want_refs) begin
        refs_due <= 1'b0;
      end
      if (gather_done && !done_owner_job && !done_kind) begin
        blk_refs_done <= 1'b1;
      end
      if (issue && want_band && !want_refs) begin
        band_due <= 1'b0;
      end
      if (blk_band_done) begin
        bands_ready <= 1'b1;
      end

      // next band after a start: the following strip, or strip 0 of the next round
      if (start_any) begin
        bands_ready <= 1'b0;
        if (new_strip != blk_last_strip) begin
          band_due <= 1'b1;
          band_strip <= new_strip + 2'd1;
        end else if (!last_round) begin
          band_due <= 1'b1;
          band_strip <= '0;
        end else begin
          blk_bands_finished <= 1'b1;
        end
      end

      // A round that ends early drops its remaining strips and fetches strip 0 of the next.
      // A band still in flight then completes for a strip that is no longer wanted.
      if (phase == PHASE_STRIPS && round_finished && !start_any) begin
        if (last_round) begin
          band_due <= 1'b0;
          blk_bands_finished <= 1'b1;
        end else if (band_strip != '0) begin
          band_due <= 1'b1;
          band_strip <= '0;
          bands_ready <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_refs_requested <= 1'b0;
      job_refs_done <= 1'b0;
      job_bands_requested <= 1'b0;
      job_bands_done <= 1'b0;
    end else if (take) begin
      job_refs_requested <= 1'b0;
      job_refs_done <= 1'b0;
      job_bands_requested <= 1'b0;
      job_bands_done <= 1'b0;
    end else begin
      if (issue_job_bands) begin
        job_bands_requested <= 1'b1;
      end
      if (issue_job_refs) begin
        job_refs_requested <= 1'b1;
      end
      if (gather_done && done_owner_job) begin
        if (done_kind) begin
          job_bands_done <= 1'b1;
        end else begin
          job_refs_done <= 1'b1;
        end
      end
    end
  end

  // receive gate request, kept open a few cycles past the last broadcast beat
  always_ff @(posedge clk) begin
    if (rst) begin
      active_tail <= '0;
      blk_active <= 1'b0;
    end else begin
      if (phase != PHASE_NONE || !gather_idle || issue) begin
        active_tail <= '1;
      end else if (active_tail != '0) begin
        active_tail <= active_tail - 3'd1;
      end
      blk_active <= phase != PHASE_NONE || !gather_idle || issue || active_tail != '0;
    end
  end

  assign busy = job_full || phase != PHASE_NONE || !gather_idle || region_release != '0;

endmodule
