// Coefficient bank

module bmc_coef_bank #(
  parameter int TERMS = 3
) (
  input  logic                       clk_core,
  input  logic                       core_reset,
  input  logic                       load,
  input  logic [TERMS*80-1:0]        load_coef,
  output logic [TERMS*80-1:0]        coef,
  output logic [TERMS*120+88-1:0]    booth
);

  localparam int CORRECTION_WIDTH = (TERMS > 3) ? 11 : 10;

  logic [TERMS*120+88-1:0] digits;

  // Recode every coefficient into five radix-4 digits {negative, double, single}
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    for (genvar k = 0; k < 8; k++) begin : g_phase
      logic [10:0] value;
      assign value = {load_coef[(t*8+k)*10 +: 10], 1'b0};

      for (genvar i = 0; i < 5; i++) begin : g_digit
        logic high;
        logic middle;
        logic low;
        assign high = value[2*i+2];
        assign middle = value[2*i+1];
        assign low = value[2*i];
        assign digits[((t*8+k)*5+i)*3 + 2] = high & ~(middle & low);
        assign digits[((t*8+k)*5+i)*3 + 1] = (high & ~middle & ~low) | (~high & middle & low);
        assign digits[((t*8+k)*5+i)*3 + 0] = middle ^ low;
      end
    end
  end

  // Sum the +1 of every negated partial product of a phase in advance
  for (genvar k = 0; k < 8; k++) begin : g_correction
    logic [10:0] partial [TERMS+1];

    assign partial[0] = 11'd0;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      logic [8:0] carries;
      for (genvar i = 0; i < 5; i++) begin : g_digit
        assign carries[2*i] = digits[((t*8+k)*5+i)*3 + 2];
        if (i < 4) begin : g_gap
          assign carries[2*i+1] = 1'b0;
        end
      end
      assign partial[t+1] = partial[t] + 11'(carries);
    end

    assign digits[TERMS*120 + k*11 +: 11] = partial[TERMS];
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      coef <= '0;
    end else if (load) begin
      coef <= load_coef;
    end
  end

  // Register every digit bit that is not a coefficient bit itself
  for (genvar t = 0; t < TERMS; t++) begin : g_term_register
    for (genvar k = 0; k < 8; k++) begin : g_phase
      localparam int BASE = (t*8+k)*15;
      localparam int COEF = (t*8+k)*10;

      logic        double_q;
      logic [11:0] upper_q;

      always_ff @(posedge clk_core) begin
        if (core_reset) begin
          double_q <= 1'b0;
          upper_q <= '0;
        end else if (load) begin
          double_q <= digits[BASE+1];
          upper_q <= digits[BASE+14:BASE+3];
        end
      end

      // The lowest digit's negative and single flags are coefficient bits 1 and 0
      assign booth[BASE+2] = coef[COEF+1];
      assign booth[BASE+1] = double_q;
      assign booth[BASE] = coef[COEF];
      assign booth[BASE+14:BASE+3] = upper_q;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_correction_register
    localparam int BASE = TERMS*120 + k*11;

    logic [CORRECTION_WIDTH-1:0] correction_q;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        correction_q <= '0;
      end else if (load) begin
        correction_q <= digits[BASE +: CORRECTION_WIDTH];
      end
    end

    assign booth[BASE +: 11] = 11'(correction_q);
  end

endmodule
