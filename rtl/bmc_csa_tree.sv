// Carry-save adder tree

module bmc_csa_tree #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 16,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS*WIDTH-1:0] rows_out
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFT      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  generate
    if (ROWS <= OUT_ROWS) begin : g_done
      for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
        if (r < ROWS) begin : g_used
          assign rows_out[r*WIDTH +: WIDTH] = rows_in[r*WIDTH +: WIDTH];
        end else begin : g_empty
          assign rows_out[r*WIDTH +: WIDTH] = '0;
        end
      end
    end else begin : g_level
      logic [NEXT_ROWS*WIDTH-1:0] level;

      // Compress each group of three rows
      for (genvar g = 0; g < GROUPS; g++) begin : g_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a = rows_in[(3*g)*WIDTH +: WIDTH];
        assign b = rows_in[(3*g+1)*WIDTH +: WIDTH];
        assign c = rows_in[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (a & b) | (a & c) | (b & c);
        assign level[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign level[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      // Pass the rows left over
      for (genvar r = 0; r < LEFT; r++) begin : g_pass
        assign level[(2*GROUPS+r)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+r)*WIDTH +: WIDTH];
      end

      bmc_csa_tree #(
        .ROWS     (NEXT_ROWS),
        .WIDTH    (WIDTH),
        .OUT_ROWS (OUT_ROWS)
      ) u_next (
        .rows_in  (level),
        .rows_out (rows_out)
      );
    end
  endgenerate

endmodule
