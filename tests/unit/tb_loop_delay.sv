// Carrier loop delay unit testbench

module tb_loop_delay;

  localparam int LOOP_DELAY = 9;
  localparam int PASS_CYCLES = 2200;

  logic clk;
  logic rst_n;
  logic pass_start;

  // Each pair runs on the same inputs but for one difference
  logic [23:0]       phase_reference;
  logic [23:0]       phase_probe;
  logic [23:0]       freq_reference;
  logic [23:0]       freq_probe;
  logic signed [9:0] residual_i;
  logic signed [9:0] residual_q;
  logic signed [9:0] residual_q_probe;

  // Outputs are left open, the bench reads two internal registers instead.

  // Forward pair: NCO frequencies differ, so the NCO phases part after the load
  tracker u_forward_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .kp_shift        (4'd11),
    .ki_shift        (4'd5),
    .timing_threshold(16'd1024),
    .tracked_phase   (phase_reference),
    .tracked_freq    (freq_reference),
    .residual_i      (residual_i),
    .residual_q      (residual_q)
  );

  tracker u_forward_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .kp_shift        (4'd11),
    .ki_shift        (4'd5),
    .timing_threshold(16'd1024),
    .tracked_phase   (phase_probe),
    .tracked_freq    (freq_probe),
    .residual_i      (residual_i),
    .residual_q      (residual_q)
  );

  // Feedback pair: one residual sample differs, so the phase detectors part first
  tracker u_feedback_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .kp_shift        (4'd11),
    .ki_shift        (4'd5),
    .timing_threshold(16'd1024),
    .tracked_phase   (phase_reference),
    .tracked_freq    (freq_reference),
    .residual_i      (residual_i),
    .residual_q      (residual_q)
  );

  tracker u_feedback_probe (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .kp_shift        (4'd11),
    .ki_shift        (4'd5),
    .timing_threshold(16'd1024),
    .tracked_phase   (phase_reference),
    .tracked_freq    (freq_reference),
    .residual_i      (residual_i),
    .residual_q      (residual_q_probe)
  );

  // The NCO phase register and the phase detector output of each instance.
  // They have no ports, so the bench reads them by name.
  logic [23:0] forward_theta [2];
  logic [23:0] feedback_theta [2];
  logic [10:0] forward_error [2];
  logic [10:0] feedback_error [2];

  assign forward_theta[0] = u_forward_reference.theta;
  assign forward_theta[1] = u_forward_probe.theta;
  assign feedback_theta[0] = u_feedback_reference.theta;
  assign feedback_theta[1] = u_feedback_probe.theta;
  assign forward_error[0] = u_forward_reference.phase_error;
  assign forward_error[1] = u_forward_probe.phase_error;
  assign feedback_error[0] = u_feedback_reference.phase_error;
  assign feedback_error[1] = u_feedback_probe.phase_error;

  function automatic void fail(string text);
    $display("FAIL %s at %0t", text, $time);
    $fatal(1, "loop delay bench stopped");
  endfunction

  longint cycle;

  always #6.25ns clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // Whether a pair has parted: 0 forward phases, 1 forward errors, 2 feedback phases, 3 feedback errors
  function automatic bit parted(int which);
    case (which)
      0: return forward_theta[0] != forward_theta[1];
      1: return forward_error[0] != forward_error[1];
      2: return feedback_theta[0] != feedback_theta[1];
      default: return feedback_error[0] != feedback_error[1];
    endcase
  endfunction

  // Wait for the first edge, within limit, at which a pair has parted
  task automatic first_edge(input int which, input string what, output longint at);
    int n;
    n = 0;
    do begin
      @(posedge clk);
      n++;
      if (n > 40) begin
        fail($sformatf("no %s within 40 cycles", what));
      end
    end while (!parted(which));
    at = cycle;
  endtask

  task automatic start_pass();
    @(posedge clk);
    #1ns;
    pass_start = 1'b1;
    @(posedge clk);
    #1ns;
    pass_start = 1'b0;
  endtask

  // Forward path: from the NCO phase register to the phase detector output
  task automatic measure_forward(output int cycles);
    longint theta_at;
    longint error_at;
    // An odd step near half a turn, so that the free-running phases never meet by chance
    freq_probe = freq_reference + 24'h7F_F001;
    start_pass();
    while (parted(0)) begin
      @(posedge clk);
    end
    first_edge(0, "NCO phase divergence", theta_at);
    first_edge(1, "phase detector divergence", error_at);
    cycles = int'(error_at - theta_at);
    $display("forward path: NCO phase to phase detector output in %0d cycles", cycles);
    repeat (PASS_CYCLES) @(posedge clk);
  endtask

  // Feedback path: from the phase detector output to the NCO phase register
  task automatic measure_feedback(input int position, output int cycles);
    longint theta_at;
    longint error_at;
    start_pass();
    repeat (position) @(posedge clk);
    if (feedback_theta[0] != feedback_theta[1] || feedback_error[0] != feedback_error[1]) begin
      fail("feedback pair differs before the disturbance");
    end
    #1ns;
    residual_q_probe = residual_q + 10'sd77;
    @(posedge clk);
    #1ns;
    residual_q_probe = residual_q;
    first_edge(3, "phase detector disturbance", error_at);
    first_edge(2, "NCO phase change", theta_at);
    cycles = int'(theta_at - error_at);
    $display("feedback path at sample offset %0d: phase detector output to NCO phase in %0d cycles", position, cycles);
    repeat (PASS_CYCLES) @(posedge clk);
  endtask

  initial begin
    int forward;
    int feedback;
    clk = 1'b0;
    rst_n = 1'b0;
    pass_start = 1'b0;
    phase_reference = 24'h12_3456;
    phase_probe = 24'h12_3456;
    freq_reference = 24'h00_0000;
    freq_probe = 24'h00_0000;
    residual_i = 10'sd100;
    residual_q = 10'sd37;
    residual_q_probe = 10'sd37;
    cycle = 0;
    repeat (3) @(posedge clk);
    #1ns;
    rst_n = 1'b1;

    measure_forward(forward);

    // The feedback path must not depend on where in the pass the disturbance falls
    for (int k = 0; k < 3; k++) begin
      measure_feedback(300 + 611 * k, feedback);
      if (forward + feedback != LOOP_DELAY) begin
        fail($sformatf("carrier loop delay %0d cycles, expected %0d", forward + feedback, LOOP_DELAY));
      end
    end
    $display("LOOP DELAY %0d", forward + feedback);
    $display("PASS");
    $finish;
  end

endmodule
