// Image filter and residual

module bmc_image_filter (
  input  logic         clk,
  input  logic         ddc_valid,
  input  logic [111:0] ddc_data,
  output logic [127:0] residual
);

  localparam int WIDTH = 20;

  logic [3:0] valid_history;
  logic       window_valid;

  // Track the valid flags of the groups that reach one residual
  always_ff @(posedge clk) begin
    valid_history <= {valid_history[2:0], ddc_valid};
  end

  assign window_valid = ddc_valid & (&valid_history);

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [WIDTH-1:0] z_sum;
    logic [WIDTH-1:0] z_carry;
    logic [WIDTH-1:0] bias;
    logic [WIDTH-1:0] total;
    logic             overflow;
    logic [15:0]      saturated;
    logic [15:0]      residual_lane;

    bmc_fir_lane #(
      .FILTER          (4),
      .LANE            (k),
      .SAMPLE_WIDTH    (14),
      .WIDTH           (WIDTH),
      .SHARED          (1'b0)
    ) u_filter (
      .clk             (clk),
      .group_data      (ddc_data),
      .group_triple    (128'd0),
      .group_quintuple (136'd0),
      .delayed_data    (112'd0),
      .sum             (z_sum),
      .carry           (z_carry),
      .bias            (bias)
    );

    // Saturate to 16 bits
    assign total = z_sum + z_carry + bias;
    assign overflow = (total[19:15] != 5'b00000) && (total[19:15] != 5'b11111);
    assign saturated = overflow ? {total[19], {15{~total[19]}}} : total[15:0];

    always_ff @(posedge clk) begin
      residual_lane <= window_valid ? saturated : 16'd0;
    end

    assign residual[k*16 +: 16] = residual_lane;
  end

endmodule
