// Pass sequencer

module pass_sequencer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         job_start,
    input  logic [23:0]  job_freq_a,
    input  logic [23:0]  job_freq_b,
    output logic         job_busy,
    input  logic [2:0]   cfg_pass_limit,
    input  logic [3:0]   cfg_kp_shift,
    input  logic [3:0]   cfg_ki_shift,
    input  logic [15:0]  cfg_timing_threshold,
    output logic         job_accept,
    output logic [23:0]  freq_a,
    output logic [23:0]  freq_b,
    output logic [3:0]   kp_shift,
    output logic [3:0]   ki_shift,
    output logic [15:0]  timing_threshold,
    output logic         pass_start,
    input  logic         updated,
    input  logic [23:0]  tracked_freq,
    input  logic [7:0]   tracked_level,
    input  logic [10:0]  tracked_tau,
    input  logic         tracked_found,
    input  logic         tracked_same,
    input  logic [119:0] tracked_bits,
    input  logic [23:0]  other_freq,
    input  logic [7:0]   other_level,
    input  logic [10:0]  other_tau,
    input  logic         other_found,
    input  logic         other_same,
    input  logic [119:0] other_bits,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [31:0]  out_data,
    output logic         out_last
);

  localparam logic [3:0] LastWord = 4'd12;

  typedef enum logic [1:0] {
    Idle,
    Separate,
    Report
  } state_t;

  state_t      state;
  logic        start_request;
  logic        ready;
  logic        capture;
  logic [2:0]  pass_limit;
  logic [2:0]  last_pass;
  logic [2:0]  pass_count;
  logic        limit_reached;
  logic        converged_now;
  logic        stop;
  logic [3:0]  word_index;
  logic [3:0]  next_index;
  logic        advance;

  logic        a_is_other;
  logic        from_other;
  logic [2:0]  field;
  logic [7:0]  level;
  logic [10:0] tau;
  logic [23:0] freq;
  logic [119:0] bits;
  logic        found_a;
  logic        found_b;
  logic [31:0] record_word;

  // Register the job and settings on entry
  assign capture = state == Idle && !start_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      ready <= 1'b0;
    end else begin
      start_request <= job_start;
      ready <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      freq_a <= job_freq_a;
      freq_b <= job_freq_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_limit <= 3'd6;
      kp_shift <= '0;
      ki_shift <= '0;
      timing_threshold <= '0;
    end else if (capture) begin
      pass_limit <= cfg_pass_limit;
      kp_shift <= cfg_kp_shift;
      ki_shift <= cfg_ki_shift;
      timing_threshold <= cfg_timing_threshold;
    end
  end

  // Apply the stop rule
  // A pass limit of 0 or 7 counts as 6, which is what the register stores.
  assign job_accept = state == Idle && start_request;
  assign last_pass = (pass_limit == 3'd0 || pass_limit == 3'd7) ? 3'd6 : pass_limit;
  assign limit_reached = pass_count == last_pass;
  assign converged_now = pass_count >= 3'd4 && tracked_same && other_same;
  assign stop = limit_reached || converged_now;

  // The ready input is registered on entry, so the word shown in a cycle is
  // taken if out_ready was high in the cycle before. With out_ready held high
  // this is a plain valid-ready transfer of one word a cycle.
  assign advance = out_valid && ready;
  assign next_index = state == Report ? word_index + 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      job_busy <= 1'b0;
      pass_start <= 1'b0;
      pass_count <= '0;
      word_index <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        Idle: begin
          if (start_request) begin
            state <= Separate;
            job_busy <= 1'b1;
            pass_start <= 1'b1;
            pass_count <= 3'd1;
          end
        end
        Separate: begin
          if (updated && stop) begin
            state <= Report;
            word_index <= 4'd0;
            out_valid <= 1'b1;
            out_last <= 1'b0;
            out_data <= record_word;
          end else if (updated) begin
            pass_start <= 1'b1;
            pass_count <= pass_count + 3'd1;
          end
        end
        Report: begin
          if (advance && word_index == LastWord) begin
            state <= Idle;
            job_busy <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
          end else if (advance) begin
            word_index <= next_index;
            out_last <= next_index == LastWord;
            out_data <= record_word;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Select the next record word
  assign a_is_other = pass_count[0];
  assign from_other = (next_index <= 4'd6) == a_is_other;
  assign field = next_index <= 4'd6 ? next_index[2:0] : 3'(next_index - 4'd6);
  assign level = from_other ? other_level : tracked_level;
  assign tau = from_other ? other_tau : tracked_tau;
  assign freq = from_other ? other_freq : tracked_freq;
  assign bits = from_other ? other_bits : tracked_bits;
  assign found_a = a_is_other ? other_found : tracked_found;
  assign found_b = a_is_other ? tracked_found : other_found;

  always_comb begin
    case (field)
      3'd1: record_word = {level, 13'd0, tau};
      3'd2: record_word = {{8{freq[23]}}, freq};
      3'd3: record_word = bits[119:88];
      3'd4: record_word = bits[87:56];
      3'd5: record_word = bits[55:24];
      3'd6: record_word = {bits[23:0], 8'd0};
      default: record_word = {26'd0, found_b, found_a, pass_count, converged_now};
    endcase
  end

endmodule
