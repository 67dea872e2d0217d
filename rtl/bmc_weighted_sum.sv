// Weighted sum and output stage

module bmc_weighted_sum #(
  parameter int TERMS = 3
) (
  input  logic                     clk_core,
  input  logic                     core_reset,
  input  logic                     a2_valid,
  input  logic [95:0]              a2_sample,
  input  logic [TERMS*128-1:0]     a2_regressor,
  input  logic [TERMS*120+88-1:0]  booth,
  output logic                     ddc_valid,
  output logic [111:0]             ddc_data
);

  localparam int WIDTH = 28;
  localparam int ROWS = 5 * TERMS + 2;
  localparam int B_ROWS = (TERMS > 3) ? 4 : 3;

  // Constant row: rounding half, offset-binary sample, inverted product signs
  function automatic logic [WIDTH-1:0] bias_value();
    longint total;
    total = (longint'(1) << 11) - (longint'(1) << 25);
    for (int t = 0; t < TERMS; t++) begin
      for (int i = 0; i < 5; i++) begin
        total = total - (longint'(1) << (16 + 2*i));
      end
    end
    return total[WIDTH-1:0];
  endfunction

  localparam logic [WIDTH-1:0] BIAS = bias_value();
  localparam int CORRECTION_WIDTH = (TERMS > 3) ? 11 : 10;

  // Bits of the stage B rows that can be nonzero, reduced as bmc_csa_tree does
  function automatic logic [B_ROWS*WIDTH-1:0] b_mask();
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    logic [WIDTH-1:0] majority;
    logic [B_ROWS*WIDTH-1:0] result;
    int rows;
    int groups;
    level = '0;
    for (int row = 0; row < 5 * TERMS; row++) begin
      level[row] = WIDTH'(17'h1ffff) << (2 * (row % 5));
    end
    level[5*TERMS] = (WIDTH'(12'hfff) << 14) | WIDTH'((1 << CORRECTION_WIDTH) - 1);
    level[5*TERMS+1] = BIAS;
    rows = ROWS;
    while (rows > B_ROWS) begin
      groups = rows / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        majority = (level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2]);
        next[2*g] = level[3*g] | level[3*g+1] | level[3*g+2];
        next[2*g+1] = majority << 1;
      end
      for (int r = 0; r < rows % 3; r++) begin
        next[2*groups+r] = level[3*groups+r];
      end
      level = next;
      rows = 2 * groups + rows % 3;
    end
    result = '0;
    for (int r = 0; r < B_ROWS; r++) begin
      result[r*WIDTH +: WIDTH] = level[r];
    end
    return result;
  endfunction

  function automatic int lowest(input logic [WIDTH-1:0] mask);
    for (int b = 0; b < WIDTH; b++) begin
      if (mask[b]) begin
        return b;
      end
    end
    return WIDTH;
  endfunction

  localparam logic [B_ROWS*WIDTH-1:0] B_MASK = b_mask();

  logic b_valid;

  // Valid pipeline
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      b_valid <= 1'b0;
      ddc_valid <= 1'b0;
    end else begin
      b_valid <= a2_valid;
      ddc_valid <= b_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [ROWS*WIDTH-1:0]   rows;
    logic [B_ROWS*WIDTH-1:0] reduced;
    logic [B_ROWS*WIDTH-1:0] b_rows;
    logic [2*WIDTH-1:0]      c_rows;
    logic [WIDTH-1:0]        total;
    logic [15:0]             quotient;
    logic                    tie;
    logic                    overflow;
    logic [13:0]             rounded;
    logic [13:0]             result;
    logic [13:0]             ddc_lane;

    // Booth partial products
    for (genvar t = 0; t < TERMS; t++) begin : g_term
      logic [15:0] regressor;
      assign regressor = a2_regressor[(t*8+k)*16 +: 16];

      for (genvar i = 0; i < 5; i++) begin : g_digit
        logic [2:0]  digit;
        logic [16:0] magnitude;
        logic [16:0] product;
        assign digit = booth[((t*8+k)*5+i)*3 +: 3];
        assign magnitude = ({17{digit[0]}} & {regressor[15], regressor}) | ({17{digit[1]}} & {regressor, 1'b0});
        assign product = magnitude ^ {17{digit[2]}};
        assign rows[(t*5+i)*WIDTH +: WIDTH] = WIDTH'({~product[16], product[15:0]}) << (2*i);
      end
    end

    // Sample with the negation carries, and the constant row
    assign rows[(5*TERMS)*WIDTH +: WIDTH] = {2'b00, ~a2_sample[k*12+11], a2_sample[k*12 +: 11], 3'b000, booth[TERMS*120 + k*11 +: 11]};
    assign rows[(5*TERMS+1)*WIDTH +: WIDTH] = BIAS;

    bmc_csa_tree #(
      .ROWS     (ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (B_ROWS)
    ) u_tree_b (
      .rows_in  (rows),
      .rows_out (reduced)
    );

    // Register each row from its lowest bit that can be nonzero
    for (genvar r = 0; r < B_ROWS; r++) begin : g_b_row
      localparam int LOW = lowest(B_MASK[r*WIDTH +: WIDTH]);
      logic [WIDTH-1:LOW] row_q;

      always_ff @(posedge clk_core) begin
        row_q <= reduced[r*WIDTH+LOW +: WIDTH-LOW];
      end

      assign b_rows[r*WIDTH +: WIDTH] = WIDTH'(row_q) << LOW;
    end

    bmc_csa_tree #(
      .ROWS     (B_ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (2)
    ) u_tree_c (
      .rows_in  (b_rows),
      .rows_out (c_rows)
    );

    // Round half to even and saturate
    assign total = c_rows[0 +: WIDTH] + c_rows[WIDTH +: WIDTH];
    assign quotient = total[27:12];
    assign tie = total[11:0] == 12'd0;
    assign overflow = (quotient[15:13] != 3'b000) && (quotient[15:13] != 3'b111);
    assign rounded = {quotient[13:1], quotient[0] & ~tie};
    assign result = overflow ? {quotient[15], {13{~quotient[15]}}} : rounded;

    // Zero the data at a reset edge too, where ddc_valid falls while b_valid
    // may still be high.
    always_ff @(posedge clk_core) begin
      ddc_lane <= (b_valid && !core_reset) ? result : 14'd0;
    end

    assign ddc_data[k*14 +: 14] = ddc_lane;
  end

endmodule
