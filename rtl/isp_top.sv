// Intra sub-partition search engine, top level

module isp_top import isp_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [127:0] smp_data,

  input  logic job_valid,
  output logic job_ready,
  input  logic [63:0] job_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [255:0] res_data,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout flow, which connects these ports.
  assign scan_out = '0;

  // clocks and resets
  logic clk_core;
  logic core_rst;
  logic core_port_rst;
  logic apb_rst;
  logic apb_port_rst;
  logic core_clock_on;
  logic engine_busy;

  isp_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_busy(engine_busy),
    .core_rst(core_rst),
    .core_port_rst(core_port_rst),
    .apb_rst(apb_rst),
    .apb_port_rst(apb_port_rst),
    .clk_core(clk_core),
    .core_clock_on(core_clock_on)
  );

  // APB registers and the commit crossing
  logic commit_request;
  logic commit_pending;
  logic status_table_valid;
  logic status_table_gen;
  logic status_engine_busy;
  logic status_core_in_reset;
  logic [767:0] shadow_table;
  logic boundary;
  logic copy_due;
  logic table_copy;
  logic table_valid;
  logic commit_busy;

  isp_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst(apb_rst),
    .port_rst(apb_port_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .commit_request(commit_request),
    .commit_pending(commit_pending),
    .status_table_valid(status_table_valid),
    .status_table_gen(status_table_gen),
    .status_engine_busy(status_engine_busy),
    .status_core_in_reset(status_core_in_reset),
    .shadow_table(shadow_table)
  );

  isp_config_cdc u_config_cdc (
    .pclk(pclk),
    .apb_rst(apb_rst),
    .commit_request(commit_request),
    .commit_pending(commit_pending),
    .status_table_valid(status_table_valid),
    .status_table_gen(status_table_gen),
    .status_engine_busy(status_engine_busy),
    .status_core_in_reset(status_core_in_reset),
    .clk_front(clk),
    .core_rst(core_rst),
    .core_clock_on(core_clock_on),
    .boundary(boundary),
    .engine_busy(engine_busy),
    .copy_due(copy_due),
    .table_copy(table_copy),
    .table_valid(table_valid),
    .table_gen(),
    .commit_busy(commit_busy)
  );

  logic [767:0] rate_table;

  isp_rate_table u_rate_table (
    .clk(clk_core),
    .rst(core_rst),
    .load(table_copy),
    .shadow_table(shadow_table),
    .rate_table_flat(rate_table)
  );

  // jobs
  logic head_valid;
  logic [63:0] head_beat0;
  logic [63:0] head_beat1;
  logic head_malformed;
  logic pop;
  logic job_arriving;

  isp_job_queue u_job_queue (
    .clk_front(clk),
    .clk_core(clk_core),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .table_valid(table_valid),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .head_valid(head_valid),
    .head_beat0(head_beat0),
    .head_beat1(head_beat1),
    .head_malformed(head_malformed),
    .pop(pop),
    .arriving(job_arriving)
  );

  // original samples
  logic [1:0] region_release;
  logic [1:0] region_loaded;
  logic loader_busy;
  logic load_valid;
  logic [1:0] load_bank;
  logic [7:0] load_address;
  logic [127:0] load_data;

  isp_sample_loader u_sample_loader (
    .clk_front(clk),
    .clk_core(clk_core),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .region_release(region_release),
    .region_loaded(region_loaded),
    .busy(loader_busy),
    .load_valid(load_valid),
    .load_bank(load_bank),
    .load_address(load_address),
    .load_data(load_data)
  );

  logic gather_valid;
  logic gather_ready;
  logic gather_kind;
  logic [1:0] gather_strip;
  logic gather_half;
  logic gather_region;
  logic [5:0] gather_x0;
  logic [5:0] gather_y0;
  logic [2:0] gather_log2_width;
  logic [2:0] gather_log2_height;
  logic gather_done;
  logic bc_valid;
  logic [1:0] bc_sel;
  logic bc_half;
  logic [2:0] bc_index;
  logic [127:0] bc_data;

  isp_sample_store u_sample_store (
    .clk(clk_core),
    .rst(core_rst),
    .load_valid(load_valid),
    .load_bank(load_bank),
    .load_address(load_address),
    .load_data(load_data),
    .gather_valid(gather_valid),
    .gather_ready(gather_ready),
    .gather_kind(gather_kind),
    .gather_strip(gather_strip),
    .gather_half(gather_half),
    .blk_region(gather_region),
    .blk_x0(gather_x0),
    .blk_y0(gather_y0),
    .blk_log2_width(gather_log2_width),
    .blk_log2_height(gather_log2_height),
    .gather_done(gather_done),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel),
    .bc_half(bc_half),
    .bc_index(bc_index),
    .bc_data(bc_data)
  );

  // block sequencing
  logic blk_active;
  logic [2:0] blk_log2_width;
  logic [2:0] blk_log2_height;
  logic [5:0] blk_x0;
  logic [5:0] blk_y0;
  logic [3:0] blk_qp_per;
  logic [2:0] blk_qp_rem;
  logic [LAMBDA_BITS-1:0] blk_lambda;
  logic st_valid;
  logic [1:0] st_strip;
  logic st_half;
  logic st_round;
  logic [LANES-1:0] cand_valid;
  logic [LANES-1:0][2:0] cand_index;
  logic [LANES-1:0][6:0] cand_mode;
  logic [LANES-1:0] cand_split;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_exit;
  logic [LANES-1:0][COST_BITS-1:0] lane_cost;
  logic block_start;
  logic capture;
  logic select_done;
  logic result_valid;
  logic result_ready;
  logic result_error;
  logic [7:0] result_tag;
  logic [2:0] result_size;
  logic [5:0] result_qp;
  logic [4:0] result_words;
  logic [LANES-1:0] drain_pending;
  logic block_busy;

  isp_block_ctrl u_block_ctrl (
    .clk(clk_core),
    .rst(core_rst),
    .head_valid(head_valid),
    .head_beat0(head_beat0),
    .head_beat1(head_beat1),
    .head_malformed(head_malformed),
    .pop(pop),
    .region_loaded(region_loaded),
    .region_release(region_release),
    .table_valid(table_valid),
    .copy_due(copy_due),
    .boundary(boundary),
    .gather_valid(gather_valid),
    .gather_ready(gather_ready),
    .gather_kind(gather_kind),
    .gather_strip(gather_strip),
    .gather_half(gather_half),
    .gather_region(gather_region),
    .gather_x0(gather_x0),
    .gather_y0(gather_y0),
    .gather_log2_width(gather_log2_width),
    .gather_log2_height(gather_log2_height),
    .gather_done(gather_done),
    .blk_active(blk_active),
    .blk_log2_width(blk_log2_width),
    .blk_log2_height(blk_log2_height),
    .blk_x0(blk_x0),
    .blk_y0(blk_y0),
    .blk_qp_per(blk_qp_per),
    .blk_qp_rem(blk_qp_rem),
    .blk_lambda(blk_lambda),
    .st_valid(st_valid),
    .st_strip(st_strip),
    .st_half(st_half),
    .st_round(st_round),
    .cand_valid(cand_valid),
    .cand_index(cand_index),
    .cand_mode(cand_mode),
    .cand_split(cand_split),
    .lane_done(lane_done),
    .lane_exit(lane_exit),
    .block_start(block_start),
    .capture(capture),
    .select_done(select_done),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_error(result_error),
    .result_tag(result_tag),
    .result_size(result_size),
    .result_qp(result_qp),
    .result_words(result_words),
    .drain_pending(drain_pending),
    .busy(block_busy)
  );

  logic [COST_BITS-1:0] best_cost;
  logic [2:0] best_index;
  logic [2:0] best_lane;
  logic [6:0] best_mode;
  logic best_split;
  logic [LANES-1:0] swap;

  isp_selector u_selector (
    .clk(clk_core),
    .rst(core_rst),
    .block_start(block_start),
    .capture(capture),
    .lane_done(lane_done),
    .lane_exit(lane_exit),
    .lane_cost(lane_cost),
    .cand_valid(cand_valid),
    .cand_index(cand_index),
    .cand_mode(cand_mode),
    .cand_split(cand_split),
    .best_cost(best_cost),
    .best_valid(),
    .best_index(best_index),
    .best_lane(best_lane),
    .best_mode(best_mode),
    .best_split(best_split),
    .swap(swap),
    .select_done(select_done)
  );

  // results
  logic [LANES-1:0] drain_read;
  logic [5:0] drain_addr;
  logic [LANES-1:0][255:0] drain_data;
  logic packer_busy;

  isp_result_packer u_result_packer (
    .clk_core(clk_core),
    .clk_front(clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_error(result_error),
    .result_tag(result_tag),
    .result_index(best_index),
    .result_mode(best_mode),
    .result_split(best_split),
    .result_size(result_size),
    .result_qp(result_qp),
    .result_cost(best_cost),
    .result_lane(best_lane),
    .result_words(result_words),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_pending(drain_pending),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .busy(packer_busy)
  );

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    isp_lane u_lane_unit (
      .clk_core(clk_core),
      .rst(core_rst),
      .scan_en(scan_en),
      .bc_valid(bc_valid),
      .bc_sel(bc_sel),
      .bc_half(bc_half),
      .bc_index(bc_index),
      .bc_data(bc_data),
      .blk_active(blk_active),
      .blk_log2_width(blk_log2_width),
      .blk_log2_height(blk_log2_height),
      .blk_x0(blk_x0),
      .blk_y0(blk_y0),
      .blk_qp_per(blk_qp_per),
      .blk_qp_rem(blk_qp_rem),
      .blk_lambda(blk_lambda),
      .st_valid(st_valid),
      .st_strip(st_strip),
      .st_half(st_half),
      .st_round(st_round),
      .cand_valid(cand_valid[i]),
      .cand_mode(cand_mode[i]),
      .cand_split(cand_split[i]),
      .rate_table(rate_table),
      .best_cost(best_cost),
      .lane_done(lane_done[i]),
      .lane_exit(lane_exit[i]),
      .lane_cost(lane_cost[i]),
      .swap(swap[i]),
      .drain_read(drain_read[i]),
      .drain_addr(drain_addr),
      .drain_data(drain_data[i]),
      .drain_pending(drain_pending[i])
    );
  end

  // Idle means nothing arriving, queued, running, loading, pending or draining, and no commit waiting.
  assign engine_busy = job_arriving || head_valid || block_busy || loader_busy || packer_busy || commit_busy;

endmodule
