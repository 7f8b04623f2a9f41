// Sine and cosine lookup

module sincos_lookup (
    input  logic              clk,
    input  logic [9:0]        phase,
    output logic signed [9:0] cosine,
    output logic signed [9:0] sine
);

  logic [7:0] offset;
  logic [8:0] offset_up;
  logic [8:0] offset_down;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic [8:0] sine_table;
  logic [8:0] cosine_table;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  // Fold the phase into the first quadrant
  assign offset = phase[7:0];
  assign offset_up = {1'b0, offset};
  assign offset_down = 9'd256 - offset_up;
  assign sine_index = phase[8] ? offset_down : offset_up;
  assign cosine_index = phase[8] ? offset_up : offset_down;

  sincos_table u_sine_table (
      .index    (sine_index),
      .magnitude(sine_table)
  );

  sincos_table u_cosine_table (
      .index    (cosine_index),
      .magnitude(cosine_table)
  );

  // Register the magnitudes and signs
  always_ff @(posedge clk) begin
    sine_magnitude <= sine_table;
    cosine_magnitude <= cosine_table;
    sine_negative <= phase[9];
    cosine_negative <= phase[9] ^ phase[8];
  end

  // Apply the signs
  always_ff @(posedge clk) begin
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

endmodule
