// Reset synchronizer, asserted at once and released after two edges.
module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n,                    // asynchronous, active low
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
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan controls the reset from the pin
  assign rst_n_out = test_mode ? rst_n : held;

endmodule
