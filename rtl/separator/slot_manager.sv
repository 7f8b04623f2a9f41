// Slot manager

module slot_manager #(
  parameter  int SLOTS     = 4,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        slot_available,
  output logic [SLOT_BITS-1:0]        free_slot,
  input  logic                        slot_claim,
  input  logic                        slot_store,
  input  logic                        slot_release,
  input  logic [SLOT_BITS-1:0]        capture_slot,
  input  logic                        header_valid,
  input  logic [1:0]                  header_index,
  input  logic [31:0]                 header_data,
  output logic [1:0]                  job_start,
  output logic [1:0][23:0]            job_freq_a,
  output logic [1:0][23:0]            job_freq_b,
  input  logic [1:0]                  job_busy,
  output logic [1:0]                  engine_clock_enable,
  output logic [1:0][SLOT_BITS-1:0]   engine_slot,
  output logic [SLOTS-1:0]            slot_owned,
  output logic [SLOTS-1:0]            slot_owner,
  input  logic [1:0]                  record_taken,
  input  logic                        record_sent,
  input  logic [SLOT_BITS-1:0]        sent_slot,
  output logic [SLOTS-1:0][31:0]      slot_tag,
  output logic [SLOTS-1:0][31:0]      slot_start,
  output logic [SLOTS-1:0]            slot_busy,
  output logic [1:0]                  engine_active
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    QUEUED,
    ENGINE0,
    ENGINE1,
    REPORTING
  } slot_state_t;

  slot_state_t [SLOTS-1:0]           state_q;
  logic [SLOTS-1:0][SLOT_BITS-1:0]   queue_q;
  logic [SLOT_BITS:0]                queue_count_q;
  logic [SLOTS-1:0][23:0]            freq_a_q;
  logic [SLOTS-1:0][23:0]            freq_b_q;
  logic [1:0]                        start_q;
  logic [1:0]                        busy_q;
  logic [3:0]                        hold_q;
  logic [1:0]                        engine_idle;
  logic                              hand_over;
  logic                              hand_over_engine;
  logic [SLOT_BITS-1:0]              queue_head;

  // Lowest free slot
  always_comb begin
    slot_available = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (state_q[s] == FREE) begin
        slot_available = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  // Slot views for the crossbar and STATUS
  for (genvar s = 0; s < SLOTS; s++) begin : g_view
    assign slot_owned[s] = (state_q[s] == ENGINE0) | (state_q[s] == ENGINE1);
    assign slot_owner[s] = (state_q[s] == ENGINE1);
    assign slot_busy[s] = (state_q[s] != FREE);
  end

  // Hand the oldest queued slot to the lowest idle engine
  assign engine_idle = ~(start_q | busy_q);
  assign queue_head = queue_q[0];
  assign hand_over = (queue_count_q != '0) & (|engine_idle) & ~hold_q[0];
  assign hand_over_engine = ~engine_idle[0];

  // Slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state_q[s] <= FREE;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_claim && free_slot == SLOT_BITS'(s)) begin
          state_q[s] <= FILLING;
        end
        if (slot_store && capture_slot == SLOT_BITS'(s)) begin
          state_q[s] <= QUEUED;
        end
        if (slot_release && capture_slot == SLOT_BITS'(s)) begin
          state_q[s] <= FREE;
        end
        if (hand_over && queue_head == SLOT_BITS'(s)) begin
          state_q[s] <= hand_over_engine ? ENGINE1 : ENGINE0;
        end
        if (record_taken[0] && engine_slot[0] == SLOT_BITS'(s) && state_q[s] == ENGINE0) begin
          state_q[s] <= REPORTING;
        end
        if (record_taken[1] && engine_slot[1] == SLOT_BITS'(s) && state_q[s] == ENGINE1) begin
          state_q[s] <= REPORTING;
        end
        if (record_sent && sent_slot == SLOT_BITS'(s)) begin
          state_q[s] <= FREE;
        end
      end
    end
  end

  // Arrival queue, head at entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (hand_over) begin
        for (int i = 0; i < SLOTS - 1; i++) begin
          queue_q[i] <= queue_q[i+1];
        end
      end
      if (slot_store && hand_over) begin
        queue_q[queue_count_q - 1'b1] <= capture_slot;
      end else if (slot_store) begin
        queue_q[queue_count_q] <= capture_slot;
      end
      if (slot_store && !hand_over) begin
        queue_count_q <= queue_count_q + 1'b1;
      end else if (hand_over && !slot_store) begin
        queue_count_q <= queue_count_q - 1'b1;
      end
    end
  end

  // Engine hand-over, job_start held until job_busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 2'b00;
      busy_q <= 2'b00;
      engine_slot <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (hand_over && hand_over_engine == e[0]) begin
          start_q[e] <= 1'b1;
          engine_slot[e] <= queue_head;
        end else if (start_q[e] && job_busy[e]) begin
          start_q[e] <= 1'b0;
          busy_q[e] <= 1'b1;
        end else if (busy_q[e] && !job_busy[e]) begin
          busy_q[e] <= 1'b0;
        end
      end
    end
  end

  assign job_start = start_q;
  assign engine_active = start_q | busy_q;

  // The engines see their reset on a running clock and get no job for 4 cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 4'b1111;
    end else begin
      hold_q <= {1'b0, hold_q[3:1]};
    end
  end

  assign engine_clock_enable = start_q | busy_q | {2{hold_q[0]}};

  // Header words, kept until the record is sent
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (header_valid && capture_slot == SLOT_BITS'(s)) begin
        if (header_index == 2'd0) begin
          slot_tag[s] <= header_data;
        end
        if (header_index == 2'd1) begin
          freq_a_q[s] <= header_data[23:0];
        end
        if (header_index == 2'd2) begin
          freq_b_q[s] <= header_data[23:0];
        end
        if (header_index == 2'd3) begin
          slot_start[s] <= header_data;
        end
      end
    end
  end

  // Job frequencies from the engine's own slot
  for (genvar e = 0; e < 2; e++) begin : g_job
    assign job_freq_a[e] = freq_a_q[engine_slot[e]];
    assign job_freq_b[e] = freq_b_q[engine_slot[e]];
  end

endmodule
