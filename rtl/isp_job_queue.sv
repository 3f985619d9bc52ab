// Job descriptor port and a queue of two complete jobs.
// Beats are written into the job storage on the ungated clock, so a job can arrive while
// the root gate is closed. Only the read pointer runs on clk_core. The field checks are
// made when the second beat is written, and job_ready counts every beat that may still arrive.

module isp_job_queue import isp_pkg::*; (
  input  logic clk_front,
  input  logic clk_core,
  input  logic rst,
  input  logic port_rst,
  input  logic table_valid,
  input  logic job_valid,
  output logic job_ready,
  input  logic [63:0] job_data,
  output logic head_valid,
  output logic [63:0] head_beat0,
  output logic [63:0] head_beat1,
  output logic head_malformed,
  input  logic pop,
  output logic arriving
);

  logic port_valid;
  logic [63:0] port_data;
  logic port_ready;
  logic port_accepted;
  logic second_beat;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic second_beat_next;
  logic [1:0] write_pointer_next;
  logic [1:0] complete_jobs;
  logic [2:0] held_beats;
  logic [63:0] beat0_store [2];
  logic [63:0] beat1_store [2];
  logic [1:0] malformed_store;
  logic malformed;

  // Port registers
  always_ff @(posedge clk_front) begin
    port_valid <= job_valid;
    port_data <= job_data;
  end

  always_ff @(posedge clk_front) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= job_ready;
    end
  end

  assign port_accepted = port_valid & port_ready;

  // A beat in the port register keeps the engine awake, so the root gate is already open
  // when the second beat completes the job.
  assign arriving = port_accepted;

  // Field checks
  function automatic logic job_malformed(logic [63:0] beat0, logic [63:0] beat1);
    logic [2:0] size;
    logic [3:0] count;
    logic [6:0] right_edge;
    logic [6:0] bottom_edge;
    logic bad;
    size = beat0[20:18];
    count = beat0[30:27];
    right_edge = {1'b0, beat0[13:10], 2'b00} + (7'd1 << size_log2_width(size));
    bottom_edge = {1'b0, beat0[17:14], 2'b00} + (7'd1 << size_log2_height(size));
    bad = 1'b0;
    if (size > SIZE_16X16) begin
      bad = 1'b1;
    end
    if (count == 4'd0 || count > 4'd8) begin
      bad = 1'b1;
    end
    if (right_edge > 7'd64 || bottom_edge > 7'd64) begin
      bad = 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      if (k < count && beat1[8*k +: 7] > 7'd66) begin
        bad = 1'b1;
      end
    end
    return bad;
  endfunction

  assign malformed = job_malformed(beat0_store[write_pointer[0]], port_data);

  // Assembly into the job storage
  always_comb begin
    second_beat_next = second_beat;
    write_pointer_next = write_pointer;
    if (port_accepted) begin
      second_beat_next = ~second_beat;
      if (second_beat) begin
        write_pointer_next = write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_front) begin
    if (rst) begin
      second_beat <= 1'b0;
      write_pointer <= '0;
    end else begin
      second_beat <= second_beat_next;
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge clk_front) begin
    if (port_accepted & ~second_beat) begin
      beat0_store[write_pointer[0]] <= port_data;
    end
    if (port_accepted & second_beat) begin
      beat1_store[write_pointer[0]] <= port_data;
    end
  end

  always_ff @(posedge clk_front) begin
    if (rst) begin
      malformed_store <= '0;
    end else if (port_accepted & second_beat) begin
      malformed_store[write_pointer[0]] <= malformed;
    end
  end

  // Ready for the next cycle
  // The read pointer may move at the same edge, and its old value only delays ready by a cycle.
  // A cycle with job_ready high counts as a beat in flight, so no port input feeds the ready flop.
  assign complete_jobs = write_pointer_next - read_pointer;
  assign held_beats = {complete_jobs, 1'b0} + {2'b00, second_beat_next} + {2'b00, job_ready};

  always_ff @(posedge clk_front) begin
    if (port_rst) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= table_valid & (held_beats < 3'd4);
    end
  end

  // Head of the queue
  assign head_valid = write_pointer != read_pointer;
  assign head_beat0 = beat0_store[read_pointer[0]];
  assign head_beat1 = beat1_store[read_pointer[0]];
  assign head_malformed = malformed_store[read_pointer[0]];

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop & head_valid) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

endmodule
