// Frame sync and bit timing

module symbol_sync (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pass_start,
    input  logic [15:0]        timing_threshold,
    input  logic               metric_valid,
    input  logic [10:0]        metric_index,
    input  logic signed [13:0] metric,
    output logic               sample_valid,
    output logic [10:0]        sample_index,
    output logic               window,
    output logic               symbol_end,
    output logic [12:0]        magnitude,
    output logic               sync_found,
    output logic [10:0]        sync_index,
    output logic [119:0]       frame_bits
);

  localparam logic [22:0] SyncUpper = 23'h7FFF17;
  localparam logic [10:0] RunFirst = 11'd703;
  localparam logic [10:0] RunLast = 11'd1528;
  localparam logic [10:0] WindowLength = 11'd512;
  localparam logic [6:0]  FrameLength = 7'd120;

  logic               early_valid;
  logic [10:0]        early_index;
  logic               early_decision;
  logic [12:0]        early_magnitude;

  logic [7:0][22:0]   phase_decisions;
  logic [7:0][14:0]   phase_levels;
  logic [22:0]        mismatch;
  logic [4:0]         mismatch_count;
  logic [14:0]        new_level;
  logic               new_hit;

  logic               decision;
  logic               hit;
  logic [14:0]        level;
  logic               in_run;
  logic [2:0]         run_length;
  logic [14:0]        best_level;
  logic [10:0]        best_index;
  logic [3:0]         run_distance;
  logic               run_start;
  logic               run_continues;
  logic               run_ends;

  logic               counting;
  logic [3:0]         countdown;
  logic signed [1:0]  adjust;
  logic               after_end;
  logic               in_window;
  logic [10:0]        window_last;
  logic [12:0]        magnitude_history [1:2];
  logic               error_ready;
  logic signed [13:0] timing_error;
  logic               sum_ready;
  logic signed [17:0] timing_sum;
  logic signed [17:0] timing_accumulator;
  logic signed [17:0] threshold;
  logic signed [17:0] lower_threshold;
  logic [6:0]         frame_count;

  // Register the metric's magnitude and sign
  // Both are zero between samples, so that the phase registers can rotate on every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= metric_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_index <= metric_index;
    early_decision <= metric_valid && metric > 14'sd0;
    if (!metric_valid) begin
      early_magnitude <= '0;
    end else if (metric[13]) begin
      early_magnitude <= 13'(-metric);
    end else begin
      early_magnitude <= 13'(metric);
    end
  end

  // Rotate the eight phase registers
  // The register of phase n mod 8 is always at the head, so no select is needed.
  // R_k keeps its low 23 bits, which are all that the next hit test reads, and E_k
  // stays below 4 x 4316, so 15 bits hold it exactly.
  assign mismatch = phase_decisions[0] ^ SyncUpper;
  assign new_level = phase_levels[0] - (phase_levels[0] >> 2) + 15'(early_magnitude);

  always_comb begin
    mismatch_count = '0;
    for (int k = 0; k < 23; k++) begin
      mismatch_count = mismatch_count + 5'(mismatch[k]);
    end
  end

  assign new_hit = mismatch_count <= 5'd1 || (mismatch_count == 5'd2 && early_decision);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int k = 0; k < 8; k++) begin
        phase_decisions[k] <= '0;
        phase_levels[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 7; k++) begin
        phase_decisions[k] <= phase_decisions[k + 1];
        phase_levels[k] <= phase_levels[k + 1];
      end
      phase_decisions[7] <= {phase_decisions[0][21:0], early_decision};
      phase_levels[7] <= new_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_index <= early_index;
    decision <= early_decision;
    magnitude <= early_magnitude;
    hit <= new_hit;
    level <= new_level;
  end

  // Track the run of hits
  assign run_start = !in_run && hit && sample_index >= RunFirst && sample_index <= RunLast;
  assign run_continues = in_run && hit && run_length != 3'd6;
  assign run_ends = in_run && !run_continues;
  assign run_distance = 4'(sample_index[3:0] - best_index[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run <= 1'b0;
      run_length <= '0;
      sync_found <= 1'b0;
      in_window <= 1'b0;
    end else if (pass_start) begin
      in_run <= 1'b0;
      sync_found <= 1'b0;
      in_window <= 1'b0;
    end else if (sample_valid && !sync_found) begin
      if (run_start) begin
        in_run <= 1'b1;
        run_length <= '0;
      end else if (run_continues) begin
        run_length <= run_length + 3'd1;
      end else if (run_ends) begin
        in_run <= 1'b0;
        sync_found <= 1'b1;
        in_window <= 1'b1;
      end
    end else if (sample_valid && in_window && sample_index == window_last) begin
      in_window <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && !sync_found && (run_start || (run_continues && level > best_level))) begin
      best_level <= level;
      best_index <= sample_index;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && run_ends && !sync_found) begin
      sync_index <= best_index;
      window_last <= best_index + WindowLength;
    end
  end

  // The sums start after the run, at the sample after the one that ended it
  assign window = sample_valid && in_window;

  // Count down to each symbol end, the first one 8 samples after the sync
  assign symbol_end = sample_valid && counting && countdown == 4'd0;
  assign threshold = 18'(timing_threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      countdown <= '0;
      after_end <= 1'b0;
    end else if (pass_start) begin
      counting <= 1'b0;
      after_end <= 1'b0;
    end else if (sample_valid && !sync_found && run_ends) begin
      counting <= 1'b1;
      countdown <= 4'd7 - run_distance;
    end else if (sample_valid && counting) begin
      after_end <= symbol_end;
      if (symbol_end) begin
        countdown <= 4'(5'sd7 + 5'(adjust));
      end else begin
        countdown <= countdown - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      lower_threshold <= -threshold;
    end
  end

  // Keep the last two magnitudes for the timing error
  always_ff @(posedge clk) begin
    if (pass_start) begin
      magnitude_history[1] <= '0;
      magnitude_history[2] <= '0;
    end else if (sample_valid) begin
      magnitude_history[1] <= magnitude;
      magnitude_history[2] <= magnitude_history[1];
    end
  end

  // Accumulate the timing error over three cycles, well before the next symbol end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ready <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      error_ready <= sample_valid && after_end;
      sum_ready <= error_ready;
    end
  end

  always_ff @(posedge clk) begin
    timing_error <= $signed({1'b0, magnitude}) - $signed({1'b0, magnitude_history[2]});
    timing_sum <= timing_accumulator + 18'(timing_error);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_accumulator <= '0;
      adjust <= '0;
    end else if (pass_start) begin
      timing_accumulator <= '0;
      adjust <= '0;
    end else if (sum_ready) begin
      if (timing_sum >= threshold) begin
        adjust <= 2'sd1;
        timing_accumulator <= '0;
      end else if (timing_sum <= lower_threshold) begin
        adjust <= -2'sd1;
        timing_accumulator <= '0;
      end else begin
        timing_accumulator <= timing_sum;
      end
    end else if (symbol_end) begin
      adjust <= '0;
    end
  end

  // Store the first 120 decisions, frame bit 25 first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (pass_start) begin
      frame_count <= '0;
    end else if (symbol_end && frame_count != FrameLength) begin
      frame_count <= frame_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      frame_bits <= '0;
    end else if (symbol_end && frame_count != FrameLength) begin
      frame_bits[FrameLength - 7'd1 - frame_count] <= decision;
    end
  end

endmodule
