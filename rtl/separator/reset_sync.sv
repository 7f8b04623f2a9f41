// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic async_rst_n;
  logic first_q;
  logic second_q;

  // Hold the reset released in test mode
  assign async_rst_n = rst_n | test_mode;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // The stages shift scan data in test mode, so the output is forced high there.
  assign sync_rst_n = second_q | test_mode;

endmodule
