// ADC port register

module bmc_sample_input (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        adc_valid,
  input  logic [95:0] adc_data,
  output logic        p_valid,
  output logic [95:0] p_data
);

  logic accept;

  // Take a group only outside reset, so that the filters see zeros for the
  // groups that are not accepted and no stale sample survives the reset.
  assign accept = adc_valid & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= adc_valid;
    end
  end

  // Zero invalid samples
  always_ff @(posedge clk_core) begin
    p_data <= adc_data & {96{accept}};
  end

endmodule
