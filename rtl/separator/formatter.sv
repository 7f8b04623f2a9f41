// Result formatter

module formatter #(
  parameter  int SLOTS     = 4,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                out_valid,
  input  logic [1:0][31:0]          out_data,
  input  logic [1:0]                out_last,
  output logic [1:0]                out_ready,
  input  logic [1:0][SLOT_BITS-1:0] engine_slot,
  input  logic [SLOTS-1:0][31:0]    slot_tag,
  input  logic [SLOTS-1:0][31:0]    slot_start,
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [31:0]               res_data,
  output logic                      res_last,
  output logic [1:0]                record_taken,
  output logic                      record_sent,
  output logic [SLOT_BITS-1:0]      report_slot
);

  localparam logic [31:0] ABORT_WORD = 32'h5EB0_0001;
  localparam logic [31:0] TRAILER_WORD = 32'h5EB0_0012;
  localparam logic [4:0] LAST_INDEX = 5'd17;

  // Lower terms of the BCH-1 and BCH-2 generator polynomials
  localparam logic [20:0] BCH1_POLY = 21'h06D9E3;
  localparam logic [11:0] BCH2_POLY = 12'h539;

  typedef enum logic [1:0] {
    ABORT,
    IDLE,
    COLLECT,
    SEND
  } state_t;

  state_t      state_q;
  logic        engine_q;
  logic        last_engine_q;
  logic [3:0]  word_q;
  logic [4:0]  send_q;
  logic        pick;
  logic [31:0] word_in;
  logic        take_word;
  logic [1:0]  ready_q;
  logic        load_output;
  logic [31:0] output_word;
  logic        output_last;
  logic        datapath_clk;

  // Engine record, kept by field
  logic [5:0]       summary_q;
  logic [1:0][7:0]  level_q;
  logic [1:0][10:0] tau_q;
  logic [1:0][23:0] freq_q;
  logic [1:0][2:0][31:0] frame_q;
  logic [1:0][23:0] tail_q;
  logic [1:0]       bch1_error_q;
  logic [1:0]       bch2_error_q;
  logic [31:0]      start_q;
  logic [1:0][11:0] arrival_low_q;
  logic [1:0][31:0] arrival;
  logic [1:0][7:0]  status;

  // Remainder bit k is the parity of the code bits i whose x^i mod g(x) has bit k set.
  function automatic logic [81:0] bch1_mask(input logic [4:0] k);
    logic [20:0] power;
    logic [81:0] mask;
    power = 21'd1;
    for (int i = 0; i < 82; i++) begin
      mask[i] = power[k];
      power = power[20] ? ({power[19:0], 1'b0} ^ BCH1_POLY) : {power[19:0], 1'b0};
    end
    return mask;
  endfunction

  function automatic logic [37:0] bch2_mask(input logic [3:0] k);
    logic [11:0] power;
    logic [37:0] mask;
    power = 12'd1;
    for (int i = 0; i < 38; i++) begin
      mask[i] = power[k];
      power = power[11] ? ({power[10:0], 1'b0} ^ BCH2_POLY) : {power[10:0], 1'b0};
    end
    return mask;
  endfunction

  // Round robin by whole records
  assign pick = (out_valid[0] & out_valid[1]) ? ~last_engine_q : out_valid[1];

  assign word_in = out_data[engine_q];
  // Take a word with the engine's registered copy of ready, as the engine does
  assign take_word = (state_q == COLLECT) & out_valid[engine_q] & ready_q[engine_q];
  assign record_taken[0] = take_word & out_last[engine_q] & ~engine_q;
  assign record_taken[1] = take_word & out_last[engine_q] & engine_q;
  assign record_sent = (state_q == SEND) & res_valid & res_ready & res_last;

  // Status bytes
  for (genvar b = 0; b < 2; b++) begin : g_status
    assign status[b][0] = summary_q[4+b];
    assign status[b][1] = frame_q[b][0][31];
    assign status[b][2] = bch1_error_q[b];
    assign status[b][3] = bch2_error_q[b];
    assign status[b][6:4] = summary_q[3:1];
    assign status[b][7] = summary_q[0];
  end

  // Result words in record order
  always_comb begin
    case (send_q)
      5'd0: output_word = slot_tag[report_slot];
      5'd1: output_word = {24'd0, status[0]};
      5'd2: output_word = arrival[0];
      5'd3: output_word = {{8{freq_q[0][23]}}, freq_q[0]};
      5'd4: output_word = {24'd0, level_q[0]};
      5'd5: output_word = frame_q[0][0];
      5'd6: output_word = frame_q[0][1];
      5'd7: output_word = frame_q[0][2];
      5'd8: output_word = {tail_q[0], 8'd0};
      5'd9: output_word = {24'd0, status[1]};
      5'd10: output_word = arrival[1];
      5'd11: output_word = {{8{freq_q[1][23]}}, freq_q[1]};
      5'd12: output_word = {24'd0, level_q[1]};
      5'd13: output_word = frame_q[1][0];
      5'd14: output_word = frame_q[1][1];
      5'd15: output_word = frame_q[1][2];
      5'd16: output_word = {tail_q[1], 8'd0};
      default: output_word = TRAILER_WORD;
    endcase
    output_last = (send_q == LAST_INDEX);
    load_output = (state_q == SEND) & (~res_valid | res_ready) & (send_q <= LAST_INDEX);
    if (state_q == ABORT) begin
      output_word = ABORT_WORD;
      output_last = 1'b1;
      load_output = ~res_valid;
    end
  end

  // Delay ready as the engine sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
    end else begin
      ready_q <= out_ready;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ABORT;
      engine_q <= 1'b0;
      last_engine_q <= 1'b1;
      out_ready <= 2'b00;
      word_q <= 4'd0;
      send_q <= 5'd0;
      report_slot <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      if (load_output) begin
        res_valid <= 1'b1;
        res_last <= output_last;
      end else if (res_ready) begin
        res_valid <= 1'b0;
        res_last <= 1'b0;
      end
      case (state_q)
        ABORT: begin
          if (res_valid && res_ready) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (|out_valid) begin
            state_q <= COLLECT;
            engine_q <= pick;
            last_engine_q <= pick;
            out_ready[pick] <= 1'b1;
            report_slot <= engine_slot[pick];
            word_q <= 4'd0;
          end
        end
        COLLECT: begin
          if (take_word) begin
            word_q <= word_q + 4'd1;
          end
          if (take_word && out_last[engine_q]) begin
            out_ready <= 2'b00;
            state_q <= SEND;
            send_q <= 5'd0;
          end
        end
        default: begin
          if (load_output) begin
            send_q <= send_q + 5'd1;
          end
          if (record_sent) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Datapath clock, stopped while the formatter is idle
  clock_gate #(
    .DRIVE(4)
  ) u_datapath_gate (
    .clk        (clk),
    .enable     (state_q != IDLE),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // Record fields and the slot's start time
  always_ff @(posedge datapath_clk) begin
    if (state_q == COLLECT && word_q == 4'd0) begin
      start_q <= slot_start[report_slot];
    end
    if (take_word) begin
      case (word_q)
        4'd0: summary_q <= word_in[5:0];
        4'd1: begin
          level_q[0] <= word_in[31:24];
          tau_q[0] <= word_in[10:0];
        end
        4'd2: freq_q[0] <= word_in[23:0];
        4'd3: frame_q[0][0] <= word_in;
        4'd4: frame_q[0][1] <= word_in;
        4'd5: frame_q[0][2] <= word_in;
        4'd6: tail_q[0] <= word_in[31:8];
        4'd7: begin
          level_q[1] <= word_in[31:24];
          tau_q[1] <= word_in[10:0];
        end
        4'd8: freq_q[1] <= word_in[23:0];
        4'd9: frame_q[1][0] <= word_in;
        4'd10: frame_q[1][1] <= word_in;
        4'd11: frame_q[1][2] <= word_in;
        4'd12: tail_q[1] <= word_in[31:8];
        default: ;
      endcase
    end
  end

  // Syndromes as balanced parity trees, and the low part of each time of arrival
  for (genvar b = 0; b < 2; b++) begin : g_burst
    logic [81:0] bch1_code;
    logic [37:0] bch2_code;
    logic [20:0] bch1_syndrome;
    logic [11:0] bch2_syndrome;

    assign bch1_code = {frame_q[b][0], frame_q[b][1], frame_q[b][2][31:14]};
    assign bch2_code = {frame_q[b][2][13:0], tail_q[b]};

    for (genvar k = 0; k < 21; k++) begin : g_bch1
      localparam logic [81:0] MASK = bch1_mask(5'(k));
      assign bch1_syndrome[k] = ^(bch1_code & MASK);
    end

    for (genvar k = 0; k < 12; k++) begin : g_bch2
      localparam logic [37:0] MASK = bch2_mask(4'(k));
      assign bch2_syndrome[k] = ^(bch2_code & MASK);
    end

    always_ff @(posedge datapath_clk) begin
      bch1_error_q[b] <= |bch1_syndrome;
      bch2_error_q[b] <= frame_q[b][0][31] & (|bch2_syndrome);
      arrival_low_q[b] <= {1'b0, start_q[10:0]} + {1'b0, tau_q[b]};
    end

    // Finish the time of arrival on the way out to shorten the adder
    assign arrival[b] = {start_q[31:11] + {20'd0, arrival_low_q[b][11]}, arrival_low_q[b][10:0]};
  end

  // Output word register
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 32'd0;
    end else if (load_output) begin
      res_data <= output_word;
    end
  end

endmodule
