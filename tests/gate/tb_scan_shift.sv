// Scan shift bench

`timescale 1ns / 1ps

module tb_scan_shift;

`ifdef GATE_SEPARATOR
  localparam int CHAINS = 13;
`else
  localparam int CHAINS = 4;
`endif

  // Shift at 20 MHz. The AHB clock runs at another rate so that a chain on the wrong clock shows up as a length or data error.
  localparam realtime CORE_PERIOD = 50.0;
  localparam realtime AHB_PERIOD = 70.0;
  localparam int MARGIN = 64;
  localparam int WINDOW = 64;
  localparam int DEPTH = 16384;

  logic              core_clk = 1'b0;
  logic              ahb_hclk = 1'b0;
  logic              chain_in [CHAINS];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                on_ahb [CHAINS];
  bit                sent [CHAINS][DEPTH];
  bit                seen [CHAINS][DEPTH];
  int                total [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_in
    assign scan_in[c] = chain_in[c];
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;

`ifdef GATE_SEPARATOR
  // Hold both resets asserted, so that test_mode alone releases them
  separator dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b0),
    .smp_valid    (1'b0),
    .smp_ready    (),
    .smp_data     (32'h0),
    .smp_last     (1'b0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_data     (),
    .res_last     (),
    .ahb_hclk     (ahb_hclk),
    .ahb_hresetn  (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'h0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd0),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  // Hold the reset released, as the top does in test mode
  engine dut (
    .core_clk            (core_clk),
    .rst_n               (1'b1),
    .job_start           (1'b0),
    .job_freq_a          (24'h0),
    .job_freq_b          (24'h0),
    .job_busy            (),
    .cfg_pass_limit      (3'd6),
    .cfg_kp_shift        (4'd11),
    .cfg_ki_shift        (4'd5),
    .cfg_timing_threshold(16'd1024),
    .rep_addr            (),
    .rep_valid           (),
    .rep_data            (32'h0),
    .out_valid           (),
    .out_ready           (1'b0),
    .out_data            (),
    .out_last            (),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`endif

  // Step a chain's pattern generator
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Read the chain table
  task automatic read_table();
    string path;
    int    file;
    int    index;
    string clock;
    int    value;
    int    count;
    bit    listed [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %s %d", index, clock, value) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index] || value < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: bad table line for chain %0d in %s", index, path);
      end
      listed[index] = 1'b1;
      length[index] = value;
      on_ahb[index] = (clock == "ahb_hclk");
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
    end
  endtask

  // Shift two patterns through the chains of one clock
  task automatic shift(bit ahb);
    int        longest;
    int        cycles;
    bit [31:0] state [CHAINS];

    for (int c = 0; c < CHAINS; c++) begin
      if (on_ahb[c] == ahb && length[c] > longest) begin
        longest = length[c];
      end
    end
    if (longest == 0) begin
      return;
    end
    cycles = longest + MARGIN;
    if (2 * cycles + 1 > DEPTH) begin
      $fatal(1, "SCAN SHIFT FAIL: chains of %0d flip-flops exceed the bench's depth", longest);
    end

    for (int phase = 0; phase < 2; phase++) begin
      $display("shift: %s pattern %0d, %0d cycles", ahb ? "ahb_hclk" : "core_clk", phase + 1, cycles);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = 32'h9E3779B9 * (c + 1) ^ (phase == 0 ? 32'h1234_5678 : 32'hC0DE_F00D);
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (ahb) begin
          @(negedge ahb_hclk);
        end else begin
          @(negedge core_clk);
        end
        for (int c = 0; c < CHAINS; c++) begin
          if (on_ahb[c] == ahb) begin
            seen[c][total[c]] = scan_out[c];
            state[c] = next_state(state[c]);
            chain_in[c] = state[c][0];
            sent[c][total[c]] = state[c][0];
            total[c]++;
          end
        end
      end
    end

    // Sample once more so that the last bit shifted in is counted
    if (ahb) begin
      @(negedge ahb_hclk);
    end else begin
      @(negedge core_clk);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (on_ahb[c] == ahb) begin
        seen[c][total[c]] = scan_out[c];
        sent[c][total[c]] = 1'b0;
        total[c]++;
      end
    end
  endtask

  // Count mismatches between output and input delayed by a number of cycles
  function automatic int mismatches(int c, int delay, int from);
    int count = 0;
    for (int t = from; t < total[c]; t++) begin
      if (t >= delay && seen[c][t] != sent[c][t - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int  failed;
    int  flops;
    int  compared_total;
    int  errors_total;

    for (int c = 0; c < CHAINS; c++) begin
      chain_in[c] = 1'b0;
    end
    read_table();
    for (int c = 0; c < CHAINS; c++) begin
      flops += length[c];
    end
    $display("shift: %0d chains, %0d flip-flops, scan_en and test_mode high", CHAINS, flops);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // Compare each chain
    for (int c = 0; c < CHAINS; c++) begin
      int    compared;
      int    errors;
      int    found;
      int    ones;
      string verdict;

      compared = total[c] - length[c];
      errors = mismatches(c, length[c], length[c]);
      found = -1;
      ones = 0;

      // Find the smallest delay that matches every later bit
      for (int delay = 0; delay + WINDOW <= total[c]; delay++) begin
        if (mismatches(c, delay, delay) == 0) begin
          found = delay;
          break;
        end
      end
      for (int t = length[c]; t < total[c]; t++) begin
        ones += seen[c][t];
      end

      verdict = "ok";
      if (found != length[c] || errors != 0 || ones == 0 || ones == compared || compared < length[c] + MARGIN) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %2d %-8s expected %4d  seen %4s  compared %5d  mismatches %4d  %s",
               c, on_ahb[c] ? "ahb_hclk" : "core_clk", length[c],
               found < 0 ? "none" : $sformatf("%0d", found), compared, errors, verdict);
      compared_total += compared;
      errors_total += errors;
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops, %0d bits compared, 0 mismatches",
               CHAINS, flops, compared_total);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d bits compared, %0d mismatches",
               failed, CHAINS, compared_total, errors_total);
      $fatal(1);
    end
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
