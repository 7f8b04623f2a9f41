// Four-state reset bench

`timescale 1ns / 1ps

module tb_four_state;

  localparam realtime AHB_OFFSET = 7.3;
  localparam realtime DRIVE_DELAY = 2.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 50;
  localparam int READ_LIMIT = 200;
  localparam int WATCHES = 8;

  realtime     core_period;
  realtime     ahb_period;
  realtime     core_reset;
  int          ahb_reset_cycles;
  int          core_settle_cycles;
  int          ahb_settle_cycles;
  logic [31:0] id_expected;
  logic [31:0] abort_expected;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ahb_hclk = 1'b0;
  logic        ahb_hresetn = 1'bx;
  bit          started;

  // Per-output record of the unknown samples
  string       watch_name [WATCHES];
  bit          watch_checked [WATCHES];
  bit          watch_known [WATCHES];
  realtime     watch_first_known [WATCHES];
  realtime     watch_last_unknown [WATCHES];
  realtime     watch_first_bad [WATCHES];
  int          watch_samples [WATCHES];
  int          watch_unknown [WATCHES];
  int          watches;
  realtime     settle_time = -1.0;
  bit          finished;

  // Read the interface figures
  task automatic need_real(string name, output realtime value);
    real number;
    if (!$value$plusargs({name, "=%f"}, number)) begin
      $display("FOUR STATE FAIL: no +%s given", name);
      $fatal(1);
    end
    value = number;
  endtask

  task automatic need_int(string name, output int value);
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("FOUR STATE FAIL: no +%s given", name);
      $fatal(1);
    end
  endtask

  task automatic need_hex(string name, output logic [31:0] value);
    if (!$value$plusargs({name, "=%h"}, value)) begin
      $display("FOUR STATE FAIL: no +%s given", name);
      $fatal(1);
    end
  endtask

  initial begin
    need_real("core_period_ns", core_period);
    need_real("ahb_period_ns", ahb_period);
    need_real("core_reset_ns", core_reset);
    need_int("ahb_reset_cycles", ahb_reset_cycles);
    need_int("core_settle_cycles", core_settle_cycles);
    need_int("ahb_settle_cycles", ahb_settle_cycles);
    need_hex("id_value", id_expected);
    need_hex("abort_word", abort_expected);
    $display("clocks: core_clk %0.3f ns, ahb_hclk %0.3f ns", core_period, ahb_period);
    started = 1'b1;
  end

  // Run the clocks, asynchronous to each other
  initial begin
    wait (started);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    wait (started);
    #(AHB_OFFSET);
    forever #(ahb_period / 2) ahb_hclk = ~ahb_hclk;
  end

  task automatic sample(int index, logic [31:0] value, int width);
    bit    unknown;
    string bits;
    unknown = $isunknown(value);
    if (unknown) begin
      watch_last_unknown[index] = $realtime;
    end else if (!watch_known[index]) begin
      watch_known[index] = 1'b1;
      watch_first_known[index] = $realtime;
    end
    if (settle_time >= 0.0 && $realtime >= settle_time) begin
      watch_samples[index]++;
      if (unknown) begin
        if (watch_unknown[index] == 0) begin
          watch_first_bad[index] = $realtime;
          bits = "";
          for (int b = width - 1; b >= 0; b--) begin
            bits = {bits, value[b] === 1'bx ? "x" : value[b] === 1'bz ? "z" : value[b] ? "1" : "0"};
          end
          $display("%0.3f ns: %s is %s after the reset has settled", $realtime, watch_name[index], bits);
        end
        watch_unknown[index]++;
      end
    end
  endtask

  function automatic int add_watch(string name, bit checked);
    watch_name[watches] = name;
    watch_checked[watches] = checked;
    watch_first_known[watches] = -1.0;
    watch_last_unknown[watches] = -1.0;
    watches++;
    return watches - 1;
  endfunction

`ifdef GATE_SEPARATOR

  logic        smp_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [12:0] scan_out;
  logic        data_phase = 1'b0;

  // Other slaves answer at once when this one has no data phase
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  separator dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (1'b0),
    .smp_ready    (smp_ready),
    .smp_data     (32'h0),
    .smp_last     (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .res_last     (res_last),
    .ahb_hclk     (ahb_hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (13'h0),
    .scan_out     (scan_out)
  );

  int          w_smp_ready;
  int          w_res_valid;
  int          w_res_last;
  int          w_hreadyout;
  int          w_hresp;
  int          w_scan_out;
  bit          core_released;
  int          abort_words;
  int          words;
  logic [31:0] id_value;
  bit          id_done;
  bit          id_error;
  int          id_waits;

  // The scan outputs carry no function with scan_en low, so they are reported only
  initial begin
    w_smp_ready = add_watch("smp_ready", 1'b1);
    w_res_valid = add_watch("res_valid", 1'b1);
    w_res_last = add_watch("res_last", 1'b1);
    w_hreadyout = add_watch("ahb_hreadyout", 1'b1);
    w_hresp = add_watch("ahb_hresp", 1'b1);
    w_scan_out = add_watch("scan_out", 1'b0);
  end

  // Sample every output at the edges of both clocks
  task automatic sample_all();
    sample(w_smp_ready, {31'h0, smp_ready}, 1);
    sample(w_res_valid, {31'h0, res_valid}, 1);
    sample(w_res_last, {31'h0, res_last}, 1);
    sample(w_hreadyout, {31'h0, ahb_hreadyout}, 1);
    sample(w_hresp, {31'h0, ahb_hresp}, 1);
    sample(w_scan_out, {19'h0, scan_out}, 13);
  endtask

  always @(posedge ahb_hclk) begin
    sample_all();
  end

  // Count the result words
  always @(posedge core_clk) begin
    sample_all();
    if (core_released && res_valid !== 1'b0) begin
      words++;
      if (res_data === abort_expected && res_last === 1'b1) begin
        abort_words++;
      end
      $display("%0.3f ns: result word %h last %b", $realtime, res_data, res_last);
    end
  end

  // Resets and the ID read
  initial begin
    wait (started);

    // Both resets start unknown and are held for their minimum
    fork
      begin
        #1.0;
        core_rst_n = 1'b0;
        $display("%0.3f ns: core_rst_n asserted", $realtime);
        #(core_reset);
        core_rst_n = 1'b1;
        core_released = 1'b1;
        $display("%0.3f ns: core_rst_n released after %0.1f ns", $realtime, core_reset);
      end
      begin
        @(posedge ahb_hclk);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b0;
        $display("%0.3f ns: ahb_hresetn asserted", $realtime);
        repeat (ahb_reset_cycles) @(posedge ahb_hclk);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b1;
        $display("%0.3f ns: ahb_hresetn released after %0d ahb_hclk cycles", $realtime, ahb_reset_cycles);
      end
    join

    // Let both synchronizers settle
    fork
      repeat (core_settle_cycles) @(posedge core_clk);
      repeat (ahb_settle_cycles) @(posedge ahb_hclk);
    join
    settle_time = $realtime;
    $display("%0.3f ns: synchronizers settled, checking from here", $realtime);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("%0.3f ns: %0d idle core cycles done, reading ID", $realtime, IDLE_CYCLES);

    // Address phase
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do @(posedge ahb_hclk); while (ahb_hready !== 1'b1);
    #(DRIVE_DELAY);
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // Data phase
    id_waits = 0;
    while (!id_done && id_waits <= READ_LIMIT) begin
      @(posedge ahb_hclk);
      if (ahb_hreadyout === 1'b1) begin
        id_value = ahb_hrdata;
        id_error = (ahb_hresp !== 1'b0);
        id_done = 1'b1;
      end else begin
        id_waits++;
      end
    end
    #(DRIVE_DELAY);
    data_phase = 1'b0;
    $display("%0.3f ns: ID read %h, hresp %b, %0d wait states", $realtime, id_value, id_error, id_waits);

    repeat (TAIL_CYCLES) @(posedge core_clk);
    finished = 1'b1;
  end

  // Verdict
  initial begin
    int failed;
    wait (finished);
    failed = report();
    if (!id_done) begin
      $display("ID read did not complete within %0d ahb_hclk cycles", READ_LIMIT);
      failed++;
    end else if (id_error || id_value !== id_expected) begin
      $display("ID read returned %h with hresp %b, expected %h with OKAY", id_value, id_error, id_expected);
      failed++;
    end
    if (abort_words != 1 || words != 1) begin
      $display("result stream sent %0d words, %0d of them abort words, expected the abort word alone",
               words, abort_words);
      failed++;
    end
    if (failed == 0) begin
      $display("FOUR STATE PASS: separator, %0d outputs known at every edge from %0.1f ns, ID %h, one abort word",
               checked_outputs(), settle_time, id_value);
      $finish;
    end else begin
      $display("FOUR STATE FAIL: separator, %0d problems", failed);
      $fatal(1);
    end
  end

`else

  // The top's root clock gate is open in reset and for four edges after it
  localparam int HOLD_EDGES = 4;

  logic        engine_clk;
  logic        rst_n = 1'bx;
  logic        clock_enable = 1'b1;
  logic        job_busy;
  logic [9:0]  rep_addr;
  logic        rep_valid;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic [3:0]  scan_out;

  assign engine_clk = core_clk & clock_enable;

  // The top's header registers have no reset, so the job frequencies are unknown
  engine dut (
    .core_clk            (engine_clk),
    .rst_n               (rst_n),
    .job_start           (1'b0),
    .job_freq_a          (24'hx),
    .job_freq_b          (24'hx),
    .job_busy            (job_busy),
    .cfg_pass_limit      (3'd6),
    .cfg_kp_shift        (4'd11),
    .cfg_ki_shift        (4'd5),
    .cfg_timing_threshold(16'd1024),
    .rep_addr            (rep_addr),
    .rep_valid           (rep_valid),
    .rep_data            (32'h0),
    .out_valid           (out_valid),
    .out_ready           (1'b0),
    .out_data            (out_data),
    .out_last            (out_last),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'h0),
    .scan_out            (scan_out)
  );

  int w_job_busy;
  int w_rep_valid;
  int w_out_valid;
  int w_out_last;
  int w_scan_out;

  initial begin
    w_job_busy = add_watch("job_busy", 1'b1);
    w_rep_valid = add_watch("rep_valid", 1'b1);
    w_out_valid = add_watch("out_valid", 1'b1);
    w_out_last = add_watch("out_last", 1'b1);
    w_scan_out = add_watch("scan_out", 1'b0);
  end

  // Sample on the ungated clock
  always @(posedge core_clk) begin
    sample(w_job_busy, {31'h0, job_busy}, 1);
    sample(w_rep_valid, {31'h0, rep_valid}, 1);
    sample(w_out_valid, {31'h0, out_valid}, 1);
    sample(w_out_last, {31'h0, out_last}, 1);
    sample(w_scan_out, {28'h0, scan_out}, 4);
  end

  // Release the reset just after an edge, as the top's synchronizer does
  initial begin
    wait (started);
    #1.0;
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n asserted", $realtime);
    #(core_reset);
    repeat (2) @(posedge core_clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    settle_time = $realtime;
    $display("%0.3f ns: rst_n released, checking from here", $realtime);
    repeat (HOLD_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    clock_enable = 1'b0;
    $display("%0.3f ns: engine clock gated off", $realtime);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    finished = 1'b1;
  end

  initial begin
    int failed;
    wait (finished);
    failed = report();
    if (failed == 0) begin
      $display("FOUR STATE PASS: engine, %0d outputs known at every edge from %0.1f ns",
               checked_outputs(), settle_time);
      $finish;
    end else begin
      $display("FOUR STATE FAIL: engine, %0d problems", failed);
      $fatal(1);
    end
  end

`endif

  function automatic int checked_outputs();
    int count;
    count = 0;
    for (int i = 0; i < watches; i++) begin
      count += watch_checked[i];
    end
    return count;
  endfunction

  // Print one line for each output and count the failures
  function automatic int report();
    int    failed;
    string verdict;
    failed = 0;
    for (int i = 0; i < watches; i++) begin
      if (watch_samples[i] == 0) begin
        verdict = "FAIL, never sampled";
        failed++;
      end else if (watch_unknown[i] == 0) begin
        verdict = "ok";
      end else if (watch_checked[i]) begin
        verdict = $sformatf("FAIL, first at %0.3f ns", watch_first_bad[i]);
        failed++;
      end else begin
        verdict = $sformatf("not checked, first at %0.3f ns", watch_first_bad[i]);
      end
      $display("%-14s first known %10.3f ns  last unknown %10.3f ns  unknown %4d of %5d  %s",
               watch_name[i], watch_first_known[i], watch_last_unknown[i], watch_unknown[i],
               watch_samples[i], verdict);
    end
    return failed;
  endfunction

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FOUR STATE FAIL: time-out");
    $fatal(1);
  end

endmodule
