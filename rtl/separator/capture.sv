// Segment capture

module capture #(
  parameter  int SLOTS     = 4,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic [31:0]          smp_data,
  input  logic                 smp_last,
  input  logic                 slot_available,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic                 slot_claim,
  output logic                 slot_store,
  output logic                 slot_release,
  output logic [SLOT_BITS-1:0] slot,
  output logic                 segment_dropped,
  output logic                 receiving,
  output logic                 header_valid,
  output logic [1:0]           header_index,
  output logic                 write_valid,
  output logic [9:0]           write_word,
  output logic [31:0]          word_data
);

  localparam logic [10:0] FINAL_WORD = 11'd1027;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    DISCARD
  } state_t;

  state_t      state_q;
  logic [10:0] count_q;
  logic        accept;
  logic        take;
  logic        at_final;
  logic        segment_end;
  logic        datapath_clk;

  assign accept = smp_valid & smp_ready;
  assign at_final = (count_q == FINAL_WORD);
  assign receiving = (state_q != IDLE);

  // Words that go to the header or the slot
  assign take = accept & (((state_q == IDLE) & ~smp_last) | (state_q == RECEIVE));

  // Segment events
  always_comb begin
    slot_claim = 1'b0;
    slot_store = 1'b0;
    slot_release = 1'b0;
    segment_dropped = 1'b0;
    if (accept && state_q == IDLE) begin
      slot_claim = ~smp_last;
      segment_dropped = smp_last;
    end
    if (accept && state_q == RECEIVE) begin
      slot_store = at_final & smp_last;
      slot_release = at_final ^ smp_last;
      segment_dropped = at_final ^ smp_last;
    end
  end

  assign segment_end = accept & (at_final | smp_last);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= 11'd0;
      smp_ready <= 1'b0;
      slot <= '0;
      header_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      header_valid <= take & (count_q < 11'd4);
      write_valid <= take & (count_q >= 11'd4);
      case (state_q)
        IDLE: begin
          if (slot_claim) begin
            state_q <= RECEIVE;
            count_q <= 11'd1;
            slot <= free_slot;
            smp_ready <= 1'b1;
          end else begin
            smp_ready <= slot_available;
          end
        end
        RECEIVE: begin
          if (segment_end && at_final && !smp_last) begin
            state_q <= DISCARD;
            count_q <= 11'd0;
          end else if (segment_end) begin
            state_q <= IDLE;
            count_q <= 11'd0;
            smp_ready <= slot_available;
          end else if (accept) begin
            count_q <= count_q + 11'd1;
          end
        end
        default: begin
          if (accept && smp_last) begin
            state_q <= IDLE;
            smp_ready <= slot_available;
          end
        end
      endcase
    end
  end

  // Datapath clock, running only for words that are kept
  clock_gate #(
    .DRIVE(4)
  ) u_datapath_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    word_data <= smp_data;
    header_index <= count_q[1:0];
    write_word <= count_q[9:0] - 10'd4;
  end

endmodule
