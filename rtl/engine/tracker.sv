// Carrier and symbol tracker

module tracker (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pass_start,
    input  logic [3:0]         kp_shift,
    input  logic [3:0]         ki_shift,
    input  logic [15:0]        timing_threshold,
    input  logic [23:0]        tracked_phase,
    input  logic [23:0]        tracked_freq,
    input  logic signed [9:0]  residual_i,
    input  logic signed [9:0]  residual_q,
    output logic               window,
    output logic               symbol_end,
    output logic [12:0]        magnitude,
    output logic [23:0]        integrator,
    output logic [23:0]        correction,
    output logic               sync_found,
    output logic [10:0]        sync_index,
    output logic [119:0]       frame_bits,
    output logic               pass_done
);

  localparam int unsigned LastSample = 2047;

  logic [4:0]  start_delay;
  logic        nco_load;
  logic        nco_valid;
  logic [10:0] nco_index;
  logic [5:0]  stage_valid;
  logic        difference_valid;
  logic        metric_valid;
  logic        sample_valid;
  logic [10:0] sample_index;

  logic [23:0] theta;
  logic [23:0] correction_sum;
  logic [23:0] nco_step;
  logic [23:0] late_correction;

  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [13:0] q_cos_part [0:2];
  logic signed [13:0] i_sin_part [0:2];
  logic signed [19:0] q_cos;
  logic signed [19:0] i_sin;
  logic signed [10:0] derotated;
  logic signed [10:0] phase_error;
  logic signed [10:0] error_history [1:7];

  logic signed [13:0] early_half;
  logic signed [13:0] late_half;
  logic signed [13:0] metric;
  logic [23:0]        error_wide;
  logic [23:0]        proportional;
  logic [23:0]        integral_step;
  logic [23:0]        loop_integrator;
  logic [23:0]        loop_output;
  logic [10:0]        metric_index;
  logic [23:0]        integrator_delay;

  logic [23:0] correction_delay [0:7];

  // Load the NCO five cycles after the pass start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[3:0], pass_start};
    end
  end

  assign nco_load = start_delay[4];

  // Count the samples at the NCO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      nco_index <= '0;
    end else if (nco_load) begin
      nco_valid <= 1'b1;
      nco_index <= '0;
    end else if (nco_valid) begin
      nco_index <= nco_index + 11'd1;
      if (nco_index == 11'(LastSample)) begin
        nco_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], nco_valid};
    end
  end

  assign difference_valid = stage_valid[3];
  assign metric_valid = stage_valid[5];

  // Advance the NCO phase and the correction sum
  always_ff @(posedge clk) begin
    if (nco_load) begin
      theta <= tracked_phase;
      correction_sum <= '0;
    end else begin
      theta <= theta + nco_step;
      correction_sum <= correction_sum + late_correction;
    end
  end

  sincos_lookup u_lookup (
      .clk   (clk),
      .phase (theta[23:14]),
      .cosine(cosine),
      .sine  (sine)
  );

  // Derotate in three steps, with the table values split into 3, 3 and 4 bits
  always_ff @(posedge clk) begin
    q_cos_part[0] <= residual_q * $signed({1'b0, cosine[2:0]});
    q_cos_part[1] <= residual_q * $signed({1'b0, cosine[5:3]});
    q_cos_part[2] <= residual_q * $signed(cosine[9:6]);
    i_sin_part[0] <= residual_i * $signed({1'b0, sine[2:0]});
    i_sin_part[1] <= residual_i * $signed({1'b0, sine[5:3]});
    i_sin_part[2] <= residual_i * $signed(sine[9:6]);
  end

  always_ff @(posedge clk) begin
    q_cos <= 20'(q_cos_part[0]) + (20'(q_cos_part[1]) <<< 3) + (20'(q_cos_part[2]) <<< 6);
    i_sin <= 20'(i_sin_part[0]) + (20'(i_sin_part[1]) <<< 3) + (20'(i_sin_part[2]) <<< 6);
  end

  assign derotated = 11'((q_cos - i_sin) >>> 9);

  // Zero the phase error between samples, so that the metric history starts clean
  always_ff @(posedge clk) begin
    phase_error <= difference_valid ? derotated : 11'sd0;
  end

  always_ff @(posedge clk) begin
    error_history[1] <= phase_error;
    for (int k = 2; k <= 7; k++) begin
      error_history[k] <= error_history[k - 1];
    end
  end

  // Form the bit metric and the loop filter terms
  assign late_half = 14'(phase_error) + 14'(error_history[1]) + 14'(error_history[2]) + 14'(error_history[3]);
  assign early_half = 14'(error_history[4]) + 14'(error_history[5]) + 14'(error_history[6]) + 14'(error_history[7]);
  assign error_wide = 24'(phase_error);

  always_ff @(posedge clk) begin
    metric <= early_half - late_half;
    proportional <= error_wide << kp_shift;
    integral_step <= error_wide << ki_shift;
  end

  // Run the loop filter
  always_ff @(posedge clk) begin
    if (pass_start) begin
      loop_integrator <= '0;
    end else if (metric_valid) begin
      loop_integrator <= loop_integrator + integral_step;
    end
  end

  // The integrator is cleared at the pass start and the proportional term is zero
  // between samples, so the output is zero for the first eight NCO steps.
  always_ff @(posedge clk) begin
    loop_output <= proportional + loop_integrator;
  end

  always_ff @(posedge clk) begin
    nco_step <= tracked_freq + loop_output;
    late_correction <= loop_output;
  end

  // Align the estimator inputs with the sync stage
  always_ff @(posedge clk) begin
    correction_delay[0] <= correction_sum;
    for (int k = 1; k <= 7; k++) begin
      correction_delay[k] <= correction_delay[k - 1];
    end
    integrator_delay <= loop_integrator;
    integrator <= integrator_delay;
  end

  assign correction = correction_delay[7];

  // Index the samples at the bit metric
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_index <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= sample_valid && sample_index == 11'(LastSample);
      if (pass_start) begin
        metric_index <= '0;
      end else if (metric_valid) begin
        metric_index <= metric_index + 11'd1;
      end
    end
  end

  symbol_sync u_symbol_sync (
      .clk             (clk),
      .rst_n           (rst_n),
      .pass_start      (pass_start),
      .timing_threshold(timing_threshold),
      .metric_valid    (metric_valid),
      .metric_index    (metric_index),
      .metric          (metric),
      .sample_valid    (sample_valid),
      .sample_index    (sample_index),
      .window          (window),
      .symbol_end      (symbol_end),
      .magnitude       (magnitude),
      .sync_found      (sync_found),
      .sync_index      (sync_index),
      .frame_bits      (frame_bits)
  );

endmodule
