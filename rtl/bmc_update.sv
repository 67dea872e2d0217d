// Coefficient update

module bmc_update #(
  parameter int TERMS = 3
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  update_active,
  input  logic                  load_active,
  input  logic [10:0]           count,
  input  logic [3:0]            step,
  input  logic [TERMS*192-1:0]  accumulator,
  input  logic [TERMS*80-1:0]   coef,
  input  logic [TERMS*10-1:0]   profile_read_data,
  output logic [TERMS*80-1:0]   next_coef,
  output logic [TERMS-1:0]      limit
);

  logic [1:0]  term_shift;
  logic [1:0]  term_apply;
  logic        apply;
  logic        load_row;
  logic [2:0]  load_phase;
  logic [4:0]  shift;
  logic [4:0]  half_position;
  logic [23:0] sticky_mask;
  logic [23:0] selected [8];
  logic [23:0] shifted [8];
  logic [7:0]  round_up;
  logic [16:0] rounded [8];
  logic [16:0] quotient [8];
  logic [16:0] quotient_held [8];
  logic [19:0] quotient_sum;
  logic [19:0] sum;
  logic [16:0] floor_mean;
  logic [2:0]  remainder;
  logic [18:0] delta [8];
  logic [19:0] candidate [8];
  logic [7:0]  in_range;
  logic        term_fits;

  // Schedule one term per cycle through three stages
  assign term_shift = (count < 11'(TERMS)) ? count[1:0] : 2'd0;
  assign apply = update_active && (count >= 11'd2) && (count < 11'(TERMS + 2));
  assign term_apply = apply ? 2'(count - 11'd2) : 2'd0;
  assign load_row = load_active && (count >= 11'd1) && (count <= 11'd8);
  assign load_phase = 3'(count - 11'd1);

  // Shift by STEP + 8 and round half to even
  assign shift = 5'd8 + {1'b0, step};
  assign half_position = shift - 5'd1;
  assign sticky_mask = (24'd1 << half_position) - 24'd1;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      selected[k] = accumulator[(int'(term_shift)*8 + k)*24 +: 24];
      shifted[k] = 24'($signed(selected[k]) >>> shift);
      round_up[k] = selected[k][half_position] && (((selected[k] & sticky_mask) != 24'd0) || shifted[k][0]);
      rounded[k] = shifted[k][16:0] + {16'd0, round_up[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      quotient[k] <= rounded[k];
    end
  end

  // Sum the eight steps of a term
  always_comb begin
    quotient_sum = 20'd0;
    for (int k = 0; k < 8; k++) begin
      quotient_sum = quotient_sum + {{3{quotient[k][16]}}, quotient[k]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= quotient_sum;
    for (int k = 0; k < 8; k++) begin
      quotient_held[k] <= quotient[k];
    end
  end

  // Remove the mean, giving the remainder to the lowest phases
  assign floor_mean = sum[19:3];
  assign remainder = sum[2:0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      delta[k] = {{2{quotient_held[k][16]}}, quotient_held[k]} - {{2{floor_mean[16]}}, floor_mean} - {18'd0, (3'(k) < remainder)};
      candidate[k] = {{10{coef[(int'(term_apply)*8 + k)*10 + 9]}}, coef[(int'(term_apply)*8 + k)*10 +: 10]} - {delta[k][18], delta[k]};
      in_range[k] = (candidate[k][19:9] == 11'h000) || (candidate[k][19:9] == 11'h7ff);
    end
  end

  assign term_fits = &in_range;

  // Keep the whole term when any phase would leave -512 to 511
  always_ff @(posedge clk) begin
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (load_row && load_phase == 3'(k)) begin
          next_coef[(t*8+k)*10 +: 10] <= profile_read_data[t*10 +: 10];
        end else if (apply && term_apply == 2'(t)) begin
          next_coef[(t*8+k)*10 +: 10] <= term_fits ? candidate[k][9:0] : coef[(t*8+k)*10 +: 10];
        end
      end
    end
  end

  // Flag a held term
  always_ff @(posedge clk) begin
    if (core_reset) begin
      limit <= '0;
    end else begin
      for (int t = 0; t < TERMS; t++) begin
        if (apply && term_apply == 2'(t)) begin
          limit[t] <= !term_fits;
        end
      end
    end
  end

endmodule
