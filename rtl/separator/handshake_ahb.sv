// Register handshake, AHB side

module handshake_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic [9:0]  capture_address,
  input  logic        capture_write,
  input  logic        start,
  input  logic [31:0] start_data,
  input  logic        abort,
  input  logic        acknowledge,
  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [31:0] held_data,
  output logic        complete
);

  logic acknowledge_sync;
  logic busy_q;

  sync_2ff u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // Done once both sides are idle again
  assign complete = busy_q & ~request & ~acknowledge_sync;

  // Request, dropped on acknowledge or abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
        busy_q <= 1'b1;
      end else if (abort || acknowledge_sync) begin
        request <= 1'b0;
      end
      if (complete) begin
        busy_q <= 1'b0;
      end
    end
  end

  // The held registers have no reset, so that a reset of this side never changes what the core side samples.
  always_ff @(posedge clk) begin
    if (capture) begin
      held_address <= capture_address;
      held_write <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start && held_write) begin
      held_data <= start_data;
    end
  end

endmodule
