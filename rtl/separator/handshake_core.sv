// Register handshake, core side

module handshake_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        held_write,
  input  logic [31:0] read_value,
  output logic        access,
  output logic        acknowledge,
  output logic        running,
  output logic [31:0] held_read_data
);

  logic request_sync;

  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // One access on each rising request
  assign access = request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Reset state for the AHB side, from a flop rather than the reset net
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Held read data, no reset, loaded only by an access
  always_ff @(posedge clk) begin
    if (access && !held_write) begin
      held_read_data <= read_value;
    end
  end

endmodule
