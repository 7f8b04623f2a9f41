// Workload replay on the netlists

module power_replay;

  timeunit 1ps;
  timeprecision 1ps;

  logic        core_clk;
  logic        core_rst_n;
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_last;
  logic        res_ready;
  logic        ahb_hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        scan_en;
  logic        test_mode;
  logic [12:0] scan_in;
  wire         smp_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  wire         res_last;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [12:0] scan_out;

  separator dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Port order shared with the recorder
  typedef struct packed {
    logic        core_clk;
    logic        core_rst_n;
    logic        smp_valid;
    logic [31:0] smp_data;
    logic        smp_last;
    logic        res_ready;
    logic        ahb_hclk;
    logic        ahb_hresetn;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        scan_en;
    logic        test_mode;
    logic [12:0] scan_in;
  } stimulus_t;

  stimulus_t inputs;
  assign {core_clk, core_rst_n, smp_valid, smp_data, smp_last, res_ready, ahb_hclk, ahb_hresetn, ahb_hsel,
          ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, scan_en, test_mode,
          scan_in} = inputs;
  wire [81:0] outputs = {smp_ready, res_valid, res_data, res_last, ahb_hreadyout, ahb_hresp, ahb_hrdata,
                         scan_out};

  // Leave out scan_out, which the RTL holds at zero and the netlists drive from
  // the last flip-flop of each chain
  localparam logic [81:0] COMPARED = {{69{1'b1}}, 13'h0};

  string        record_name;
  string        dump_name;
  longint       start_ps;
  longint       end_ps;
  int           file;
  int           kind;
  longint       at;
  logic [127:0] value;
  longint       events;
  longint       compared;
  longint       mismatches;
  bit           dumping;
  bit           released;
  bit           finished;

  initial begin
    inputs = '0;
    events = 0;
    compared = 0;
    mismatches = 0;
    dumping = 0;
    released = 0;
    finished = 0;
    if (!$value$plusargs("replay=%s", record_name)) begin
      $fatal(1, "replay: +replay=FILE is needed");
    end
    file = $fopen(record_name, "r");
    if (file == 0) begin
      $fatal(1, "replay: cannot read %s", record_name);
    end

    // Take the window, or replay the whole record without a dump
    if ($value$plusargs("power_vcd=%s", dump_name)) begin
      if (!$value$plusargs("power_start_ns=%d", start_ps) || !$value$plusargs("power_end_ns=%d", end_ps)) begin
        $fatal(1, "replay: +power_vcd needs +power_start_ns and +power_end_ns");
      end
      if (start_ps < 0 || end_ps <= start_ps) begin
        $fatal(1, "replay: window %0d to %0d ns is empty", start_ps, end_ps);
      end
      start_ps *= 1000;
      end_ps *= 1000;
    end
    else begin
      start_ps = -1;
      end_ps = -1;
    end

    // Apply each input change at its time and compare the outputs at each edge
    // from the first release of both resets, since the registers are unknown
    // until then. The netlists' flip-flops switch one unit delay after the edge,
    // so their outputs at the edge are the values the testbench sampled.
    while (!finished && $fscanf(file, "%d %d %h\n", kind, at, value) == 3) begin
      if (start_ps >= 0 && !dumping && at >= start_ps) begin
        #(start_ps - $time);
        $dumpfile(dump_name);
        $dumpvars(0, dut);
        dumping = 1;
        $display("POWER WINDOW open at %0d ns, dumping to %s", start_ps / 1000, dump_name);
      end
      if (end_ps >= 0 && at >= end_ps) begin
        finished = 1;
      end
      else begin
        if (at > $time) begin
          #(at - $time);
        end
        events++;
        if (kind == 0) begin
          inputs = value[105:0];
          released = released || (inputs.core_rst_n && inputs.ahb_hresetn);
        end
        else if (released) begin
          compared++;
          if ((outputs & COMPARED) !== (value[81:0] & COMPARED)) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("REPLAY MISMATCH at %0d ps: outputs %h, recorded %h", at, outputs, value[81:0]);
            end
          end
        end
      end
    end
    $fclose(file);

    // Close the window at its end
    if (end_ps >= 0) begin
      if (!dumping || $time > end_ps) begin
        $fatal(1, "replay: the record ends before the window %0d to %0d ns", start_ps / 1000, end_ps / 1000);
      end
      #(end_ps - $time);
      $dumpflush;
      $display("POWER WINDOW closed at %0d ns", end_ps / 1000);
    end
    $display("REPLAY %0d events, outputs compared at %0d clock edges, %0d mismatches", events, compared, mismatches);
    if (mismatches > 0 || compared == 0) begin
      $fatal(1, "replay: the netlists do not repeat the recorded run");
    end
    $display("REPLAY PASS");
    $finish;
  end

endmodule
