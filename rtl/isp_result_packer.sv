// Result beats of a block: the header, then the winner's levels and reconstruction.
// The header goes out in the cycle the result is handed over, and the drain side then reads the
// winning lane's best macro one word at a time on the core clock, while the output side has room.
// The output side is a skid register and the res_ port registers on the ungated clock.

module isp_result_packer import isp_pkg::*; (
  input  logic clk_core,
  input  logic clk_front,
  input  logic rst,
  input  logic port_rst,
  input  logic result_valid,
  output logic result_ready,
  input  logic result_error,
  input  logic [7:0] result_tag,
  input  logic [2:0] result_index,
  input  logic [6:0] result_mode,
  input  logic result_split,
  input  logic [2:0] result_size,
  input  logic [5:0] result_qp,
  input  logic [COST_BITS-1:0] result_cost,
  input  logic [2:0] result_lane,
  input  logic [4:0] result_words,
  output logic [LANES-1:0] drain_read,
  output logic [5:0] drain_addr,
  input  logic [LANES-1:0][255:0] drain_data,
  output logic [LANES-1:0] drain_pending,
  output logic res_valid,
  input  logic res_ready,
  output logic [255:0] res_data,
  output logic busy
);

  // beats the output side can hold: the port register and the skid register
  localparam int CAPACITY = 2;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WORDS,
    DRAIN_WAIT
  } drain_state_t;

  drain_state_t state;
  logic [2:0] lane;
  logic [4:0] words;
  logic [3:0] word;
  logic recon_phase;
  logic [1:0] read_pipe;

  logic skid_valid;
  logic room;
  logic hand_off;
  logic issue_read;
  logic phase_end;

  // output space, counting beats already on their way
  always_comb begin
    logic [2:0] pending;
    pending = 3'(res_valid) + 3'(skid_valid) + 3'(read_pipe[0]) + 3'(read_pipe[1]);
    room = pending < 3'(CAPACITY);
  end

  assign result_ready = state == DRAIN_IDLE && room;
  assign hand_off = result_valid && result_ready;
  assign issue_read = state == DRAIN_WORDS && room;
  assign phase_end = 5'(word) == words - 5'd1;

  // drain sequence
  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= DRAIN_IDLE;
      lane <= '0;
      words <= '0;
      word <= '0;
      recon_phase <= 1'b0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (hand_off && !result_error) begin
            state <= DRAIN_WORDS;
            lane <= result_lane;
            words <= result_words;
            word <= '0;
            recon_phase <= 1'b0;
          end
        end
        DRAIN_WORDS: begin
          if (issue_read) begin
            if (phase_end) begin
              word <= '0;
              recon_phase <= 1'b1;
              if (recon_phase) begin
                state <= DRAIN_WAIT;
              end
            end else begin
              word <= word + 4'd1;
            end
          end
        end
        default: begin
          if (read_pipe == '0) begin
            state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // lane store reads, data two cycles later
  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], issue_read};
    end
  end

  // The lane store gate opens a cycle after its request, so drain_pending rises with the
  // hand-off, one cycle ahead of the first read.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      drain_read[i] = issue_read && lane == 3'(i);
      drain_pending[i] = (state != DRAIN_IDLE && lane == 3'(i)) || (hand_off && !result_error && result_lane == 3'(i));
    end
  end

  assign drain_addr = recon_phase ? 6'(RECON_WORD_BASE) + 6'(word) : 6'(word);

  // header beat
  logic [255:0] header;

  always_comb begin
    header = '0;
    header[7:0] = result_tag;
    header[8] = result_error;
    header[22:20] = result_size;
    header[29:24] = result_qp;
    if (result_error) begin
      header[63:32] = '1;
    end else begin
      header[11:9] = result_index;
      header[18:12] = result_mode;
      header[19] = result_split;
      header[63:32] = result_cost;
    end
  end

  // beat into the output side
  logic [255:0] lane_word;
  logic push;
  logic [255:0] push_data;

  always_comb begin
    lane_word = drain_data[0];
    for (int i = 1; i < LANES; i++) begin
      if (lane == 3'(i)) begin
        lane_word = drain_data[i];
      end
    end
  end

  assign push = hand_off || read_pipe[1];
  assign push_data = read_pipe[1] ? lane_word : header;

  // skid register, ungated clock
  // Its data is written whenever a beat arrives behind a full port register, which keeps
  // res_ready out of its enable. Only the valid bit says whether the copy is needed.
  logic [255:0] skid_data;
  logic taken;
  logic out_free;
  logic load_from_skid;
  logic load_from_push;

  assign taken = res_valid && res_ready;
  assign out_free = !res_valid || res_ready;
  assign load_from_skid = out_free && skid_valid;
  assign load_from_push = out_free && !skid_valid && push;

  always_ff @(posedge clk_front) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid && !load_from_skid) || (push && !load_from_push);
    end
  end

  always_ff @(posedge clk_front) begin
    if (push && (skid_valid || res_valid)) begin
      skid_data <= push_data;
    end
  end

  // res_ port registers
  // An offered beat stays until it is taken, so res_ready has to reach the load enables of these
  // registers and the skid valid bit. It drives nothing else.
  always_ff @(posedge clk_front) begin
    if (port_rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (res_valid && !taken) || load_from_skid || load_from_push;
    end
  end

  always_ff @(posedge clk_front) begin
    if (load_from_skid) begin
      res_data <= skid_data;
    end else if (load_from_push) begin
      res_data <= push_data;
    end
  end

  assign busy = state != DRAIN_IDLE || res_valid || skid_valid;

endmodule
