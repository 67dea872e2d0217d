// Level synchronizer

module bmc_sync (
  input  logic clk,
  input  logic reset,
  input  logic data_async,
  output logic data_sync
);

  logic stage_1;

  // Pass the level through two flip-flops
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_1 <= 1'b0;
      data_sync <= 1'b0;
    end else begin
      stage_1 <= data_async;
      data_sync <= stage_1;
    end
  end

endmodule
