// Replay reader

module replay_reader (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              pass_start,
    output logic [9:0]        rep_addr,
    output logic              rep_valid,
    input  logic [31:0]       rep_data,
    output logic signed [7:0] sample_i,
    output logic signed [7:0] sample_q
);

  localparam int unsigned LastSample = 2047;

  logic        start_delayed;
  logic        issuing;
  logic [10:0] sample_index;
  logic [3:0]  upper_half;
  logic [31:0] word;

  // Issue one sample a cycle, two cycles after the pass start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      issuing <= 1'b0;
      sample_index <= '0;
    end else begin
      start_delayed <= pass_start;
      if (start_delayed) begin
        issuing <= 1'b1;
        sample_index <= '0;
      end else if (issuing) begin
        sample_index <= sample_index + 11'd1;
        if (sample_index == 11'(LastSample)) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Drive the word address, each word twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_addr <= '0;
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= issuing;
      if (issuing) begin
        rep_addr <= sample_index[10:1];
      end
    end
  end

  // Carry the half select to the unpacking register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_half <= '0;
    end else begin
      upper_half <= {upper_half[2:0], sample_index[0]};
    end
  end

  // Register the replay word on entry
  always_ff @(posedge clk) begin
    word <= rep_data;
  end

  // Unpack the sample
  always_ff @(posedge clk) begin
    if (upper_half[3]) begin
      sample_i <= word[23:16];
      sample_q <= word[31:24];
    end else begin
      sample_i <= word[7:0];
      sample_q <= word[15:8];
    end
  end

endmodule
