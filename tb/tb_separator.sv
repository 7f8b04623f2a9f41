// Separator top-level testbench

module tb_separator;

  timeunit 1ns;
  timeprecision 1ps;

  // Interface sizes and fixed words
  localparam int CASES = 19;
  localparam int SEGMENT_WORDS = 1028;
  localparam int RECORD_WORDS = 18;
  localparam int SLOTS = 4;
  localparam int MAX_SEGMENTS = 64;
  localparam logic [31:0] ABORT_WORD = 32'h5EB00001;
  localparam logic [31:0] TRAILER_WORD = 32'h5EB00012;
  localparam logic [31:0] ID_VALUE = 32'h5EB50001;
  localparam logic [31:0] CONFIG_RESET = 32'h040005B6;

  // Interface limits
  localparam int SEPARATION_LIMIT = 13200;
  localparam int PASS_LIMIT = 2200;
  localparam int READY_AFTER_RESET = 12;
  localparam int AHB_FLAG_CYCLES = 6;
  localparam real CORE_RESET_MIN_NS = 200.0;
  localparam int AHB_RESET_MIN_CYCLES = 8;

  // Bench limits that the interface leaves open
  localparam int READY_SLACK = 64;
  localparam int AHB_ERROR_GRACE = 4;
  localparam int AHB_WAIT_LIMIT = 200;

  // Level limit of burst A in a one-burst segment
  localparam int SINGLE_LEVEL_LIMIT = 160;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_RECORDS = 12'h014;
  localparam logic [11:0] ADDR_SCRATCH = 12'h018;

  // AHB transfer types
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;

  // Segment states
  localparam int SEG_PLANNED = 0;
  localparam int SEG_SENDING = 1;
  localparam int SEG_STORED = 2;
  localparam int SEG_DROPPED = 3;
  localparam int SEG_REPORTING = 4;
  localparam int SEG_DONE = 5;
  localparam int SEG_LOST = 6;

  // Result ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // Design under test
  logic        core_clk;
  logic        core_rst_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        smp_last;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;
  logic        res_last;
  logic        ahb_hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [12:0] scan_in;
  logic [12:0] scan_out;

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

  // Run settings
  string   test_name;
  int      run_index;
  real     core_period;
  real     ahb_period;
  real     ahb_phase;
  real     core_skew;
  real     ahb_skew;
  bit      bench_started;
  bit      monitor_on;
  longint  core_cycle;
  longint  ahb_cycle;

  // Progress and failure
  function automatic void note(string text);
    $display("%10.3f us  %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    $display("%10.3f us  BENCH FAIL %s", $realtime / 1000.0, text);
    $fatal(1, "run %s stopped", test_name);
  endfunction

  // Random numbers, reproducible for each run
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Test cases
  string       case_names [CASES];
  logic [31:0] case_segment [CASES][SEGMENT_WORDS];
  logic [31:0] case_record [CASES][RECORD_WORDS];
  logic [31:0] case_config [CASES];
  logic [31:0] load_low [SEGMENT_WORDS + 1];
  logic [31:0] load_high [SEGMENT_WORDS + 1];

  function automatic int case_index(string name);
    for (int c = 0; c < CASES; c++) begin
      if (case_names[c] == name) begin
        return c;
      end
    end
    fail($sformatf("no test case named %s", name));
    return 0;
  endfunction

  // Read one hex file twice over different fills, so that a short or long file is found
  task automatic load_hex(string path, int words);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    for (int i = 0; i <= SEGMENT_WORDS; i++) begin
      load_low[i] = 32'h0000_0000;
      load_high[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, load_low);
    $readmemh(path, load_high);
    for (int i = 0; i < words; i++) begin
      if (load_low[i] != load_high[i]) begin
        fail($sformatf("%s holds fewer than %0d words", path, words));
      end
    end
    if (load_low[words] == load_high[words]) begin
      fail($sformatf("%s holds more than %0d words", path, words));
    end
  endtask

  task automatic load_cases();
    string path;
    case_names = '{"work0", "work1", "work2", "work3", "short_pair", "long_pair",
                   "bch_errors", "limit6", "early4", "r4_late", "limit3", "toa_ramp",
                   "spare0", "spare1", "spare2", "spare3", "long_run", "strong", "phase_wrap"};
    for (int c = 0; c < CASES; c++) begin
      path = {"tests/cases/", case_names[c], ".seg.hex"};
      load_hex(path, SEGMENT_WORDS);
      for (int i = 0; i < SEGMENT_WORDS; i++) begin
        case_segment[c][i] = load_low[i];
      end
      path = {"tests/cases/", case_names[c], ".rec.hex"};
      load_hex(path, RECORD_WORDS);
      for (int i = 0; i < RECORD_WORDS; i++) begin
        case_record[c][i] = load_low[i];
      end
      path = {"tests/cases/", case_names[c], ".cfg.hex"};
      load_hex(path, 1);
      case_config[c] = load_low[0];
      if (case_record[c][0] != case_segment[c][0] || case_record[c][17] != TRAILER_WORD) begin
        fail($sformatf("test case %s: record does not match its segment", case_names[c]));
      end
    end
    note($sformatf("loaded %0d test cases from tests/cases", CASES));
  endtask

  // Segment table
  int          segment_count;
  int          seg_case [MAX_SEGMENTS];
  string       seg_label [MAX_SEGMENTS];
  logic [31:0] seg_tag [MAX_SEGMENTS];
  logic [31:0] seg_start [MAX_SEGMENTS];
  logic [7:0]  seg_top_a [MAX_SEGMENTS];
  logic [7:0]  seg_top_b [MAX_SEGMENTS];
  int          seg_words [MAX_SEGMENTS];
  int          seg_state [MAX_SEGMENTS];
  int          seg_slot [MAX_SEGMENTS];
  logic [31:0] seg_config [MAX_SEGMENTS];
  longint      seg_done_cycle [MAX_SEGMENTS];
  bit          seg_qualifies [MAX_SEGMENTS];
  int          seg_epoch [MAX_SEGMENTS];
  int          seg_separation [MAX_SEGMENTS];
  bit          seg_single_burst [MAX_SEGMENTS];
  logic [31:0] seg_record [MAX_SEGMENTS][RECORD_WORDS];

  // Pairs whose records must leave in this order
  int          order_first [$];
  int          order_second [$];

  // Build a segment from a case with its own tag and start time. words is the
  // length on the stream, with smp_last on the last of them.
  function automatic int new_segment(string name, int words = SEGMENT_WORDS, bit keep_header = 0);
    int s;
    int c;
    logic [31:0] shift;
    bit unique_tag;
    s = segment_count;
    if (s >= MAX_SEGMENTS) begin
      fail("segment table is full");
    end
    segment_count++;
    c = case_index(name);
    seg_case[s] = c;
    seg_label[s] = $sformatf("%s#%0d", name, s);
    seg_words[s] = words;
    seg_state[s] = SEG_PLANNED;
    seg_slot[s] = -1;
    seg_single_burst[s] = 0;
    seg_top_a[s] = 8'(random_word());
    seg_top_b[s] = 8'(random_word());
    if (keep_header) begin
      seg_tag[s] = case_segment[c][0];
      seg_start[s] = case_segment[c][3];
    end
    else begin
      seg_start[s] = random_word();
      do begin
        seg_tag[s] = random_word();
        unique_tag = 1;
        for (int i = 0; i < s; i++) begin
          if (seg_tag[i] == seg_tag[s]) begin
            unique_tag = 0;
          end
        end
      end while (!unique_tag);
    end
    for (int i = 0; i < s; i++) begin
      if (seg_tag[i] == seg_tag[s]) begin
        fail($sformatf("tag of %s is already in use", seg_label[s]));
      end
    end
    shift = seg_start[s] - case_segment[c][3];
    for (int i = 0; i < RECORD_WORDS; i++) begin
      seg_record[s][i] = case_record[c][i];
    end
    seg_record[s][0] = seg_tag[s];
    seg_record[s][2] = case_record[c][2] + shift;
    seg_record[s][10] = case_record[c][10] + shift;
    return s;
  endfunction

  function automatic logic [31:0] segment_word(int s, int index);
    int c;
    c = seg_case[s];
    if (index == 0) begin
      return seg_tag[s];
    end
    if (index == 1) begin
      return {seg_top_a[s], case_segment[c][1][23:0]};
    end
    if (index == 2) begin
      return {seg_top_b[s], case_segment[c][2][23:0]};
    end
    if (index == 3) begin
      return seg_start[s];
    end
    if (index < SEGMENT_WORDS) begin
      return case_segment[c][index];
    end
    return seg_tag[s] ^ (32'h9E37_79B9 * index);
  endfunction

  function automatic int count_state(int state);
    int n;
    n = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (seg_state[s] == state) begin
        n++;
      end
    end
    return n;
  endfunction

  // Slots, counters and registers as the bench expects them
  int          slot_owner [SLOTS];
  int          slots_taken;
  longint      slot_event_cycle;
  int          count_segments;
  int          count_dropped_low;
  int          count_dropped_high;
  int          count_records_done;
  int          count_records_started;
  logic [31:0] config_model;
  logic [31:0] config_other;
  bit          config_open;
  logic [31:0] scratch_model;
  logic [31:0] scratch_other;
  bit          scratch_open;

  function automatic logic [31:0] config_stored(logic [31:0] value);
    logic [31:0] stored;
    stored = value & 32'hFFFF_0FF7;
    if (stored[2:0] == 3'd0 || stored[2:0] == 3'd7) begin
      stored[2:0] = 3'd6;
    end
    return stored;
  endfunction

  function automatic int pass_limit_of(logic [31:0] value);
    return int'(config_stored(value) & 32'h7);
  endfunction

  // Stream state
  int          smp_queue [$];
  int          drive_segment;
  int          drive_word;
  int          smp_percent;
  bit          smp_in_segment;
  int          ready_low_cycles;
  int          res_mode;
  int          res_percent;
  int          res_epoch;
  bit          res_waiting;
  logic [31:0] res_held_data;
  logic        res_held_last;
  int          record_index;
  int          record_segment;
  bit          abort_expected;
  longint      abort_count;
  logic [31:0] received [RECORD_WORDS];

  // Figures
  int          max_separation;
  int          max_pass_cycles;
  int          records_measured;

  // Core reset history
  realtime     core_low_time;
  realtime     core_high_time;
  int          core_reset_count;
  bit          release_watch;
  int          release_edges;

  // Test mode holds both resets released inside the block
  function automatic bit core_in_reset();
    return !core_rst_n && !test_mode;
  endfunction

  function automatic bit ahb_in_reset();
    return !ahb_hresetn && !test_mode;
  endfunction

  // Clear everything that a core reset clears
  function automatic void core_reset_model();
    for (int s = 0; s < segment_count; s++) begin
      if (seg_state[s] == SEG_SENDING || seg_state[s] == SEG_STORED || seg_state[s] == SEG_REPORTING) begin
        seg_state[s] = SEG_LOST;
      end
    end
    if (drive_segment >= 0) begin
      if (seg_state[drive_segment] == SEG_PLANNED) begin
        seg_state[drive_segment] = SEG_LOST;
      end
      drive_segment = -1;
    end
    smp_valid = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_owner[i] = -1;
    end
    slots_taken = 0;
    slot_event_cycle = core_cycle;
    smp_in_segment = 0;
    ready_low_cycles = 0;
    res_waiting = 0;
    record_index = 0;
    record_segment = -1;
    abort_expected = 1;
    count_segments = 0;
    count_dropped_low = 0;
    count_dropped_high = 0;
    count_records_done = 0;
    count_records_started = 0;
    config_model = CONFIG_RESET;
    config_open = 0;
    scratch_model = 32'h0;
    scratch_open = 0;
    core_low_time = $realtime;
    core_reset_count++;
  endfunction

  always @(negedge core_rst_n) begin
    if (monitor_on && !test_mode) begin
      core_reset_model();
    end
  end

  always @(posedge core_rst_n) begin
    if (!test_mode) begin
      core_high_time = $realtime;
      release_watch = 1;
      release_edges = 0;
    end
  end

  // Record checks that follow from the interface alone
  function automatic bit frame_bit(int base, int index);
    int offset;
    offset = index - 25;
    return received[base + offset / 32][31 - offset % 32];
  endfunction

  function automatic bit syndrome_nonzero(int base, int first, int last, logic [31:0] generator, int degree);
    logic [31:0] remainder;
    remainder = 32'h0;
    for (int b = first; b <= last; b++) begin
      remainder = {remainder[30:0], frame_bit(base, b)};
      if (remainder[degree]) begin
        remainder ^= generator;
      end
    end
    return remainder != 32'h0;
  endfunction

  function automatic void check_record_form(int s);
    logic [31:0] status;
    logic [31:0] other;
    bit long_frame;
    bit bch1;
    bit bch2;
    int passes;
    int limit;
    other = received[9];
    for (int burst = 0; burst < 2; burst++) begin
      status = received[1 + 8 * burst];
      long_frame = frame_bit(5 + 8 * burst, 25);
      bch1 = syndrome_nonzero(5 + 8 * burst, 25, 106, 32'h0026_D9E3, 21);
      bch2 = long_frame && syndrome_nonzero(5 + 8 * burst, 107, 144, 32'h0000_1539, 12);
      if (status[31:8] != 24'h0 || received[4 + 8 * burst][31:8] != 24'h0 || received[8 + 8 * burst][7:0] != 8'h0) begin
        fail($sformatf("%s: reserved bits set in burst %0d", seg_label[s], burst));
      end
      if (status[1] != long_frame || status[2] != bch1 || status[3] != bch2) begin
        fail($sformatf("%s: burst %0d status 0x%02h disagrees with its frame bits (long %0d, BCH-1 %0d, BCH-2 %0d)",
                       seg_label[s], burst, status[7:0], long_frame, bch1, bch2));
      end
      if (received[3 + 8 * burst][31:24] != {8{received[3 + 8 * burst][23]}}) begin
        fail($sformatf("%s: burst %0d frequency is not sign-extended", seg_label[s], burst));
      end
    end
    status = received[1];
    if (status[7:4] != other[7:4]) begin
      fail($sformatf("%s: passes or converged differ between the status words", seg_label[s]));
    end
    passes = int'(status[6:4]);
    limit = pass_limit_of(seg_config[s]);
    if (passes < 1 || passes > limit || (!status[7] && passes != limit) || (status[7] && passes < 4)) begin
      fail($sformatf("%s: %0d passes, converged %0d, with pass limit %0d", seg_label[s], passes, status[7], limit));
    end
  endfunction

  // Checks of a segment that holds one burst
  function automatic void check_single_burst(int s);
    int level;
    int last;
    bit repeated;
    string relation;
    level = int'(received[4][7:0]);
    last = frame_bit(5, 25) ? 144 : 112;
    repeated = 1;
    for (int b = 25; b <= last; b++) begin
      if (frame_bit(13, b) != frame_bit(5, b)) begin
        repeated = 0;
      end
    end
    relation = "differs from";
    if (repeated) begin
      relation = "repeats";
    end
    if (level >= SINGLE_LEVEL_LIMIT || repeated) begin
      fail($sformatf("%s: burst A level %0d (limit %0d), burst B %s A's frame bits 25 to %0d", seg_label[s],
                     level, SINGLE_LEVEL_LIMIT, relation, last));
    end
    note($sformatf("%s: burst A level %0d, burst B %s A's frame bits 25 to %0d", seg_label[s], level, relation, last));
  endfunction

  // One word on the result stream
  function automatic void result_word(logic [31:0] data, logic last);
    int s;
    int passes;
    int per_pass;
    int mismatches;
    string field;
    if (abort_expected) begin
      if (data != ABORT_WORD || !last) begin
        fail($sformatf("first word after the core reset is 0x%08h (last %0d), not the abort word", data, last));
      end
      abort_expected = 0;
      abort_count++;
      note("abort word received");
      return;
    end
    if (record_index == 0) begin
      if (last) begin
        fail($sformatf("one-word record 0x%08h without a core reset", data));
      end
      s = -1;
      for (int i = 0; i < segment_count; i++) begin
        if (seg_tag[i] == data && seg_state[i] == SEG_STORED) begin
          s = i;
        end
      end
      if (s < 0) begin
        fail($sformatf("record with tag 0x%08h, which no stored segment carries", data));
      end
      for (int i = 0; i < order_first.size(); i++) begin
        if (order_second[i] == s && seg_state[order_first[i]] != SEG_REPORTING && seg_state[order_first[i]] != SEG_DONE) begin
          fail($sformatf("record of %s left before that of %s", seg_label[s], seg_label[order_first[i]]));
        end
      end
      seg_state[s] = SEG_REPORTING;
      seg_separation[s] = int'(core_cycle - seg_done_cycle[s]);
      record_segment = s;
      count_records_started++;
    end
    s = record_segment;
    received[record_index] = data;
    if (last != (record_index == RECORD_WORDS - 1)) begin
      fail($sformatf("%s word %0d: res_last is %0d", seg_label[s], record_index, last));
    end
    record_index++;
    if (record_index < RECORD_WORDS) begin
      return;
    end

    // Compare the whole record with the reference, then check its form
    mismatches = 0;
    for (int i = 0; i < RECORD_WORDS; i++) begin
      if (received[i] != seg_record[s][i]) begin
        case (i)
          0: field = "tag";
          1, 9: field = "status";
          2, 10: field = "time of arrival";
          3, 11: field = "frequency";
          4, 12: field = "level";
          17: field = "trailer";
          default: field = "frame bits";
        endcase
        note($sformatf("%s word %0d (%s): 0x%08h, expected 0x%08h", seg_label[s], i, field, received[i], seg_record[s][i]));
        mismatches++;
      end
    end
    if (seg_single_burst[s]) begin
      check_single_burst(s);
    end
    check_record_form(s);
    if (mismatches > 0) begin
      fail($sformatf("record of %s differs from the reference in %0d words", seg_label[s], mismatches));
    end
    record_index = 0;
    seg_state[s] = SEG_DONE;
    slot_owner[seg_slot[s]] = -1;
    slots_taken--;
    slot_event_cycle = core_cycle;
    count_records_done++;
    passes = int'(received[1][6:4]);
    per_pass = (seg_separation[s] + passes - 1) / passes;
    if (seg_qualifies[s] && seg_epoch[s] == res_epoch) begin
      records_measured++;
      if (seg_separation[s] > max_separation) begin
        max_separation = seg_separation[s];
      end
      if (per_pass > max_pass_cycles) begin
        max_pass_cycles = per_pass;
      end
      if (seg_separation[s] > SEPARATION_LIMIT || per_pass > PASS_LIMIT) begin
        fail($sformatf("%s: separation %0d cycles, %0d a pass", seg_label[s], seg_separation[s], per_pass));
      end
      note($sformatf("record %s matches: %0d passes, converged %0d, separation %0d cycles (%0d a pass)",
                     seg_label[s], passes, received[1][7], seg_separation[s], per_pass));
    end
    else begin
      note($sformatf("record %s matches: %0d passes, converged %0d", seg_label[s], passes, received[1][7]));
    end
  endfunction

  // Whether the segment finds an engine free and the result stream ready
  function automatic void qualify(int s);
    int others;
    others = count_state(SEG_STORED) + count_state(SEG_REPORTING) - 1;
    seg_qualifies[s] = others <= 1 && res_mode == READY_ALWAYS;
    seg_epoch[s] = res_epoch;
  endfunction

  // Sample stream checks at one edge
  function automatic void sample_monitor();
    int s;
    int w;
    int slot;
    if (smp_in_segment && !smp_ready) begin
      fail($sformatf("smp_ready fell inside %s at word %0d", seg_label[drive_segment], drive_word));
    end
    if (!smp_in_segment && slots_taken == SLOTS && smp_ready) begin
      fail("smp_ready is high between segments with every slot taken");
    end
    if (!smp_in_segment && slots_taken < SLOTS && !smp_ready && !release_watch) begin
      ready_low_cycles++;
      if (ready_low_cycles > READY_SLACK) begin
        fail($sformatf("smp_ready low for %0d cycles with a slot free", ready_low_cycles));
      end
    end
    else begin
      ready_low_cycles = 0;
    end
    if (!(smp_valid && smp_ready)) begin
      return;
    end

    // Accepted word
    s = drive_segment;
    w = drive_word;
    if (s < 0) begin
      fail("bench drove smp_valid without a segment");
    end
    if (w == 0) begin
      slot = -1;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (slot_owner[i] < 0) begin
          slot = i;
        end
      end
      if (slot < 0) begin
        fail($sformatf("word 0 of %s accepted with every slot taken", seg_label[s]));
      end
      slot_owner[slot] = s;
      seg_slot[s] = slot;
      slots_taken++;
      slot_event_cycle = core_cycle;
      smp_in_segment = 1;
      seg_state[s] = SEG_SENDING;
    end
    if (w == SEGMENT_WORDS - 1 && !smp_last) begin
      count_dropped_high++;
    end
    if (!smp_last) begin
      drive_word++;
      return;
    end

    // Last word of a segment
    smp_in_segment = 0;
    drive_segment = -1;
    seg_done_cycle[s] = core_cycle;
    if (w == SEGMENT_WORDS - 1) begin
      seg_state[s] = SEG_STORED;
      count_segments++;
      qualify(s);
      note($sformatf("segment %s stored in slot %0d", seg_label[s], seg_slot[s]));
    end
    else begin
      seg_state[s] = SEG_DROPPED;
      slot_owner[seg_slot[s]] = -1;
      slots_taken--;
      slot_event_cycle = core_cycle;
      count_dropped_low++;
      if (w < SEGMENT_WORDS - 1) begin
        count_dropped_high++;
      end
      note($sformatf("segment %s of %0d words ended, to be dropped", seg_label[s], w + 1));
    end
  endfunction

  // Result stream checks at one edge
  function automatic void result_monitor();
    if (res_waiting && (!res_valid || res_data != res_held_data || res_last != res_held_last)) begin
      fail($sformatf("result word changed while waiting: 0x%08h last %0d became valid %0d 0x%08h last %0d",
                     res_held_data, res_held_last, res_valid, res_data, res_last));
    end
    if (res_valid && res_ready) begin
      result_word(res_data, res_last);
    end
    res_waiting = res_valid && !res_ready;
    res_held_data = res_data;
    res_held_last = res_last;
  endfunction

  // Check both streams at every core edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (monitor_on) begin
      if (core_in_reset()) begin
        if (smp_ready) begin
          fail("smp_ready is high while the core is in reset");
        end
        if (res_valid) begin
          fail("res_valid is high while the core is in reset");
        end
        res_waiting = 0;
      end
      else begin
        if (release_watch) begin
          release_edges++;
          if (smp_ready) begin
            release_watch = 0;
            note($sformatf("smp_ready high %0d cycles after the core reset", release_edges - 1));
          end
          else if (release_edges > READY_AFTER_RESET) begin
            fail($sformatf("smp_ready still low %0d cycles after the core reset", release_edges - 1));
          end
        end
        sample_monitor();
        result_monitor();
      end
    end
  end

  // Stream drivers, a fraction of a cycle after each edge
  initial begin : core_driver
    wait (bench_started);
    forever begin
      @(posedge core_clk);
      #(core_skew * 1ns);
      if (drive_segment < 0 && smp_queue.size() > 0) begin
        drive_segment = smp_queue.pop_front();
        drive_word = 0;
      end
      if (drive_segment >= 0 && random_percent(smp_percent)) begin
        smp_valid = 1'b1;
        smp_data = segment_word(drive_segment, drive_word);
        smp_last = drive_word == seg_words[drive_segment] - 1;
      end
      else begin
        smp_valid = 1'b0;
        smp_data = random_word();
        smp_last = random_word() % 2 == 0;
      end
      case (res_mode)
        READY_ALWAYS: res_ready = 1'b1;
        READY_RANDOM: res_ready = random_percent(res_percent);
        default: res_ready = 1'b0;
      endcase
    end
  end

  task automatic set_ready(int mode, int percent = 50);
    res_mode = mode;
    res_percent = percent;
    res_epoch++;
  endtask

  // Create and queue a segment under the CONFIG now set
  function automatic int queue_segment(string name, int words = SEGMENT_WORDS, bit keep_header = 0);
    int s;
    s = new_segment(name, words, keep_header);
    seg_config[s] = config_model;
    if (words == SEGMENT_WORDS && case_config[seg_case[s]] != config_model) begin
      fail($sformatf("%s needs CONFIG 0x%08h but 0x%08h is set", seg_label[s], case_config[seg_case[s]], config_model));
    end
    smp_queue.push_back(s);
    return s;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ahb(int cycles);
    repeat (cycles) @(posedge ahb_hclk);
  endtask

  task automatic wait_state(int s, int state, int limit, string what);
    int n;
    n = 0;
    while (seg_state[s] != state) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: no %s within %0d cycles", seg_label[s], what, limit));
      end
    end
  endtask

  task automatic wait_stored(int s);
    wait_state(s, SEG_STORED, 40000, "last word");
  endtask

  task automatic wait_all_sent(int limit = 60000);
    int n;
    n = 0;
    while (smp_queue.size() > 0 || drive_segment >= 0) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail("sample stream stuck");
      end
    end
  endtask

  // Wait until every stored segment has its record
  task automatic wait_records(int limit = 60000);
    int n;
    n = 0;
    while (smp_queue.size() > 0 || drive_segment >= 0 || count_state(SEG_STORED) + count_state(SEG_REPORTING) > 0 ||
           abort_expected || record_index != 0) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("records still missing after %0d cycles", limit));
      end
    end
  endtask

  // AHB master
  typedef struct {
    int          id;
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_waits;
  } ahb_command_t;

  localparam int AHB_IDS = 4096;

  ahb_command_t ahb_queue [$];
  ahb_command_t address_command;
  ahb_command_t data_command;
  bit           address_valid;
  bit           data_valid;
  bit           data_ours;
  bit           other_ready;
  int           other_left;
  int           ahb_next_id;
  bit           ahb_done [AHB_IDS];
  bit           ahb_error [AHB_IDS];
  bit           ahb_aborted [AHB_IDS];
  logic [31:0]  ahb_data [AHB_IDS];
  int           ahb_waits [AHB_IDS];
  int           ahb_errors_seen;
  int           ahb_okays_seen;
  int           ahb_cut_seen;

  // Data phase state
  realtime      data_start_time;
  int           data_waits;
  bit           data_error_first;
  logic [31:0]  snap_config;
  logic [31:0]  snap_scratch;
  int           snap_segments;
  int           snap_dropped;
  int           snap_records;
  int           snap_resets;
  bit           background_on;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  function automatic int ahb_issue(logic sel, logic [1:0] trans, logic write, logic [2:0] size,
                                   logic [11:0] addr, logic [31:0] wdata, int other_waits = 0);
    ahb_command_t command;
    command.id = ahb_next_id;
    command.sel = sel;
    command.trans = trans;
    command.write = write;
    command.size = size;
    command.addr = addr;
    command.wdata = wdata;
    command.other_waits = other_waits;
    ahb_done[ahb_next_id % AHB_IDS] = 0;
    ahb_next_id++;
    ahb_queue.push_back(command);
    return command.id;
  endfunction

  function automatic int ahb_issue_read(logic [11:0] addr);
    return ahb_issue(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, 32'h0);
  endfunction

  function automatic int ahb_issue_write(logic [11:0] addr, logic [31:0] data);
    return ahb_issue(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, addr, data);
  endfunction

  task automatic ahb_wait(int id);
    int n;
    n = 0;
    while (!ahb_done[id % AHB_IDS]) begin
      @(posedge ahb_hclk);
      n++;
      if (n > 4 * AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer %0d never completed", id));
      end
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    int id;
    id = ahb_issue_read(addr);
    ahb_wait(id);
    data = ahb_data[id % AHB_IDS];
    error = ahb_error[id % AHB_IDS] || ahb_aborted[id % AHB_IDS];
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    int id;
    id = ahb_issue_write(addr, data);
    ahb_wait(id);
    error = ahb_error[id % AHB_IDS] || ahb_aborted[id % AHB_IDS];
  endtask

  task automatic ahb_idle_bus();
    int n;
    n = 0;
    while (ahb_queue.size() > 0 || address_valid || data_valid) begin
      @(posedge ahb_hclk);
      n++;
      if (n > 8 * AHB_WAIT_LIMIT) begin
        fail("AHB bus never went idle");
      end
    end
  endtask

  // Wait until the AHB side can no longer see the core in reset
  task automatic wait_core_flag();
    int n;
    n = 0;
    while (core_in_reset() || $realtime - core_high_time <= (AHB_FLAG_CYCLES + 1) * ahb_period) begin
      @(posedge ahb_hclk);
      n++;
      if (n > 1000) begin
        fail("core reset held too long for a register access");
      end
    end
  endtask

  // Read a register that must answer OKAY with exactly this value
  task automatic expect_register(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    bit error;
    wait_core_flag();
    ahb_read(addr, data, error);
    if (error || data != value) begin
      fail($sformatf("%s reads 0x%08h (error %0d), expected 0x%08h", name, data, error, value));
    end
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value, string name);
    bit error;
    wait_core_flag();
    ahb_write(addr, value, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to %s got ERROR", value, name));
    end
  endtask

  // Judge a completed transfer of this slave by the interface rules
  function automatic void ahb_judge(bit error, logic [31:0] data);
    logic [11:0] addr;
    bit touched;
    bit error_required;
    bit okay_required;
    realtime low_end;
    addr = data_command.addr;
    if (data_command.trans == TRANS_IDLE || data_command.trans == TRANS_BUSY) begin
      if (error || data_waits != 0) begin
        fail($sformatf("IDLE or BUSY transfer at 0x%03h: error %0d after %0d waits", addr, error, data_waits));
      end
      return;
    end
    if (data_command.size != 3'd2 || addr[1:0] != 2'b00) begin
      if (!error) begin
        fail($sformatf("size %0d at 0x%03h did not get ERROR", data_command.size, addr));
      end
      return;
    end

    // Core reset windows
    low_end = core_in_reset() ? $realtime : core_high_time;
    error_required = core_low_time <= $realtime - AHB_ERROR_GRACE * ahb_period && low_end >= data_start_time;
    okay_required = !core_in_reset() && core_high_time > core_low_time &&
                    data_start_time - core_high_time > AHB_FLAG_CYCLES * ahb_period;
    touched = snap_resets != core_reset_count || core_in_reset();
    if (error_required && !error) begin
      fail($sformatf("access at 0x%03h during the core reset ended OKAY", addr));
    end
    if (okay_required && error) begin
      fail($sformatf("access at 0x%03h got ERROR %0.1f ns after the core reset", addr, data_start_time - core_high_time));
    end
    if (error) begin
      ahb_errors_seen++;
      return;
    end
    ahb_okays_seen++;
    if (data_waits == 0) begin
      fail($sformatf("access at 0x%03h completed without a wait state", addr));
    end

    // Writes
    if (data_command.write) begin
      if (touched) begin
        return;
      end
      if (addr == ADDR_CONFIG) begin
        config_model = config_stored(data_command.wdata);
        config_open = 0;
      end
      if (addr == ADDR_SCRATCH) begin
        scratch_model = data_command.wdata;
        scratch_open = 0;
      end
      return;
    end

    // Reads
    case (addr)
      ADDR_ID: begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h", data));
        end
      end
      ADDR_CONFIG: begin
        if (data == config_model || (touched && data == snap_config) || (config_open && data == config_other)) begin
          config_model = !core_in_reset() && !touched ? data : config_model;
          config_open = 0;
        end
        else begin
          fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", data, config_model));
        end
      end
      ADDR_STATUS: begin
        if (data[31:8] != 24'h0) begin
          fail($sformatf("STATUS reads 0x%08h", data));
        end
      end
      ADDR_SEGMENTS: begin
        if (!touched && (int'(data) < snap_segments || int'(data) > count_segments)) begin
          fail($sformatf("SEGMENTS reads %0d, expected %0d to %0d", data, snap_segments, count_segments));
        end
      end
      ADDR_DROPPED: begin
        if (!touched && (int'(data) < snap_dropped || int'(data) > count_dropped_high)) begin
          fail($sformatf("DROPPED reads %0d, expected %0d to %0d", data, snap_dropped, count_dropped_high));
        end
      end
      ADDR_RECORDS: begin
        if (!touched && (int'(data) < snap_records || int'(data) > count_records_started)) begin
          fail($sformatf("RECORDS reads %0d, expected %0d to %0d", data, snap_records, count_records_started));
        end
      end
      ADDR_SCRATCH: begin
        if (data == scratch_model || (touched && data == snap_scratch) || (scratch_open && data == scratch_other)) begin
          scratch_model = !core_in_reset() && !touched ? data : scratch_model;
          scratch_open = 0;
        end
        else begin
          fail($sformatf("SCRATCH reads 0x%08h, expected 0x%08h", data, scratch_model));
        end
      end
      default: begin
        if (data != 32'h0) begin
          fail($sformatf("unmapped address 0x%03h reads 0x%08h", addr, data));
        end
      end
    endcase
  endfunction

  // A write cut by the AHB reset is done completely or not at all
  function automatic void ahb_cut_write();
    if (!data_command.sel || !data_command.write || data_command.size != 3'd2 || data_command.addr[1:0] != 2'b00 ||
        !(data_command.trans == TRANS_NONSEQ || data_command.trans == TRANS_SEQ)) begin
      return;
    end
    if (snap_resets != core_reset_count || core_in_reset()) begin
      return;
    end
    if (data_command.addr == ADDR_CONFIG) begin
      config_other = config_stored(data_command.wdata);
      config_open = 1;
    end
    if (data_command.addr == ADDR_SCRATCH) begin
      scratch_other = data_command.wdata;
      scratch_open = 1;
    end
  endfunction

  function automatic void ahb_finish(bit error, logic [31:0] data, bit aborted);
    int index;
    index = data_command.id % AHB_IDS;
    ahb_error[index] = error;
    ahb_aborted[index] = aborted;
    ahb_data[index] = data;
    ahb_waits[index] = data_waits;
    ahb_done[index] = 1;
    if (data_command.sel && !aborted) begin
      ahb_judge(error, data);
    end
  endfunction

  initial begin : ahb_master
    logic sampled_ready;
    logic sampled_readyout;
    logic sampled_resp;
    logic [31:0] sampled_data;
    wait (bench_started);
    forever begin
      @(posedge ahb_hclk);
      ahb_cycle++;
      sampled_ready = ahb_hready;
      sampled_readyout = ahb_hreadyout;
      sampled_resp = ahb_hresp;
      sampled_data = ahb_hrdata;

      // Transfers cut by the AHB reset
      if (ahb_in_reset()) begin
        if (data_valid) begin
          ahb_cut_seen += data_command.sel;
          ahb_cut_write();
          ahb_finish(1'b0, 32'h0, 1'b1);
        end
        if (address_valid) begin
          data_command = address_command;
          ahb_finish(1'b0, 32'h0, 1'b1);
        end
        data_valid = 0;
        address_valid = 0;
      end
      else begin

        // Data phase
        if (data_valid && data_command.sel) begin
          if (data_error_first && !(sampled_resp && sampled_readyout)) begin
            fail($sformatf("ERROR response at 0x%03h lasted one cycle", data_command.addr));
          end
          if (sampled_resp && sampled_readyout && !data_error_first) begin
            fail($sformatf("ERROR response at 0x%03h without its first cycle", data_command.addr));
          end
          if (sampled_resp && !sampled_readyout && data_error_first) begin
            fail($sformatf("ERROR response at 0x%03h held its first cycle", data_command.addr));
          end
          data_error_first = sampled_resp && !sampled_readyout;
          if (!sampled_readyout && !sampled_resp) begin
            data_waits++;
          end
          if (data_waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("transfer at 0x%03h waited %0d cycles", data_command.addr, data_waits));
          end
        end
        if (data_valid && !data_command.sel && other_left > 0) begin
          other_left--;
        end
        if (data_valid && sampled_ready) begin
          ahb_finish(data_command.sel && sampled_resp, sampled_data, 1'b0);
          data_valid = 0;
        end

        // Address phase
        if (sampled_ready && address_valid) begin
          data_command = address_command;
          data_valid = 1;
          address_valid = 0;
          data_start_time = $realtime;
          data_waits = 0;
          data_error_first = 0;
          other_left = address_command.other_waits;
          snap_config = config_model;
          snap_scratch = scratch_model;
          snap_segments = count_segments;
          snap_dropped = count_dropped_low;
          snap_records = count_records_done;
          snap_resets = core_reset_count;
        end
      end

      // Drive the next cycle
      #(ahb_skew * 1ns);
      if (!ahb_in_reset() && !address_valid && ahb_queue.size() > 0) begin
        address_command = ahb_queue.pop_front();
        address_valid = 1;
      end
      if (address_valid) begin
        ahb_hsel = address_command.sel;
        ahb_htrans = address_command.trans;
        ahb_hwrite = address_command.write;
        ahb_hsize = address_command.size;
        ahb_haddr = address_command.addr;
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = random_word() % 2 == 0;
        ahb_hsize = 3'(random_word());
        ahb_haddr = 12'(random_word());
      end
      ahb_hwdata = !ahb_in_reset() && data_valid && data_command.write ? data_command.wdata : random_word();
      data_ours = data_valid && data_command.sel;
      other_ready = !data_valid || data_command.sel || other_left == 0;
    end
  end

  // A master in reset drives IDLE at once, and its write data falls to zero
  always @(negedge ahb_hresetn) begin
    if (bench_started && !test_mode) begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwdata = 32'h0;
    end
  end

  // Background register reads and SCRATCH writes
  initial begin : ahb_background
    logic [11:0] addr;
    int pick;
    int id;
    wait (bench_started);
    forever begin
      wait_ahb(random_range(4, 40));
      if (background_on && ahb_hresetn && ahb_queue.size() == 0 && !address_valid) begin
        pick = random_range(0, 9);
        if (pick == 9) begin
          id = ahb_issue_write(ADDR_SCRATCH, random_word());
        end
        else begin
          addr = 12'(4 * pick);
          if (pick == 8) begin
            addr = 12'(4 * random_range(7, 1023));
          end
          id = ahb_issue_read(addr);
        end
      end
    end
  end

  // Resets are never asserted on a rising clock edge, where the bench and
  // the design would race within one time step
  function automatic bit near_edge(real period, real first_rise);
    real phase;
    phase = ($realtime - first_rise) / period;
    phase = phase - $floor(phase);
    return phase < 0.02 || phase > 0.98;
  endfunction

  task automatic off_edges();
    while (near_edge(core_period, 0.5 * core_period) || near_edge(ahb_period, ahb_phase + 0.5 * ahb_period)) begin
      #0.4ns;
    end
  endtask

  task automatic core_reset_for(real length_ns);
    off_edges();
    core_rst_n = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  // Assert the AHB reset now and release it one nanosecond after the edge that
  // ends at least cycles periods, as a bus reset controller would
  task automatic ahb_reset_for(int cycles);
    realtime start;
    off_edges();
    start = $realtime;
    ahb_hresetn = 1'b0;
    do begin
      @(posedge ahb_hclk);
    end while ($realtime - start + 1.0 < cycles * ahb_period - 0.01);
    #1ns;
    ahb_hresetn = 1'b1;
  endtask

  // Wait for the abort word after a core reset
  task automatic wait_abort(int limit = 2000);
    int n;
    n = 0;
    while (abort_expected) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("no abort word within %0d cycles of the core reset", limit));
      end
    end
  endtask

  // Quiet-state checks of the counters and STATUS
  task automatic check_counters(string when);
    ahb_idle_bus();
    expect_register(ADDR_SEGMENTS, count_segments, "SEGMENTS");
    expect_register(ADDR_DROPPED, count_dropped_high, "DROPPED");
    expect_register(ADDR_RECORDS, count_records_done, "RECORDS");
    note($sformatf("%s: SEGMENTS %0d, DROPPED %0d, RECORDS %0d", when, count_segments, count_dropped_high, count_records_done));
  endtask

  // Read STATUS and compare the bits in mask, retrying while slots change under the read
  task automatic check_status(logic [31:0] value, logic [31:0] mask, string when);
    logic [31:0] data;
    bit error;
    longint events_before;
    wait_core_flag();
    for (int attempt = 0; attempt < 4; attempt++) begin
      events_before = slot_event_cycle;
      ahb_read(ADDR_STATUS, data, error);
      if (events_before == slot_event_cycle) begin
        if (error || (data & mask) != (value & mask)) begin
          fail($sformatf("%s: STATUS reads 0x%02h (error %0d), expected 0x%02h under mask 0x%02h",
                         when, data, error, value, mask));
        end
        note($sformatf("%s: STATUS 0x%02h", when, data));
        return;
      end
    end
    fail($sformatf("%s: slots kept changing during STATUS reads", when));
  endtask

  function automatic logic [31:0] slot_bits();
    logic [31:0] bits;
    bits = 32'h0;
    for (int i = 0; i < SLOTS; i++) begin
      bits[i] = slot_owner[i] >= 0;
    end
    return bits;
  endfunction

  // Program CONFIG while no job can start, and read it back
  task automatic program_config(logic [31:0] value);
    int n;
    n = 0;
    while (smp_queue.size() > 0 || drive_segment >= 0 || count_state(SEG_STORED) + count_state(SEG_REPORTING) > 2) begin
      @(posedge core_clk);
      n++;
      if (n > 60000) begin
        fail("no quiet moment to program CONFIG");
      end
    end
    wait_core(16);
    ahb_idle_bus();
    write_register(ADDR_CONFIG, value, "CONFIG");
    expect_register(ADDR_CONFIG, config_stored(value), "CONFIG");
    note($sformatf("CONFIG set to 0x%08h", config_stored(value)));
  endtask

  // One access placed in the first ahb_hclk cycle after a reset release. The
  // call is made one nanosecond after an edge, before the master drives.
  function automatic int first_cycle_access(int variant);
    case (variant % 3)
      0: return ahb_issue_read(ADDR_SCRATCH);
      1: return ahb_issue_read(ADDR_CONFIG);
      default: return ahb_issue_read(ADDR_ID);
    endcase
  endfunction

  // Measure one undisturbed crossing in ahb_hclk cycles
  task automatic crossing_cycles(output int cycles);
    int id;
    longint start;
    ahb_idle_bus();
    @(posedge ahb_hclk);
    start = ahb_cycle;
    id = ahb_issue_read(ADDR_SCRATCH);
    ahb_wait(id);
    cycles = int'(ahb_cycle - start);
    note($sformatf("register read takes %0d ahb_hclk cycles from issue, %0d wait states", cycles, ahb_waits[id % AHB_IDS]));
  endtask

  // Assert resets in each cycle of a register crossing. The access is issued
  // one nanosecond after edge 0, its address phase is sampled at edge 1, and
  // the resets fall step after step from there, an AHB reset that fraction
  // of a cycle after each edge.
  task automatic crossing_sweep(bit use_core, bit use_ahb, bit write_access, real fraction = 0.0);
    int span;
    int id;
    int first;
    int steps;
    real step;
    real offset;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    crossing_cycles(span);
    step = use_ahb ? ahb_period : core_period;
    steps = int'((span + 2) * ahb_period / step) + 1;
    for (int k = 0; k <= steps; k++) begin
      ahb_idle_bus();
      wait_abort();
      old_value = random_word();
      new_value = ~old_value;
      write_register(ADDR_SCRATCH, old_value, "SCRATCH");
      @(posedge ahb_hclk);
      #1ns;
      if (write_access) begin
        id = ahb_issue_write(ADDR_SCRATCH, new_value);
      end
      else begin
        id = ahb_issue_read(k % 2 == 0 ? ADDR_SCRATCH : ADDR_ID);
      end
      offset = use_ahb ? (k + fraction) * step : 1.5 + (k + 0.1 + 0.8 * (random_word() % 1000) / 1000.0) * step;
      #(offset * 1ns);

      // Resets, each at its minimum length when together
      if (use_core && use_ahb) begin
        fork
          core_reset_for(CORE_RESET_MIN_NS);
          begin
            ahb_reset_for(AHB_RESET_MIN_CYCLES);
            first = first_cycle_access(k);
          end
        join
      end
      else if (use_ahb) begin
        ahb_reset_for(AHB_RESET_MIN_CYCLES);
        first = first_cycle_access(k);
      end
      else begin
        off_edges();
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN_NS * 1ns);
        @(posedge ahb_hclk);
        #1ns;
        first = first_cycle_access(k);
        #0.5ns;
        core_rst_n = 1'b1;
      end
      ahb_wait(first);
      ahb_wait(id);

      // The access either happened completely or not at all
      ahb_read(ADDR_SCRATCH, data, error);
      if (!use_core && !error && data != old_value && data != new_value) begin
        fail($sformatf("SCRATCH reads 0x%08h after a cut write of 0x%08h over 0x%08h", data, new_value, old_value));
      end
      if (use_core && !error && data != 32'h0) begin
        fail($sformatf("SCRATCH reads 0x%08h after the core reset", data));
      end
      if (!write_access && !use_core && data != old_value) begin
        fail($sformatf("SCRATCH changed to 0x%08h by a cut read", data));
      end
    end
    note($sformatf("reset sweep (core %0d, AHB %0d, %s, %0.1f cycle late) over %0d steps done", use_core, use_ahb,
                   write_access ? "write" : "read", fraction, steps + 1));
  endtask

  // Core reset in the middle of traffic, with an access in the first ahb_hclk
  // cycle after its release and word 0 of a new segment waiting on the stream
  task automatic core_reset_in_traffic(real length_ns, int next_segment);
    int id;
    realtime start;
    #(0.31 * core_period * 1ns);
    note($sformatf("core reset for %0.1f ns", length_ns));
    off_edges();
    start = $realtime;
    core_rst_n = 1'b0;
    if (next_segment >= 0) begin
      smp_queue.push_front(next_segment);
    end
    #(length_ns * 1ns);
    ahb_idle_bus();
    @(posedge ahb_hclk);
    #1ns;
    id = first_cycle_access(next_segment);
    #0.5ns;
    core_rst_n = 1'b1;
    note($sformatf("core reset released after %0.1f ns", $realtime - start));
    ahb_wait(id);
    note($sformatf("first access after release: %s", ahb_error[id % AHB_IDS] ? "ERROR" : "OKAY"));
  endtask

  // AHB reset in the middle of traffic, with an access in the first cycle after release
  task automatic ahb_reset_in_traffic(int cycles);
    int id;
    note($sformatf("AHB reset for %0d cycles", cycles));
    ahb_reset_for(cycles);
    id = first_cycle_access(cycles);
    ahb_wait(id);
    if (ahb_error[id % AHB_IDS] || ahb_aborted[id % AHB_IDS]) begin
      fail("access in the first cycle after the AHB reset was not completed OKAY");
    end
  endtask

  // A case must still have the property its run relies on
  function automatic void expect_case(int s, int passes, int converged);
    if (int'(seg_record[s][1][6:4]) != passes || int'(seg_record[s][1][7]) != converged) begin
      fail($sformatf("case of %s expects %0d passes, converged %0d, not %0d and %0d", seg_label[s],
                     seg_record[s][1][6:4], seg_record[s][1][7], passes, converged));
    end
  endfunction

  // Runs
  task automatic run_workload();
    int work [4];
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    set_ready(READY_ALWAYS);
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");

    // Keep both engines busy while a third segment streams in
    for (int i = 0; i < 4; i++) begin
      work[i] = queue_segment($sformatf("work%0d", i), SEGMENT_WORDS, 1);
    end
    wait_state(work[2], SEG_SENDING, 40000, "word 0");
    wait_core(20);
    load_start = $realtime;
    wait_stored(work[2]);
    load_end = $realtime;
    note("full load window closed");
    wait_records(80000);

    // A six-pass job on a free engine gives the longest separation
    void'(queue_segment("limit6", SEGMENT_WORDS, 1));
    wait_records();

    // Hold an idle window with every clock gate closed
    wait_core(200);
    idle_start = $realtime;
    wait_core(2000);
    idle_end = $realtime;
    check_status(32'h0, 32'hFF, "after the idle window");
    check_counters("end of workload");
    if (records_measured < 2) begin
      fail($sformatf("only %0d records measured", records_measured));
    end
    $display("FIGURE pass_cycles %0d", max_pass_cycles);
    $display("FIGURE separation_cycles %0d", max_separation);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  task automatic run_idle();
    int s;
    set_ready(READY_RANDOM, 50);
    background_on = 1;
    wait_core(3000);
    background_on = 0;
    check_status(32'h0, 32'hFF, "idle");
    check_counters("idle");
    s = queue_segment("spare3");
    wait_stored(s);
    wait_core(20);
    check_status(32'h11, 32'hFF, "one segment in engine 0");
    wait_records();
    wait_core(1000);
    check_status(32'h0, 32'hFF, "idle again");
    check_counters("idle again");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] addr;
    int id;
    int ids [$];
    int s;
    set_ready(READY_ALWAYS);

    // Read the reset values and the identity
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_SEGMENTS, 32'h0, "SEGMENTS");
    expect_register(ADDR_DROPPED, 32'h0, "DROPPED");
    expect_register(ADDR_RECORDS, 32'h0, "RECORDS");
    expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH");

    // Write CONFIG fields, reserved bits and every pass limit
    write_register(ADDR_CONFIG, 32'hFFFF_FFFF, "CONFIG");
    expect_register(ADDR_CONFIG, 32'hFFFF_0FF6, "CONFIG");
    write_register(ADDR_CONFIG, 32'h1234_5678, "CONFIG");
    expect_register(ADDR_CONFIG, 32'h1234_0676, "CONFIG");
    for (int limit = 0; limit < 8; limit++) begin
      value = {16'(random_word()), 4'h0, 4'(random_word()), 4'(random_word()), 1'b0, 3'(limit)};
      write_register(ADDR_CONFIG, value | 32'h0000_F008, "CONFIG");
      expect_register(ADDR_CONFIG, config_stored(value), "CONFIG");
    end
    write_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    note("CONFIG fields checked, pass_limit 0 and 7 store 6");

    // Write and read SCRATCH patterns
    for (int i = 0; i < 6; i++) begin
      value = i < 2 ? {32{i[0]}} : random_word();
      write_register(ADDR_SCRATCH, value, "SCRATCH");
      expect_register(ADDR_SCRATCH, value, "SCRATCH");
    end

    // Read-only registers ignore writes
    write_register(ADDR_ID, 32'h0, "ID");
    write_register(ADDR_STATUS, 32'hFF, "STATUS");
    write_register(ADDR_SEGMENTS, 32'h55, "SEGMENTS");
    write_register(ADDR_DROPPED, 32'h66, "DROPPED");
    write_register(ADDR_RECORDS, 32'h77, "RECORDS");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    check_counters("after writes to read-only registers");
    check_status(32'h0, 32'hFF, "after a write to STATUS");

    // Unmapped addresses read zero and ignore writes
    for (int i = 0; i < 8; i++) begin
      addr = i < 6 ? 12'h01C + 12'(4 * i * i * i) : 12'hFFC - 12'(4 * i);
      write_register(addr, random_word(), "an unmapped address");
      expect_register(addr, 32'h0, $sformatf("unmapped 0x%03h", addr));
    end
    expect_register(ADDR_SCRATCH, scratch_model, "SCRATCH");
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    note("read-only and unmapped addresses checked");

    // ERROR for other sizes and misaligned addresses, with no effect
    for (int size = 0; size < 8; size++) begin
      for (int low = 0; low < 4; low++) begin
        if (size == 2 && low == 0) begin
          continue;
        end
        ids.push_back(ahb_issue(1'b1, TRANS_NONSEQ, 1'b1, 3'(size), ADDR_SCRATCH + 12'(low), random_word()));
        ids.push_back(ahb_issue(1'b1, TRANS_NONSEQ, 1'b1, 3'(size), ADDR_CONFIG + 12'(low), random_word()));
        ids.push_back(ahb_issue(1'b1, TRANS_NONSEQ, 1'b0, 3'(size), ADDR_ID + 12'(low), 32'h0));
      end
    end
    while (ids.size() > 0) begin
      id = ids.pop_front();
      ahb_wait(id);
      if (!ahb_error[id % AHB_IDS]) begin
        fail("an illegal size or alignment was answered OKAY");
      end
    end
    expect_register(ADDR_SCRATCH, scratch_model, "SCRATCH");
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    note("ERROR responses for every illegal size and alignment checked");

    // Back-to-back transfers, IDLE and BUSY, and other slaves that insert waits.
    // An address phase of this slave waits under another slave's wait states,
    // with that slave's write data on the bus.
    void'(ahb_issue_write(ADDR_SCRATCH, 32'h1357_9BDF));
    void'(ahb_issue_read(ADDR_SCRATCH));
    void'(ahb_issue(1'b1, TRANS_IDLE, 1'b1, 3'd2, ADDR_SCRATCH, 32'hDEAD_0001));
    void'(ahb_issue(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_STATUS, 32'h0));
    void'(ahb_issue(1'b1, TRANS_BUSY, 1'b0, 3'd2, ADDR_SEGMENTS, 32'hDEAD_0002));
    void'(ahb_issue(1'b1, TRANS_SEQ, 1'b0, 3'd2, ADDR_SEGMENTS, 32'h0));
    void'(ahb_issue(1'b1, TRANS_SEQ, 1'b0, 3'd2, ADDR_DROPPED, 32'h0));
    void'(ahb_issue(1'b1, TRANS_BUSY, 1'b0, 3'd2, ADDR_RECORDS, 32'hDEAD_0005));
    void'(ahb_issue(1'b1, TRANS_SEQ, 1'b0, 3'd2, ADDR_RECORDS, 32'h0));
    void'(ahb_issue(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_SCRATCH, 32'h2468_ACE0));
    void'(ahb_issue(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_SCRATCH, 32'hDEAD_0003, 5));
    void'(ahb_issue(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_SCRATCH, 32'h0F1E_2D3C));
    void'(ahb_issue(1'b0, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SCRATCH, 32'h0, 3));
    void'(ahb_issue_read(ADDR_SCRATCH));
    void'(ahb_issue(1'b1, TRANS_IDLE, 1'b0, 3'd0, ADDR_SCRATCH + 12'd1, 32'h0));
    id = ahb_issue(1'b0, TRANS_IDLE, 1'b1, 3'd2, ADDR_SCRATCH, 32'hDEAD_0004);
    ahb_wait(id);
    ahb_idle_bus();
    expect_register(ADDR_SCRATCH, 32'h0F1E_2D3C, "SCRATCH");
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    note("pipelined, IDLE, BUSY and other-slave transfers checked");

    // STATUS and the counters while a segment is received, separated and dropped
    smp_percent = 60;
    s = queue_segment("spare3");
    wait_state(s, SEG_SENDING, 1000, "word 0");
    wait_core(200);
    check_status(32'h41, 32'hFF, "receiving into slot 0");
    wait_stored(s);
    smp_percent = 100;
    wait_core(50);
    check_status(32'h11, 32'hFF, "separating in engine 0");
    void'(queue_segment("spare0", 700));
    wait_all_sent();
    wait_core(50);
    check_status(32'h11, 32'hFF, "after the drop");
    check_counters("during the separation");
    wait_records();
    check_counters("after the record");
  endtask

  task automatic run_core_reset();
    int first;
    int second;
    int third;
    int s;
    int cut_word;
    set_ready(READY_ALWAYS);

    // Sweep a register crossing in an idle block
    crossing_sweep(1, 0, 1);
    crossing_sweep(1, 0, 0);
    background_on = 1;

    // Bring both engines to mid-pass while a third segment streams in
    void'(queue_segment("limit6"));
    second = queue_segment("r4_late");
    wait_stored(second);
    wait_core(random_range(2000, 6000));
    smp_percent = 70;
    third = queue_segment("spare0");
    wait_state(third, SEG_SENDING, 1000, "word 0");
    wait_core(random_range(100, 600));

    // Word 0 of a new segment waits through the reset
    set_ready(READY_HOLD);
    first = new_segment("spare2");
    seg_config[first] = config_model;
    core_reset_in_traffic(200.0 + random_range(0, 200), first);
    second = queue_segment("spare2");
    smp_percent = 100;

    // The abort word waits while both engines finish, then engine 0 goes first
    order_first.push_back(first);
    order_second.push_back(second);
    wait_stored(second);
    wait_core(13300);
    set_ready(READY_RANDOM, 60);

    // Reset mid-record on the result stream, with a word waiting
    wait_state(second, SEG_REPORTING, 20000, "record");
    cut_word = random_range(1, 16);
    while (record_index < cut_word) begin
      @(posedge core_clk);
    end
    set_ready(READY_HOLD);
    wait_core(3);
    note($sformatf("record of %s held after %0d words", seg_label[second], record_index));
    s = new_segment("early4");
    seg_config[s] = config_model;
    set_ready(READY_ALWAYS);
    core_reset_in_traffic(200.0 + random_range(0, 300), s);
    wait_abort();
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH");
    check_counters("after the second core reset");
    wait_records();
  endtask

  task automatic run_ahb_reset();
    set_ready(READY_RANDOM, 70);
    smp_percent = 80;
    background_on = 1;
    write_register(ADDR_SCRATCH, 32'hC0DE_0001, "SCRATCH");

    // Reset the AHB side between traffic on both streams
    void'(queue_segment("work2"));
    void'(queue_segment("work3"));
    void'(queue_segment("early4"));
    for (int i = 0; i < 6; i++) begin
      wait_core(random_range(200, 2500));
      @(posedge ahb_hclk);
      #((1.0 + 0.9 * (random_word() % 23) * ahb_period / 23.0) * 1ns);
      ahb_reset_in_traffic(AHB_RESET_MIN_CYCLES + random_range(0, 4));
    end

    // Sweep a register crossing while the engines run
    background_on = 0;
    crossing_sweep(0, 1, 1);
    crossing_sweep(0, 1, 0);

    // The reset falls after the core side has taken the request, while the
    // bus drops the write data
    crossing_sweep(0, 1, 1, 0.7);
    background_on = 1;
    wait_records();
    background_on = 0;
    check_counters("after the AHB resets");
  endtask

  // Assert both resets in test mode, which holds them released inside the
  // block, and leave test mode one nanosecond after releasing them. Nothing may
  // be reset: no abort word, SCRATCH kept, and a segment sent during the resets
  // gets its record.
  task automatic test_mode_resets();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int s;
    ahb_idle_bus();
    wait_records();
    value = random_word();
    write_register(ADDR_SCRATCH, value, "SCRATCH");
    off_edges();
    test_mode = 1'b1;
    note("test_mode high");
    #3ns;
    off_edges();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    note("both resets asserted in test mode");

    // The core and the AHB slave must keep working
    wait_core(4);
    if (!smp_ready) begin
      fail("smp_ready is low in test mode with the core reset asserted");
    end
    ahb_read(ADDR_SCRATCH, data, error);
    if (error || data != value) begin
      fail($sformatf("SCRATCH reads 0x%08h (error %0d) in test mode with both resets asserted", data, error));
    end
    value = ~value;
    ahb_write(ADDR_SCRATCH, value, error);
    ahb_read(ADDR_SCRATCH, data, error);
    if (error || data != value) begin
      fail($sformatf("SCRATCH reads 0x%08h (error %0d) after a write in test mode", data, error));
    end
    s = queue_segment("spare1");
    wait_stored(s);
    note("segment received with the core reset asserted in test mode");

    // Release both resets, then leave test mode within the same core cycle
    @(posedge ahb_hclk);
    #1ns;
    ahb_hresetn = 1'b1;
    off_edges();
    core_rst_n = 1'b1;
    #1ns;
    test_mode = 1'b0;
    note("resets released, test_mode low 1 ns later");
    wait_records();
    expect_register(ADDR_SCRATCH, value, "SCRATCH after test mode");
  endtask

  task automatic run_both_resets();
    set_ready(READY_RANDOM, 60);
    smp_percent = 85;
    background_on = 1;

    // Assert both resets at a random point of the traffic
    void'(queue_segment("spare1"));
    wait_stored(queue_segment("spare2"));
    wait_core(random_range(500, 9000));
    #((0.5 + (random_word() % 1000) * 0.0107) * 1ns);
    note("both resets at their minimum lengths");
    fork
      core_reset_for(CORE_RESET_MIN_NS);
      ahb_reset_for(AHB_RESET_MIN_CYCLES);
    join
    wait_abort();

    // Sweep a register crossing
    background_on = 0;
    crossing_sweep(1, 1, 1);
    crossing_sweep(1, 1, 0);

    // Separate on both engines after the resets
    background_on = 1;
    set_ready(READY_ALWAYS);
    void'(queue_segment("early4"));
    void'(queue_segment("toa_ramp"));
    wait_records();
    background_on = 0;
    check_counters("after both resets");
    test_mode_resets();
  endtask

  task automatic run_backpressure();
    int first;
    int second;
    int third;
    int fourth;
    set_ready(READY_RANDOM, 35);
    smp_percent = 75;
    background_on = 1;

    // Engine 1 finishes while the record of engine 0 is held, then engine 0 again
    first = queue_segment("work1");
    second = queue_segment("work1");
    third = queue_segment("spare3");
    order_first.push_back(second);
    order_second.push_back(third);
    wait_state(first, SEG_REPORTING, 20000, "record");
    while (record_index < 5) begin
      @(posedge core_clk);
    end
    set_ready(READY_HOLD);
    note("result stream held inside a record");
    wait_core(2000);
    check_status(32'h87, 32'hCF, "record held, three slots taken");
    wait_core(9000);
    set_ready(READY_RANDOM, 20);
    wait_records();

    // Give short bursts of ready
    set_ready(READY_RANDOM, 85);
    fourth = queue_segment("bch_errors");
    wait_state(fourth, SEG_REPORTING, 20000, "record");
    set_ready(READY_RANDOM, 10);
    wait_records();
    background_on = 0;
    check_counters("after backpressure");
  endtask

  task automatic run_full_queue();
    int segments [5];
    int rise;
    set_ready(READY_ALWAYS);
    program_config(case_config[case_index("limit3")]);

    // Send five equal jobs back to back, so that records follow arrival order
    for (int i = 0; i < 5; i++) begin
      segments[i] = queue_segment("limit3");
      if (i > 0) begin
        order_first.push_back(segments[i - 1]);
        order_second.push_back(segments[i]);
      end
    end
    wait_stored(segments[3]);
    wait_core(2);
    if (smp_ready) begin
      fail("smp_ready stayed high with four slots taken");
    end
    note("smp_ready low with two segments separating and two queued");
    wait_core(100);
    check_status(32'h3F, 32'hFF, "queue full");
    wait_state(segments[0], SEG_DONE, 20000, "record");
    rise = 0;
    while (!smp_ready) begin
      @(posedge core_clk);
      rise++;
      if (rise > READY_SLACK) begin
        fail("smp_ready did not rise after a slot was freed");
      end
    end
    note($sformatf("smp_ready rose %0d cycles after the first record", rise));
    wait_state(segments[4], SEG_SENDING, 100, "word 0");
    if (seg_slot[segments[4]] != 0) begin
      fail($sformatf("fifth segment took slot %0d, not the freed slot 0", seg_slot[segments[4]]));
    end
    wait_records(60000);
    program_config(CONFIG_RESET);
    check_counters("after the full queue");
  endtask

  task automatic run_wrong_length();
    int lengths [8];
    set_ready(READY_ALWAYS);
    lengths = '{1, 2, 5, 517, 1027, 1029, 1100, 2100};

    // Send short and long segments back to back, more than the slots hold
    for (int i = 0; i < 8; i++) begin
      void'(queue_segment("spare0", lengths[i]));
    end
    wait_all_sent();
    wait_core(20);
    check_status(32'h0, 32'hFF, "after eight dropped segments");
    check_counters("after eight dropped segments");

    // Send a good segment into a slot that held a dropped one, then drops beside it
    smp_percent = 70;
    void'(queue_segment("spare3"));
    void'(queue_segment("spare1", 3));
    void'(queue_segment("spare1", 1026));
    void'(queue_segment("spare2", 1500));
    wait_all_sent();
    smp_percent = 100;
    wait_core(20);
    check_status(32'h11, 32'hFF, "good segment held, dropped ones freed");
    wait_records();
    check_counters("after the wrong lengths");
  endtask

  task automatic run_frames();
    int ramp;
    set_ready(READY_ALWAYS);
    void'(queue_segment("short_pair", SEGMENT_WORDS, 1));
    void'(queue_segment("long_pair", SEGMENT_WORDS, 1));
    ramp = queue_segment("toa_ramp", SEGMENT_WORDS, 1);
    if (seg_record[ramp][2] >= seg_start[ramp] && seg_record[ramp][10] >= seg_start[ramp]) begin
      fail("toa_ramp no longer wraps its time of arrival");
    end
    void'(queue_segment("toa_ramp"));
    wait_records();
    check_counters("after the frames");

    // Send each built segment twice, so that both engines separate it
    program_config(case_config[case_index("long_run")]);
    void'(queue_segment("long_run"));
    void'(queue_segment("long_run"));
    void'(queue_segment("strong"));
    void'(queue_segment("strong"));
    wait_records();
    program_config(CONFIG_RESET);
    check_counters("after the built segments");
  endtask

  task automatic run_bch();
    int errors;
    set_ready(READY_RANDOM, 80);
    errors = queue_segment("bch_errors", SEGMENT_WORDS, 1);
    if (seg_record[errors][1][2] != 1'b1 || seg_record[errors][9][3] != 1'b1) begin
      fail("bch_errors no longer expects the BCH-1 flag on A and the BCH-2 flag on B");
    end
    void'(queue_segment("spare1", SEGMENT_WORDS, 1));
    wait_records();
    check_counters("after the BCH cases");
  endtask

  task automatic run_passes();
    int limit6;
    int early4;
    int limit3;
    int late;
    int wrap;
    set_ready(READY_ALWAYS);
    limit6 = queue_segment("limit6", SEGMENT_WORDS, 1);
    early4 = queue_segment("early4", SEGMENT_WORDS, 1);
    expect_case(limit6, 6, 0);
    expect_case(early4, 4, 1);
    wait_stored(early4);
    wait_core(500);

    // Write CONFIG while both jobs run, which keep the copy they started with
    program_config(case_config[case_index("limit3")]);
    limit3 = queue_segment("limit3", SEGMENT_WORDS, 1);
    expect_case(limit3, 3, 0);
    program_config(CONFIG_RESET);
    late = queue_segment("r4_late", SEGMENT_WORDS, 1);
    if (seg_record[late][1][6:4] <= 3'd4) begin
      fail("r4_late no longer runs past pass 4");
    end
    wait_records();
    check_counters("after the pass cases");

    // Send phase_wrap exactly as generated, one word a cycle
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    wrap = queue_segment("phase_wrap", SEGMENT_WORDS, 1);
    seg_top_a[wrap] = case_segment[seg_case[wrap]][1][31:24];
    seg_top_b[wrap] = case_segment[seg_case[wrap]][2][31:24];
    seg_single_burst[wrap] = 1;
    expect_case(wrap, 6, 0);
    wait_records();
    check_counters("after the phase wrap case");
  endtask

  // Clocks with a phase and drift of their own in each run
  task automatic start_clocks();
    fork
      forever begin
        #(core_period / 2.0 * 1ns);
        core_clk = ~core_clk;
      end
      begin
        #(ahb_phase * 1ns);
        forever begin
          #(ahb_period / 2.0 * 1ns);
          ahb_hclk = ~ahb_hclk;
        end
      end
    join_none
  endtask

  // Watchdog
  task automatic start_watchdog(real limit_us);
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog after %0.0f us", limit_us));
      end
    join_none
  endtask

  // Power-up resets, the AHB reset from the third core cycle
  // Wait on flags rather than a join, because Verilator's split of a long
  // initial block loses the join's state at this point
  bit power_up_core_done;
  bit power_up_ahb_done;
  bit power_up_time_done;

  task automatic power_up_resets();
    power_up_core_done = 0;
    power_up_ahb_done = 0;
    power_up_time_done = 0;
    fork
      begin
        wait_core(3);
        core_reset_model();
        monitor_on = 1;
        power_up_core_done = 1;
      end
      begin
        ahb_reset_for(AHB_RESET_MIN_CYCLES + 2);
        power_up_ahb_done = 1;
      end
      begin
        #((CORE_RESET_MIN_NS + 100.0 + 7.3 * run_index) * 1ns);
        power_up_time_done = 1;
      end
    join_none
    wait (power_up_core_done && power_up_ahb_done && power_up_time_done);
  endtask

  initial begin : main
    string runs [12];
    real drift;
    runs = '{"workload", "idle", "registers", "core_reset", "ahb_reset", "both_resets",
             "backpressure", "full_queue", "wrong_length", "frames", "bch", "passes"};

    // Run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.5;
    end
    run_index = -1;
    for (int i = 0; i < $size(runs); i++) begin
      if (runs[i] == test_name) begin
        run_index = i;
      end
    end
    if (run_index < 0) begin
      fail($sformatf("unknown run %s", test_name));
    end
    random_state = 32'h2545_F491 ^ (32'h9E37_79B9 * (run_index + 1));
    drift = test_name == "workload" ? 0.0 : 0.0007 * (run_index % 5) - 0.0013;
    ahb_period = 2.0 * core_period * (1.0 + drift);
    ahb_phase = 1.713 + 2.379 * run_index;
    core_skew = 0.2 * core_period;
    ahb_skew = 2.0;
    note($sformatf("run %s: core_clk %0.3f ns, ahb_hclk %0.4f ns starting at %0.3f ns",
                   test_name, core_period, ahb_period, ahb_phase));

    // Static inputs and power-up state
    core_clk = 1'b0;
    ahb_hclk = 1'b0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 13'h0;
    smp_valid = 1'b0;
    smp_data = 32'h0;
    smp_last = 1'b0;
    res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    data_ours = 0;
    other_ready = 1;
    address_valid = 0;
    data_valid = 0;
    ahb_next_id = 0;
    background_on = 0;
    segment_count = 0;
    drive_segment = -1;
    drive_word = 0;
    smp_percent = 100;
    res_mode = READY_ALWAYS;
    res_percent = 100;
    res_epoch = 0;
    core_cycle = 0;
    ahb_cycle = 0;
    ahb_okays_seen = 0;
    ahb_errors_seen = 0;
    ahb_cut_seen = 0;
    core_reset_count = 0;
    core_low_time = 0.0;
    core_high_time = 0.0;
    abort_count = 0;
    max_separation = 0;
    max_pass_cycles = 0;
    records_measured = 0;
    load_cases();
    core_reset_model();
    start_clocks();
    start_watchdog(1500.0);

    // Power-up: both resets, the AHB one released on an edge. A reset that is
    // low from time zero has no falling edge, so the design's asynchronous
    // resets act only at the first clock edge, and the outputs are judged
    // from the third.
    bench_started = 1;
    monitor_on = 0;
    power_up_resets();
    core_rst_n = 1'b1;
    note("resets released");
    wait_abort();

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "both_resets": run_both_resets();
      "backpressure": run_backpressure();
      "full_queue": run_full_queue();
      "wrong_length": run_wrong_length();
      "frames": run_frames();
      "bch": run_bch();
      "passes": run_passes();
      default: fail("no such run");
    endcase

    // Every run ends quiet, with nothing held
    background_on = 0;
    set_ready(READY_ALWAYS);
    wait_records();
    ahb_idle_bus();
    wait_core(20);
    check_status(32'h0, 32'hFF, "end of run");
    note($sformatf("%0d abort words, %0d AHB OKAY and %0d ERROR responses judged, %0d transfers cut by the AHB reset",
                   abort_count, ahb_okays_seen, ahb_errors_seen, ahb_cut_seen));
    $display("BENCH PASS");
    $finish;
  end

endmodule
