// Separation engine

module engine (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        job_start,
    input  logic [23:0] job_freq_a,
    input  logic [23:0] job_freq_b,
    output logic        job_busy,
    input  logic [2:0]  cfg_pass_limit,
    input  logic [3:0]  cfg_kp_shift,
    input  logic [3:0]  cfg_ki_shift,
    input  logic [15:0] cfg_timing_threshold,
    output logic [9:0]  rep_addr,
    output logic        rep_valid,
    input  logic [31:0] rep_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic        out_last,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

  logic        job_accept;
  logic [23:0] freq_a;
  logic [23:0] freq_b;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [15:0] timing_threshold;
  logic        pass_start;
  logic        updated;

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [9:0] residual_i;
  logic signed [9:0] residual_q;

  logic         window;
  logic         symbol_end;
  logic [12:0]  magnitude;
  logic [23:0]  integrator;
  logic [23:0]  correction;
  logic         sync_found;
  logic [10:0]  sync_index;
  logic [119:0] frame_bits;
  logic         pass_done;

  logic [23:0]  tracked_freq;
  logic [23:0]  tracked_phase;
  logic [7:0]   tracked_level;
  logic [10:0]  tracked_tau;
  logic         tracked_found;
  logic         tracked_same;
  logic [119:0] tracked_bits;
  logic [23:0]  other_freq;
  logic [23:0]  other_phase;
  logic [7:0]   other_level;
  logic [10:0]  other_tau;
  logic         other_known;
  logic         other_found;
  logic         other_same;
  logic [119:0] other_bits;

  // Tie the scan outputs low until scan insertion
  assign scan_out = 4'd0;

  pass_sequencer u_pass_sequencer (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .job_start           (job_start),
      .job_freq_a          (job_freq_a),
      .job_freq_b          (job_freq_b),
      .job_busy            (job_busy),
      .cfg_pass_limit      (cfg_pass_limit),
      .cfg_kp_shift        (cfg_kp_shift),
      .cfg_ki_shift        (cfg_ki_shift),
      .cfg_timing_threshold(cfg_timing_threshold),
      .job_accept          (job_accept),
      .freq_a              (freq_a),
      .freq_b              (freq_b),
      .kp_shift            (kp_shift),
      .ki_shift            (ki_shift),
      .timing_threshold    (timing_threshold),
      .pass_start          (pass_start),
      .updated             (updated),
      .tracked_freq        (tracked_freq),
      .tracked_level       (tracked_level),
      .tracked_tau         (tracked_tau),
      .tracked_found       (tracked_found),
      .tracked_same        (tracked_same),
      .tracked_bits        (tracked_bits),
      .other_freq          (other_freq),
      .other_level         (other_level),
      .other_tau           (other_tau),
      .other_found         (other_found),
      .other_same          (other_same),
      .other_bits          (other_bits),
      .out_valid           (out_valid),
      .out_ready           (out_ready),
      .out_data            (out_data),
      .out_last            (out_last)
  );

  replay_reader u_replay_reader (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .pass_start(pass_start),
      .rep_addr  (rep_addr),
      .rep_valid (rep_valid),
      .rep_data  (rep_data),
      .sample_i  (sample_i),
      .sample_q  (sample_q)
  );

  regenerator u_regenerator (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .pass_start (pass_start),
      .other_known(other_known),
      .other_tau  (other_tau),
      .other_bits (other_bits),
      .other_phase(other_phase),
      .other_freq (other_freq),
      .other_level(other_level),
      .sample_i   (sample_i),
      .sample_q   (sample_q),
      .residual_i (residual_i),
      .residual_q (residual_q)
  );

  tracker u_tracker (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .pass_start      (pass_start),
      .kp_shift        (kp_shift),
      .ki_shift        (ki_shift),
      .timing_threshold(timing_threshold),
      .tracked_phase   (tracked_phase),
      .tracked_freq    (tracked_freq),
      .residual_i      (residual_i),
      .residual_q      (residual_q),
      .window          (window),
      .symbol_end      (symbol_end),
      .magnitude       (magnitude),
      .integrator      (integrator),
      .correction      (correction),
      .sync_found      (sync_found),
      .sync_index      (sync_index),
      .frame_bits      (frame_bits),
      .pass_done       (pass_done)
  );

  estimator u_estimator (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .job_accept      (job_accept),
      .freq_a          (freq_a),
      .freq_b          (freq_b),
      .pass_start      (pass_start),
      .window          (window),
      .symbol_end      (symbol_end),
      .magnitude       (magnitude),
      .integrator      (integrator),
      .correction      (correction),
      .sync_found      (sync_found),
      .sync_index      (sync_index),
      .frame_bits      (frame_bits),
      .pass_done       (pass_done),
      .updated         (updated),
      .tracked_freq    (tracked_freq),
      .tracked_phase   (tracked_phase),
      .tracked_level   (tracked_level),
      .tracked_tau     (tracked_tau),
      .tracked_found   (tracked_found),
      .tracked_same    (tracked_same),
      .tracked_bits    (tracked_bits),
      .other_freq      (other_freq),
      .other_phase     (other_phase),
      .other_level     (other_level),
      .other_tau       (other_tau),
      .other_known     (other_known),
      .other_found     (other_found),
      .other_same      (other_same),
      .other_bits      (other_bits)
  );

endmodule
