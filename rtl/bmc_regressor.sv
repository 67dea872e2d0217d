// Regressor filters

module bmc_regressor #(
  parameter int TERMS = 3
) (
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  p_valid,
  input  logic [95:0]           p_data,
  output logic                  a2_valid,
  output logic [95:0]           a2_sample,
  output logic [TERMS*128-1:0]  a2_regressor
);

  logic         middle_valid;
  logic         a1_valid;
  logic [95:0]  middle_sample;
  logic [95:0]  a1_sample;
  logic [111:0] p_triple;
  logic [119:0] p_quintuple;
  logic [287:0] window;

  // Valid pipeline
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      middle_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      middle_valid <= p_valid;
      a1_valid <= middle_valid;
      a2_valid <= a1_valid;
    end
  end

  // Align the sample with its regressors
  always_ff @(posedge clk_core) begin
    middle_sample <= p_data;
    a1_sample <= middle_sample;
    a2_sample <= a1_sample;
  end

  // Share the Hilbert multiples of each new sample
  for (genvar k = 0; k < 8; k++) begin : g_multiple
    logic signed [11:0] sample;
    assign sample = p_data[k*12 +: 12];
    assign p_triple[k*14 +: 14] = 14'(sample) + (14'(sample) <<< 1);
    assign p_quintuple[k*15 +: 15] = 15'(sample) + (15'(sample) <<< 2);
  end

  // Groups n+1, n and n-1 while group n moves from A1 to A2
  assign window = {middle_sample, a1_sample, a2_sample};

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    for (genvar k = 0; k < 8; k++) begin : g_lane
      localparam int SIGNIFICANT = (t == 0) ? 13 : (t == 1) ? 14 : 15;
      localparam int LOW = (t == 1) ? 2 : (t == 2) ? 0 : 1;

      logic [SIGNIFICANT-1:0] regressor;
      logic [SIGNIFICANT-1:0] regressor_q;

      if (t == 2) begin : g_hilbert
        logic [20:0] a1_sum;
        logic [20:0] a1_carry;
        logic [20:0] bias;
        logic [20:0] total;
        logic        tie;

        bmc_fir_lane #(
          .FILTER          (2),
          .LANE            (k),
          .SAMPLE_WIDTH    (12),
          .WIDTH           (21),
          .SHARED          (1'b1)
        ) u_filter (
          .clk             (clk_core),
          .group_data      (p_data),
          .group_triple    (p_triple),
          .group_quintuple (p_quintuple),
          .delayed_data    (middle_sample),
          .sum             (a1_sum),
          .carry           (a1_carry),
          .bias            (bias)
        );

        // Round by 64, half to even
        assign total = a1_sum + a1_carry + bias;
        assign tie = total[5:0] == 6'd0;
        assign regressor = {total[20:7], total[6] & ~tie};
      end else begin : g_derivative
        logic signed [11:0] before_2;
        logic signed [11:0] before_1;
        logic signed [11:0] center;
        logic signed [11:0] after_1;
        logic signed [11:0] after_2;
        logic signed [12:0] slope;

        assign before_2 = window[(k+6)*12 +: 12];
        assign before_1 = window[(k+7)*12 +: 12];
        assign center = window[(k+8)*12 +: 12];
        assign after_1 = window[(k+9)*12 +: 12];
        assign after_2 = window[(k+10)*12 +: 12];
        assign slope = 13'(after_1) - 13'(before_1);

        // The derivatives reach one sample either side (two for the third), so
        // they are formed here from the aligned samples of groups n-1 to n+1.
        if (t == 0) begin : g_first
          assign regressor = slope;
        end else if (t == 1) begin : g_second
          assign regressor = 14'(after_1) + 14'(before_1) - (14'(center) <<< 1);
        end else begin : g_third
          assign regressor = 15'(after_2) - 15'(before_2) - (15'(slope) <<< 1);
        end
      end

      // Register the significant bits only and restore the scale on the port
      always_ff @(posedge clk_core) begin
        regressor_q <= regressor;
      end

      assign a2_regressor[(t*8+k)*16 +: 16] = 16'(signed'(regressor_q)) << LOW;
    end
  end

endmodule
