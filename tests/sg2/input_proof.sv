// Sample input proof harness

module input_proof (
  input logic        clk,
  input logic        core_reset,
  input logic        adc_valid,
  input logic [95:0] adc_data
);

  logic        started = 1'b0;
  logic        release_valid;
  logic [95:0] release_data;
  logic        grade_valid;
  logic [95:0] grade_data;

  release_bmc_sample_input u_release (
    .clk_core   (clk),
    .core_reset (core_reset),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .p_valid    (release_valid),
    .p_data     (release_data)
  );

  grade_bmc_sample_input u_grade (
    .clk_core   (clk),
    .core_reset (core_reset),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .p_valid    (grade_valid),
    .p_data     (grade_data)
  );

  // Mark the first edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both units start in any state, so their outputs are compared from the
  // first edge on. That edge may or may not be a core reset, which makes the
  // comparison stronger than one from the first reset edge.
  always_comb begin
    if (started) assert (grade_valid == release_valid);
    if (started) assert (grade_data == release_data);
  end

endmodule
