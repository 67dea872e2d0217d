// Reset synchronizer

module bmc_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage_1;
  logic stage_2;

  // Sample the pin twice, then register the distributed reset
  always_ff @(posedge clk) begin
    stage_1 <= reset_n_async;
    stage_2 <= stage_1;
    reset <= ~stage_2;
  end

endmodule
