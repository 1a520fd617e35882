// Reset synchronizer, asserted at once by its own reset and at an edge by another, released after two edges.
module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n,                    // asynchronous, active low
  input  logic sync_rst_n,               // sampled like data, active low
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= sync_rst_n;
      held <= meta;
    end
  end

  // scan controls the reset from the pins
  assign rst_n_out = test_mode ? rst_n & sync_rst_n : held;

endmodule
