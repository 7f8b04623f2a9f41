// Burst estimator

module estimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         job_accept,
    input  logic [23:0]  freq_a,
    input  logic [23:0]  freq_b,
    input  logic         pass_start,
    input  logic         window,
    input  logic         symbol_end,
    input  logic [12:0]  magnitude,
    input  logic [23:0]  integrator,
    input  logic [23:0]  correction,
    input  logic         sync_found,
    input  logic [10:0]  sync_index,
    input  logic [119:0] frame_bits,
    input  logic         pass_done,
    output logic         updated,
    output logic [23:0]  tracked_freq,
    output logic [23:0]  tracked_phase,
    output logic [7:0]   tracked_level,
    output logic [10:0]  tracked_tau,
    output logic         tracked_found,
    output logic         tracked_same,
    output logic [119:0] tracked_bits,
    output logic [23:0]  other_freq,
    output logic [23:0]  other_phase,
    output logic [7:0]   other_level,
    output logic [10:0]  other_tau,
    output logic         other_known,
    output logic         other_found,
    output logic         other_same,
    output logic [119:0] other_bits
);

  localparam logic [10:0] LevelScale = 11'd1149;
  localparam logic [10:0] SyncFirst = 11'd703;

  logic [16:0] correction_low;
  logic        correction_carry;
  logic [15:0] correction_high;
  logic [16:0] integrator_low;
  logic        integrator_carry;
  logic [15:0] integrator_high;
  logic [15:0] correction_upper;
  logic        window_open;
  logic        window_late;
  logic [23:0] correction_previous;
  logic [23:0] correction_step;
  logic        turn_up;
  logic        turn_down;
  logic [8:0]  turn_count;
  logic [8:0]  turn_next;
  logic [15:0] turn_upper;
  logic [15:0] integrator_upper;
  logic [19:0] magnitude_total;

  logic        wrapping;
  logic [3:0]  wrap_bit;
  logic        update;
  logic [10:0] centre_bits;
  logic [10:0] scale_bits;
  logic [23:0] mean_correction;
  logic [23:0] mean_integrator;
  logic [23:0] drift;
  logic [23:0] phase_base;
  logic [30:0] level_product;

  logic [23:0] new_freq;
  logic [23:0] new_phase;
  logic [7:0]  new_level;
  logic [10:0] new_tau;
  logic        tracked_known;
  logic        new_same;
  logic        long_frame;

  // Count the turns of cacc across its 24-bit wrap point
  // The phase summed is cacc[n] + 2^24 * turn_count, which follows cacc
  // continuously from the window's first sample. A step that keeps its sign
  // but flips the sign of cacc has crossed the wrap point, not zero.
  assign correction_step = correction - correction_previous;
  assign turn_up = !correction_previous[23] && correction[23] && !correction_step[23];
  assign turn_down = correction_previous[23] && !correction[23] && correction_step[23];

  always_comb begin
    turn_next = turn_count;
    if (!window_open) begin
      turn_next = '0;
    end else if (turn_up) begin
      turn_next = turn_count + 9'd1;
    end else if (turn_down) begin
      turn_next = turn_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      window_open <= 1'b0;
      window_late <= 1'b0;
      turn_count <= '0;
    end else begin
      window_late <= window;
      if (window) begin
        window_open <= 1'b1;
        turn_count <= turn_next;
        correction_previous <= correction;
      end
    end
  end

  // Sum over the window, each 33-bit total in two halves with a registered carry
  // The upper halves take the last carry and turn count one cycle after the
  // window closes, which is before the wrap-up reads them.
  assign correction_upper = window ? 16'($signed(correction[23:17])) : 16'd0;
  assign turn_upper = window_late ? {turn_count, 7'd0} : 16'd0;
  assign integrator_upper = window ? 16'($signed(integrator[23:17])) : 16'd0;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      correction_low <= '0;
      correction_carry <= 1'b0;
      correction_high <= '0;
      integrator_low <= '0;
      integrator_carry <= 1'b0;
      integrator_high <= '0;
      magnitude_total <= '0;
    end else begin
      correction_high <= correction_high + correction_upper + turn_upper + 16'(correction_carry);
      integrator_high <= integrator_high + integrator_upper + 16'(integrator_carry);
      if (window) begin
        {correction_carry, correction_low} <= {1'b0, correction_low} + {1'b0, correction[16:0]};
        {integrator_carry, integrator_low} <= {1'b0, integrator_low} + {1'b0, integrator[16:0]};
      end else begin
        correction_carry <= 1'b0;
        integrator_carry <= 1'b0;
      end
      if (window && symbol_end) begin
        magnitude_total <= magnitude_total + 20'(magnitude);
      end
    end
  end

  // Scale the sums by 2^-9
  assign mean_correction = {correction_high, correction_low[16:9]};
  assign mean_integrator = {integrator_high, integrator_low[16:9]};

  // Multiply bit-serially, most significant bit first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapping <= 1'b0;
      wrap_bit <= '0;
      update <= 1'b0;
      updated <= 1'b0;
    end else begin
      update <= wrapping && wrap_bit == 4'd0;
      updated <= update;
      if (pass_done) begin
        wrapping <= 1'b1;
        wrap_bit <= 4'd10;
      end else if (wrapping) begin
        wrap_bit <= wrap_bit - 4'd1;
        if (wrap_bit == 4'd0) begin
          wrapping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      centre_bits <= sync_index + 11'd256;
      scale_bits <= LevelScale;
      drift <= '0;
      level_product <= '0;
    end else if (wrapping) begin
      centre_bits <= centre_bits << 1;
      scale_bits <= scale_bits << 1;
      drift <= (drift << 1) + (centre_bits[10] ? mean_integrator : 24'd0);
      level_product <= (level_product << 1) + (scale_bits[10] ? 31'(magnitude_total) : 31'd0);
    end
  end

  // Add the mean correction while the multiply runs
  always_ff @(posedge clk) begin
    if (wrapping) begin
      phase_base <= tracked_phase + mean_correction;
    end
  end

  // Refine the tracked burst
  assign new_freq = tracked_freq + mean_integrator;
  assign new_phase = phase_base - drift;
  assign new_level = level_product[30:27] != 4'd0 ? 8'd255 : level_product[26:19];
  assign new_tau = sync_index - SyncFirst;

  // Compare decisions up to the frame length
  assign long_frame = frame_bits[119];
  assign new_same = tracked_known && frame_bits[119:32] == tracked_bits[119:32] && (!long_frame || frame_bits[31:0] == tracked_bits[31:0]);

  // Swap the bursts at each pass end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_known <= 1'b0;
      tracked_found <= 1'b0;
      tracked_same <= 1'b0;
      other_known <= 1'b0;
      other_found <= 1'b0;
      other_same <= 1'b0;
    end else if (job_accept) begin
      tracked_known <= 1'b0;
      tracked_found <= 1'b0;
      tracked_same <= 1'b0;
      other_known <= 1'b0;
      other_found <= 1'b0;
      other_same <= 1'b0;
    end else if (update) begin
      tracked_known <= other_known;
      tracked_found <= other_found;
      tracked_same <= other_same;
      other_known <= tracked_known || sync_found;
      other_found <= sync_found;
      other_same <= sync_found && new_same;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      tracked_freq <= freq_a;
      tracked_phase <= '0;
      tracked_level <= '0;
      tracked_tau <= '0;
      tracked_bits <= '0;
      other_freq <= freq_b;
      other_phase <= '0;
      other_level <= '0;
      other_tau <= '0;
      other_bits <= '0;
    end else if (update) begin
      tracked_freq <= other_freq;
      tracked_phase <= other_phase;
      tracked_level <= other_level;
      tracked_tau <= other_tau;
      tracked_bits <= other_bits;
      if (sync_found) begin
        other_freq <= new_freq;
        other_phase <= new_phase;
        other_level <= new_level;
        other_tau <= new_tau;
        other_bits <= frame_bits;
      end else begin
        other_freq <= tracked_freq;
        other_phase <= tracked_phase;
        other_level <= tracked_level;
        other_tau <= tracked_tau;
        other_bits <= tracked_bits;
      end
    end
  end

endmodule
