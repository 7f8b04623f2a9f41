// AHB-Lite slave

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_running,
  output logic        capture,
  output logic [9:0]  capture_address,
  output logic        capture_write,
  output logic        start,
  output logic [31:0] start_data,
  output logic        abort,
  input  logic        complete,
  input  logic        held_write,
  input  logic [31:0] held_read_data
);

  localparam logic [2:0] WORD_SIZE = 3'b010;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   running;
  logic   error_q;
  logic   accepting;
  logic   transfer;
  logic   rejected;

  // Leave the flag synchronizer without reset, so that an AHB reset never hides a core reset.
  sync_2ff u_running_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (core_running),
    .q    (running)
  );

  // Address phase
  assign accepting = (state_q == IDLE) | (state_q == ERROR2);
  assign transfer = accepting & hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign rejected = (hsize != WORD_SIZE) | (haddr[1:0] != 2'b00) | ~running;
  assign capture = transfer & ~rejected;
  assign capture_address = haddr[11:2];
  assign capture_write = hwrite;

  // Handshake control
  assign start = (state_q == LOAD) & running;
  assign start_data = hwdata;
  assign abort = (state_q == WAIT) & ~running;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, ERROR2: begin
        if (transfer && rejected) begin
          state_next = ERROR1;
        end else if (transfer) begin
          state_next = LOAD;
        end else begin
          state_next = IDLE;
        end
      end
      LOAD: begin
        if (running) begin
          state_next = WAIT;
        end else begin
          state_next = ERROR1;
        end
      end
      WAIT: begin
        if (complete && (error_q || !running)) begin
          state_next = ERROR1;
        end else if (complete) begin
          state_next = IDLE;
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      error_q <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      state_q <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR2);
      hresp <= (state_next == ERROR1) | (state_next == ERROR2);
      if (capture) begin
        error_q <= 1'b0;
      end else if (abort) begin
        error_q <= 1'b1;
      end
      if (state_q == WAIT && state_next == IDLE && !held_write) begin
        hrdata <= held_read_data;
      end
    end
  end

endmodule
