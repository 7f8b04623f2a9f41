// Burst separator top level

module separator #(
  parameter int SLOTS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] scan_out
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Resets
  logic core_reset_n;
  logic ahb_reset_n;

  // Capture and slot table
  logic                 slot_available;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 slot_claim;
  logic                 slot_store;
  logic                 slot_release;
  logic [SLOT_BITS-1:0] capture_slot;
  logic                 segment_dropped;
  logic                 receiving;
  logic                 header_valid;
  logic [1:0]           header_index;
  logic                 write_valid;
  logic [9:0]           write_word;
  logic [31:0]          word_data;
  logic [SLOTS-1:0]     slot_owned;
  logic [SLOTS-1:0]     slot_owner;
  logic [SLOTS-1:0]     slot_busy;
  logic [SLOTS-1:0][31:0] slot_tag;
  logic [SLOTS-1:0][31:0] slot_start;

  // Engines
  logic [1:0]                engine_clk;
  logic [1:0]                engine_clock_enable;
  logic [1:0]                engine_active;
  logic [1:0][SLOT_BITS-1:0] engine_slot;
  logic [1:0]                job_start;
  logic [1:0][23:0]          job_freq_a;
  logic [1:0][23:0]          job_freq_b;
  logic [1:0]                job_busy;
  logic [1:0][9:0]           rep_addr;
  logic [1:0]                rep_valid;
  logic [1:0][31:0]          rep_data;
  logic [1:0]                out_valid;
  logic [1:0]                out_ready;
  logic [1:0][31:0]          out_data;
  logic [1:0]                out_last;

  // Replay
  logic [SLOTS-1:0][8:0]       read_address;
  logic [SLOTS-1:0][1:0]       read_enable;
  logic [SLOTS-1:0][1:0][31:0] read_data;

  // Formatter
  logic [1:0]           record_taken;
  logic                 record_sent;
  logic [SLOT_BITS-1:0] report_slot;

  // Registers
  logic [2:0]  cfg_pass_limit;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [15:0] cfg_timing_threshold;
  logic        register_capture;
  logic [9:0]  capture_address;
  logic        capture_write;
  logic [31:0] start_data;
  logic        core_running;
  logic        register_start;
  logic        register_abort;
  logic        register_complete;
  logic        register_request;
  logic        register_acknowledge;
  logic        register_access;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic [31:0] held_read_data;
  logic [31:0] register_read_value;

  // Core reset, asserted at once and released on core_clk
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_reset_n)
  );

  // The bus releases its reset on an ahb_hclk edge, so it is used without a synchronizer.
  assign ahb_reset_n = ahb_hresetn | test_mode;

  // Segment capture
  capture #(
    .SLOTS(SLOTS)
  ) u_capture (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_last       (smp_last),
    .slot_available (slot_available),
    .free_slot      (free_slot),
    .slot_claim     (slot_claim),
    .slot_store     (slot_store),
    .slot_release   (slot_release),
    .slot           (capture_slot),
    .segment_dropped(segment_dropped),
    .receiving      (receiving),
    .header_valid   (header_valid),
    .header_index   (header_index),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .word_data      (word_data)
  );

  // Slot table and engine hand-over
  slot_manager #(
    .SLOTS(SLOTS)
  ) u_slot_manager (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .slot_available     (slot_available),
    .free_slot          (free_slot),
    .slot_claim         (slot_claim),
    .slot_store         (slot_store),
    .slot_release       (slot_release),
    .capture_slot       (capture_slot),
    .header_valid       (header_valid),
    .header_index       (header_index),
    .header_data        (word_data),
    .job_start          (job_start),
    .job_freq_a         (job_freq_a),
    .job_freq_b         (job_freq_b),
    .job_busy           (job_busy),
    .engine_clock_enable(engine_clock_enable),
    .engine_slot        (engine_slot),
    .slot_owned         (slot_owned),
    .slot_owner         (slot_owner),
    .record_taken       (record_taken),
    .record_sent        (record_sent),
    .sent_slot          (report_slot),
    .slot_tag           (slot_tag),
    .slot_start         (slot_start),
    .slot_busy          (slot_busy),
    .engine_active      (engine_active)
  );

  // Buffer slots
  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    slot_bank u_slot_bank (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .write_select(write_valid & (capture_slot == SLOT_BITS'(s))),
      .write_word  (write_word),
      .write_data  (word_data),
      .read_enable (read_enable[s]),
      .read_address(read_address[s]),
      .read_data0  (read_data[s][0]),
      .read_data1  (read_data[s][1])
    );
  end

  replay_crossbar #(
    .SLOTS(SLOTS)
  ) u_replay_crossbar (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .rep_addr    (rep_addr),
    .rep_valid   (rep_valid),
    .slot_owned  (slot_owned),
    .slot_owner  (slot_owner),
    .engine_slot (engine_slot),
    .read_address(read_address),
    .read_enable (read_enable),
    .read_data   (read_data),
    .rep_data    (rep_data)
  );

  // Engine root clock gates
  clock_gate #(
    .DRIVE(4)
  ) u_engine0_gate (
    .clk        (core_clk),
    .enable     (engine_clock_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (engine_clk[0])
  );

  clock_gate #(
    .DRIVE(4)
  ) u_engine1_gate (
    .clk        (core_clk),
    .enable     (engine_clock_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (engine_clk[1])
  );

  // Engines
  engine u_engine0 (
    .core_clk            (engine_clk[0]),
    .rst_n               (core_reset_n),
    .job_start           (job_start[0]),
    .job_freq_a          (job_freq_a[0]),
    .job_freq_b          (job_freq_b[0]),
    .job_busy            (job_busy[0]),
    .cfg_pass_limit      (cfg_pass_limit),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .cfg_timing_threshold(cfg_timing_threshold),
    .rep_addr            (rep_addr[0]),
    .rep_valid           (rep_valid[0]),
    .rep_data            (rep_data[0]),
    .out_valid           (out_valid[0]),
    .out_ready           (out_ready[0]),
    .out_data            (out_data[0]),
    .out_last            (out_last[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  engine u_engine1 (
    .core_clk            (engine_clk[1]),
    .rst_n               (core_reset_n),
    .job_start           (job_start[1]),
    .job_freq_a          (job_freq_a[1]),
    .job_freq_b          (job_freq_b[1]),
    .job_busy            (job_busy[1]),
    .cfg_pass_limit      (cfg_pass_limit),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .cfg_timing_threshold(cfg_timing_threshold),
    .rep_addr            (rep_addr[1]),
    .rep_valid           (rep_valid[1]),
    .rep_data            (rep_data[1]),
    .out_valid           (out_valid[1]),
    .out_ready           (out_ready[1]),
    .out_data            (out_data[1]),
    .out_last            (out_last[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  // Scan insertion connects the top's own chains.
  assign scan_out[12:8] = 5'd0;

  // Result formatter
  formatter #(
    .SLOTS(SLOTS)
  ) u_formatter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .engine_slot (engine_slot),
    .slot_tag    (slot_tag),
    .slot_start  (slot_start),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .record_taken(record_taken),
    .record_sent (record_sent),
    .report_slot (report_slot)
  );

  // AHB slave and the register crossing
  ahb_slave u_ahb_slave (
    .clk             (ahb_hclk),
    .rst_n           (ahb_reset_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .core_running    (core_running),
    .capture         (register_capture),
    .capture_address (capture_address),
    .capture_write   (capture_write),
    .start           (register_start),
    .start_data      (start_data),
    .abort           (register_abort),
    .complete        (register_complete),
    .held_write      (held_write),
    .held_read_data  (held_read_data)
  );

  handshake_ahb u_handshake_ahb (
    .clk            (ahb_hclk),
    .rst_n          (ahb_reset_n),
    .capture        (register_capture),
    .capture_address(capture_address),
    .capture_write  (capture_write),
    .start          (register_start),
    .start_data     (start_data),
    .abort          (register_abort),
    .acknowledge    (register_acknowledge),
    .request        (register_request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_data      (held_data),
    .complete       (register_complete)
  );

  handshake_core u_handshake_core (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .request       (register_request),
    .held_write    (held_write),
    .read_value    (register_read_value),
    .access        (register_access),
    .acknowledge   (register_acknowledge),
    .running       (core_running),
    .held_read_data(held_read_data)
  );

  register_file #(
    .SLOTS(SLOTS)
  ) u_register_file (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .access              (register_access),
    .write               (held_write),
    .address             (held_address),
    .write_data          (held_data),
    .read_data           (register_read_value),
    .slot_busy           (slot_busy),
    .engine_active       (engine_active),
    .receiving           (receiving),
    .result_waiting      (res_valid),
    .segment_stored      (slot_store),
    .segment_dropped     (segment_dropped),
    .record_sent         (record_sent),
    .cfg_pass_limit      (cfg_pass_limit),
    .cfg_kp_shift        (cfg_kp_shift),
    .cfg_ki_shift        (cfg_ki_shift),
    .cfg_timing_threshold(cfg_timing_threshold)
  );

endmodule
