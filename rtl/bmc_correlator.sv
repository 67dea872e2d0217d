// Sign correlator

module bmc_correlator #(
  parameter int TERMS = 3
) (
  input  logic                   clk,
  input  logic                   correlate_active,
  input  logic [10:0]            count,
  input  logic [TERMS*128-1:0]   regressor_row,
  input  logic [127:0]           residual_row,
  output logic                   read_enable,
  output logic [7:0]             read_row,
  output logic [TERMS*192-1:0]   accumulator
);

  logic accumulate;
  logic first;
  logic [7:0] negative;
  logic [7:0] positive;
  logic [23:0] value;
  logic [23:0] operand [TERMS*8];

  // Read rows 0 to 255 in the first 256 cycles
  assign read_enable = correlate_active && (count[10:8] == 3'd0);
  assign read_row = count[7:0];

  // Add each row one cycle after its read
  assign accumulate = correlate_active && (count >= 11'd1) && (count <= 11'd256);
  assign first = (count == 11'd1);

  // Take the three-valued sign of each residual
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      negative[k] = residual_row[k*16 + 15];
      positive[k] = !residual_row[k*16 + 15] && (residual_row[k*16 +: 15] != 15'd0);
    end
  end

  // Form each regressor with the sign of its residual
  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < 8; k++) begin
        value = {{8{regressor_row[(t*8+k)*16 + 15]}}, regressor_row[(t*8+k)*16 +: 16]};
        operand[t*8+k] = (negative[k] || positive[k]) ? (value ^ {24{negative[k]}}) : 24'd0;
      end
    end
  end

  // Accumulate, with the negation finished by the carry in
  always_ff @(posedge clk) begin
    for (int i = 0; i < TERMS*8; i++) begin
      if (accumulate) begin
        accumulator[i*24 +: 24] <= (first ? 24'd0 : accumulator[i*24 +: 24]) + operand[i] + {23'd0, negative[i % 8]};
      end
    end
  end

endmodule
