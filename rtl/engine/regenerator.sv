// Burst regenerator

module regenerator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pass_start,
    input  logic               other_known,
    input  logic [10:0]        other_tau,
    input  logic [119:0]       other_bits,
    input  logic [23:0]        other_phase,
    input  logic [23:0]        other_freq,
    input  logic [7:0]         other_level,
    input  logic signed [7:0]  sample_i,
    input  logic signed [7:0]  sample_q,
    output logic signed [9:0]  residual_i,
    output logic signed [9:0]  residual_q
);

  localparam logic [23:0] Deviation = 24'd2937195;
  localparam logic [8:0]  SyncPattern = 9'b000101111;

  logic signed [11:0] offset;
  logic               start_delayed;
  logic [11:0]        carrier_low;
  logic               carrier_carry;
  logic [11:0]        carrier_high;

  logic        modulated;
  logic [7:0]  bit_slot;
  logic [6:0]  frame_index;
  logic [3:0]  sync_index;
  logic        bit_value;
  logic [10:0] extent;
  logic        present;

  logic        present_a;
  logic        modulated_a;
  logic        positive_a;
  logic [11:0] carrier_low_a;
  logic [23:0] carrier_a;

  logic [23:0] deviation_term;
  logic [9:0]  table_index;
  logic [9:0]  table_phase;
  logic [2:0]  present_b;

  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [13:0] cosine_low;
  logic signed [13:0] cosine_high;
  logic signed [13:0] sine_low;
  logic signed [13:0] sine_high;
  logic               present_m;
  logic signed [8:0]  scaled_i;
  logic signed [8:0]  scaled_q;
  logic signed [8:0]  burst_i;
  logic signed [8:0]  burst_q;

  // Step the sample offset
  always_ff @(posedge clk) begin
    if (pass_start) begin
      offset <= -$signed({1'b0, other_tau});
    end else begin
      offset <= offset + 12'sd1;
    end
  end

  // Step the carrier phase in two halves with a registered carry
  // The upper half runs one sample behind the lower half, so it is already
  // aligned with the lower half's stage register and serves as its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
    end else begin
      start_delayed <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      carrier_low <= other_phase[11:0];
      carrier_carry <= 1'b0;
    end else begin
      {carrier_carry, carrier_low} <= {1'b0, carrier_low} + {1'b0, other_freq[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start_delayed) begin
      carrier_high <= other_phase[23:12];
    end else begin
      carrier_high <= carrier_high + other_freq[23:12] + 12'(carrier_carry);
    end
  end

  assign carrier_a = {carrier_high, carrier_low_a};

  // Select the frame bit under the offset
  assign modulated = offset >= 12'sd512;
  assign bit_slot = offset[10:3];
  assign frame_index = 7'(8'd207 - bit_slot);
  assign sync_index = 4'(8'd87 - bit_slot);
  assign extent = other_bits[119] ? 11'd1664 : 11'd1408;
  assign present = other_known && !offset[11] && (offset[10:0] < extent);

  always_comb begin
    if (bit_slot <= 8'd78) begin
      bit_value = 1'b1;
    end else if (bit_slot <= 8'd87) begin
      bit_value = SyncPattern[sync_index];
    end else begin
      bit_value = other_bits[frame_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_a <= 1'b0;
    end else begin
      present_a <= present;
    end
  end

  always_ff @(posedge clk) begin
    modulated_a <= modulated;
    positive_a <= bit_value ^ offset[2];
    carrier_low_a <= carrier_low;
  end

  // Add the biphase-L deviation
  always_comb begin
    if (!modulated_a) begin
      deviation_term = '0;
    end else if (positive_a) begin
      deviation_term = Deviation;
    end else begin
      deviation_term = -Deviation;
    end
  end

  assign table_index = 10'((carrier_a + deviation_term) >> 14);

  always_ff @(posedge clk) begin
    table_phase <= table_index;
  end

  sincos_lookup u_lookup (
      .clk   (clk),
      .phase (table_phase),
      .cosine(cosine),
      .sine  (sine)
  );

  // Scale by the level in two steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_b <= '0;
      present_m <= 1'b0;
    end else begin
      present_b <= {present_b[1:0], present_a};
      present_m <= present_b[2];
    end
  end

  always_ff @(posedge clk) begin
    cosine_low <= $signed({6'b0, other_level}) * $signed({1'b0, cosine[4:0]});
    cosine_high <= $signed({6'b0, other_level}) * $signed(cosine[9:5]);
    sine_low <= $signed({6'b0, other_level}) * $signed({1'b0, sine[4:0]});
    sine_high <= $signed({6'b0, other_level}) * $signed(sine[9:5]);
  end

  assign scaled_i = 9'(((19'(cosine_high) <<< 5) + 19'(cosine_low)) >>> 9);
  assign scaled_q = 9'(((19'(sine_high) <<< 5) + 19'(sine_low)) >>> 9);

  always_ff @(posedge clk) begin
    burst_i <= present_m ? scaled_i : 9'sd0;
    burst_q <= present_m ? scaled_q : 9'sd0;
  end

  // Subtract the regenerated burst
  always_ff @(posedge clk) begin
    residual_i <= 10'(sample_i) - 10'(burst_i);
    residual_q <= 10'(sample_q) - 10'(burst_q);
  end

endmodule
