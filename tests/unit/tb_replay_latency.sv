// Replay latency unit testbench

module tb_replay_latency;

  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int SAMPLES = 2048;
  localparam int LATENCY = 4;

  logic clk;
  logic rst_n;

  // Slot write ports
  logic [SLOTS-1:0]  write_select;
  logic [9:0]        write_word;
  logic [31:0]       write_data;

  // Replay path
  logic [SLOTS-1:0][8:0]       read_address;
  logic [SLOTS-1:0][1:0]       read_enable;
  logic [SLOTS-1:0][1:0][31:0] read_data;
  logic [SLOTS-1:0]            slot_owned;
  logic [SLOTS-1:0]            slot_owner;
  logic [1:0][SLOT_BITS-1:0]   engine_slot;
  logic [1:0][9:0]             rep_addr;
  logic [1:0]                  rep_valid;
  logic [1:0][31:0]            rep_data;
  logic [1:0]                  pass_start;
  logic signed [7:0]           sample_i [2];
  logic signed [7:0]           sample_q [2];

  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    slot_bank u_slot_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .write_select(write_select[s]),
      .write_word  (write_word),
      .write_data  (write_data),
      .read_enable (read_enable[s]),
      .read_address(read_address[s]),
      .read_data0  (read_data[s][0]),
      .read_data1  (read_data[s][1])
    );
  end

  replay_crossbar #(
    .SLOTS(SLOTS)
  ) u_replay_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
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

  for (genvar e = 0; e < 2; e++) begin : u_engine
    replay_reader u_replay_reader (
      .clk       (clk),
      .rst_n     (rst_n),
      .pass_start(pass_start[e]),
      .rep_addr  (rep_addr[e]),
      .rep_valid (rep_valid[e]),
      .rep_data  (rep_data[e]),
      .sample_i  (sample_i[e]),
      .sample_q  (sample_q[e])
    );
  end

  // Every sample of every slot has its own 16-bit value
  function automatic logic [15:0] sample_value(int slot, int index);
    return {3'(slot * 5 + 1), 11'(index), 2'(index >> 3)} ^ 16'hA35C;
  endfunction

  function automatic void fail(string text);
    $display("FAIL %s at %0t", text, $time);
    $fatal(1, "replay latency bench stopped");
  endfunction

  // Issued samples of each engine, with the cycle of the rep_addr register
  localparam int WINDOW = 12;

  longint cycle;
  int     issued [2];
  longint issue_cycle [2][SAMPLES];
  int     served_slot [2];
  int     checked [2];
  int     latency_count [2][WINDOW + 1];
  int     bank_seen [2][2];
  int     half_seen [2][2];
  bit     measuring;

  always #6.25ns clk = ~clk;

  // Check every edge. A sample's latency is the first edge whose unpacked
  // register shows its value, counted from the edge that loaded its rep_addr.
  always @(posedge clk) begin
    cycle++;
    if (measuring) begin
      for (int e = 0; e < 2; e++) begin
        logic [15:0] seen;
        seen = {sample_q[e], sample_i[e]};

        // Outstanding samples, oldest first
        for (int n = checked[e]; n < issued[e]; n++) begin
          if (seen == sample_value(served_slot[e], n)) begin
            if (n != checked[e]) begin
              fail($sformatf("engine %0d: sample %0d of slot %0d overtook sample %0d", e, n, served_slot[e], checked[e]));
            end
            latency_count[e][cycle - issue_cycle[e][n]]++;
            if (cycle - issue_cycle[e][n] != LATENCY) begin
              fail($sformatf("engine %0d: sample %0d of slot %0d after %0d cycles", e, n, served_slot[e],
                             cycle - issue_cycle[e][n]));
            end
            checked[e] = n + 1;
          end
        end
        if (checked[e] < issued[e] && cycle - issue_cycle[e][checked[e]] >= WINDOW) begin
          fail($sformatf("engine %0d: sample %0d of slot %0d never seen, 0x%04h on the output", e, checked[e],
                         served_slot[e], seen));
        end

        // Addresses registered at the previous edge
        if (rep_valid[e]) begin
          if (issued[e] >= SAMPLES) begin
            fail($sformatf("engine %0d issued more than %0d samples", e, SAMPLES));
          end
          if (rep_addr[e] != 10'(issued[e] >> 1)) begin
            fail($sformatf("engine %0d sample %0d read from word %0d", e, issued[e], rep_addr[e]));
          end
          bank_seen[e][rep_addr[e][9]]++;
          half_seen[e][issued[e] % 2]++;
          issue_cycle[e][issued[e]] = cycle;
          issued[e]++;
        end
      end
    end
  end

  // Fill one slot through its write port
  task automatic fill_slot(int slot);
    for (int w = 0; w < SAMPLES / 2; w++) begin
      @(posedge clk);
      #1ns;
      write_select = '0;
      write_select[slot] = 1'b1;
      write_word = 10'(w);
      write_data = {sample_value(slot, 2 * w + 1), sample_value(slot, 2 * w)};
    end
    @(posedge clk);
    #1ns;
    write_select = '0;
    write_data = 32'hDEAD_BEEF;
  endtask

  // Replay one slot into each engine, engine 1 a few cycles behind engine 0
  task automatic replay(int slot0, int slot1, int stagger);
    int slots [2];
    slots = '{slot0, slot1};
    @(posedge clk);
    #1ns;
    slot_owned = '0;
    for (int e = 0; e < 2; e++) begin
      slot_owned[slots[e]] = 1'b1;
      slot_owner[slots[e]] = 1'(e);
      engine_slot[e] = SLOT_BITS'(slots[e]);
      served_slot[e] = slots[e];
      issued[e] = 0;
      checked[e] = 0;
    end
    measuring = 1;
    for (int k = 0; k <= stagger; k++) begin
      pass_start[0] = k == 0;
      pass_start[1] = k == stagger;
      @(posedge clk);
      #1ns;
    end
    pass_start = '0;
    while (checked[0] < SAMPLES || checked[1] < SAMPLES) begin
      @(posedge clk);
      if (cycle > 100000) begin
        fail("replay did not finish");
      end
    end
    repeat (8) @(posedge clk);
    measuring = 0;
    for (int e = 0; e < 2; e++) begin
      if (issued[e] != SAMPLES) begin
        fail($sformatf("engine %0d issued %0d samples", e, issued[e]));
      end
    end
    $display("slot %0d to engine 0 and slot %0d to engine 1: %0d samples each, all %0d cycles",
             slot0, slot1, SAMPLES, LATENCY);
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    write_select = '0;
    write_word = '0;
    write_data = '0;
    slot_owned = '0;
    slot_owner = '0;
    engine_slot = '0;
    pass_start = '0;
    measuring = 0;
    cycle = 0;
    repeat (3) @(posedge clk);
    #1ns;
    rst_n = 1'b1;

    // Fill every slot
    for (int s = 0; s < SLOTS; s++) begin
      fill_slot(s);
    end
    $display("filled %0d slots of %0d words", SLOTS, SAMPLES / 2);

    // Every slot through each engine, both engines at once
    replay(0, 1, 3);
    replay(3, 2, 1);
    replay(2, 3, 0);
    replay(1, 0, 7);

    // Summary
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d <= WINDOW; d++) begin
        if (d != LATENCY && latency_count[e][d] != 0) begin
          fail($sformatf("engine %0d: %0d samples at %0d cycles", e, latency_count[e][d], d));
        end
      end
      if (latency_count[e][LATENCY] != 4 * SAMPLES || bank_seen[e][0] == 0 || bank_seen[e][1] == 0 ||
          half_seen[e][0] != half_seen[e][1]) begin
        fail($sformatf("engine %0d: %0d samples measured, banks %0d and %0d, halves %0d and %0d", e,
                       latency_count[e][LATENCY], bank_seen[e][0], bank_seen[e][1], half_seen[e][0], half_seen[e][1]));
      end
      $display("engine %0d: %0d samples from both banks and both halves, latency %0d cycles from rep_addr",
               e, latency_count[e][LATENCY], LATENCY);
    end
    $display("REPLAY LATENCY %0d", LATENCY);
    $display("PASS");
    $finish;
  end

endmodule
