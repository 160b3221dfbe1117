// Reset synchronizer

module dbd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the pin straight to every flop in test mode, so scan controls reset
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
