// Replay crossbar

module replay_crossbar #(
  parameter  int SLOTS     = 4,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [1:0][9:0]                 rep_addr,
  input  logic [1:0]                      rep_valid,
  input  logic [SLOTS-1:0]                slot_owned,
  input  logic [SLOTS-1:0]                slot_owner,
  input  logic [1:0][SLOT_BITS-1:0]       engine_slot,
  output logic [SLOTS-1:0][8:0]           read_address,
  output logic [SLOTS-1:0][1:0]           read_enable,
  input  logic [SLOTS-1:0][1:0][31:0]     read_data,
  output logic [1:0][31:0]                rep_data
);

  logic [1:0]                 bank_q1;
  logic [1:0][2*SLOTS-1:0]    select_q;

  // Address and enables from the owning engine
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [9:0] address;
    logic       valid;

    assign address = rep_addr[slot_owner[s]];
    assign valid = slot_owned[s] & rep_valid[slot_owner[s]];
    assign read_address[s] = address[8:0];
    assign read_enable[s][0] = valid & ~address[9];
    assign read_enable[s][1] = valid & address[9];
  end

  // The bank select is registered twice, the second time decoded with the engine's slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q1 <= 2'b00;
    end else begin
      bank_q1 <= {rep_addr[1][9], rep_addr[0][9]};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic [2*SLOTS-1:0][31:0] masked;

    for (genvar i = 0; i < 2 * SLOTS; i++) begin : g_select
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select_q[e][i] <= 1'b0;
        end else begin
          select_q[e][i] <= ({engine_slot[e], bank_q1[e]} == (SLOT_BITS + 1)'(i));
        end
      end

      assign masked[i] = read_data[i / 2][i % 2] & {32{select_q[e][i]}};
    end

    // Slot and bank mux in front of the engine's input register
    always_comb begin
      rep_data[e] = '0;
      for (int i = 0; i < 2 * SLOTS; i++) begin
        rep_data[e] = rep_data[e] | masked[i];
      end
    end
  end

endmodule
