// Register file

module register_file #(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access,
  input  logic             write,
  input  logic [9:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  input  logic [SLOTS-1:0] slot_busy,
  input  logic [1:0]       engine_active,
  input  logic             receiving,
  input  logic             result_waiting,
  input  logic             segment_stored,
  input  logic             segment_dropped,
  input  logic             record_sent,
  output logic [2:0]       cfg_pass_limit,
  output logic [3:0]       cfg_kp_shift,
  output logic [3:0]       cfg_ki_shift,
  output logic [15:0]      cfg_timing_threshold
);

  // Word offsets
  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] CONFIG_INDEX = 10'd1;
  localparam logic [9:0] STATUS_INDEX = 10'd2;
  localparam logic [9:0] SEGMENTS_INDEX = 10'd3;
  localparam logic [9:0] DROPPED_INDEX = 10'd4;
  localparam logic [9:0] RECORDS_INDEX = 10'd5;
  localparam logic [9:0] SCRATCH_INDEX = 10'd6;

  localparam logic [31:0] BLOCK_ID = 32'h5EB5_0001;

  logic [31:0] segments_q;
  logic [31:0] dropped_q;
  logic [31:0] records_q;
  logic [31:0] scratch_q;
  logic [3:0]  slot_flags;
  logic [31:0] config_word;
  logic [31:0] status_word;
  logic        write_config;
  logic        write_scratch;

  assign write_config = access & write & (address == CONFIG_INDEX);
  assign write_scratch = access & write & (address == SCRATCH_INDEX);

  // CONFIG, where a pass limit of 0 or 7 is stored as 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pass_limit <= 3'd6;
      cfg_kp_shift <= 4'd11;
      cfg_ki_shift <= 4'd5;
      cfg_timing_threshold <= 16'd1024;
    end else if (write_config) begin
      if (write_data[2:0] == 3'd0 || write_data[2:0] == 3'd7) begin
        cfg_pass_limit <= 3'd6;
      end else begin
        cfg_pass_limit <= write_data[2:0];
      end
      cfg_kp_shift <= write_data[7:4];
      cfg_ki_shift <= write_data[11:8];
      cfg_timing_threshold <= write_data[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q <= 32'd0;
    end else if (write_scratch) begin
      scratch_q <= write_data;
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segments_q <= 32'd0;
      dropped_q <= 32'd0;
      records_q <= 32'd0;
    end else begin
      if (segment_stored) begin
        segments_q <= segments_q + 32'd1;
      end
      if (segment_dropped) begin
        dropped_q <= dropped_q + 32'd1;
      end
      if (record_sent) begin
        records_q <= records_q + 32'd1;
      end
    end
  end

  // STATUS shows the first four slots
  for (genvar s = 0; s < 4; s++) begin : g_slot_flag
    if (s < SLOTS) begin : g_used
      assign slot_flags[s] = slot_busy[s];
    end else begin : g_unused
      assign slot_flags[s] = 1'b0;
    end
  end

  assign config_word = {cfg_timing_threshold, 4'd0, cfg_ki_shift, cfg_kp_shift, 1'b0, cfg_pass_limit};
  assign status_word = {24'd0, result_waiting, receiving, engine_active, slot_flags};

  // Read mux, zero for unmapped offsets
  always_comb begin
    case (address)
      ID_INDEX: read_data = BLOCK_ID;
      CONFIG_INDEX: read_data = config_word;
      STATUS_INDEX: read_data = status_word;
      SEGMENTS_INDEX: read_data = segments_q;
      DROPPED_INDEX: read_data = dropped_q;
      RECORDS_INDEX: read_data = records_q;
      SCRATCH_INDEX: read_data = scratch_q;
      default: read_data = 32'd0;
    endcase
  end

endmodule
