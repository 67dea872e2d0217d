// History capture

module bmc_capture #(
  parameter int TERMS = 3
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   capture_active,
  input  logic [10:0]            count,
  input  logic [TERMS*128-1:0]   regressor,
  input  logic [127:0]           residual,
  output logic                   regressor_write,
  output logic [7:0]             regressor_row,
  output logic [TERMS*128-1:0]   regressor_data,
  output logic                   residual_write,
  output logic [7:0]             residual_row,
  output logic [127:0]           residual_data
);

  logic       regressor_slot;
  logic       residual_slot;
  logic [8:0] regressor_row_next;
  logic [8:0] residual_row_next;
  logic       regressor_write_q;
  logic       residual_write_q;

  // Pick every fourth group, starting with the ninth group of CAPTURE. A group's regressors
  // are taken one cycle after A2 and its residual one cycle after the image filter, so the
  // residual row is written five cycles after the regressor rows.
  assign regressor_slot = capture_active && (count[1:0] == 2'd3)
                          && (count >= 11'd11) && (count <= 11'd1031);
  assign residual_slot = capture_active && (count[1:0] == 2'd0)
                         && (count >= 11'd16) && (count <= 11'd1036);
  assign regressor_row_next = count[10:2] - 9'd2;
  assign residual_row_next = count[10:2] - 9'd4;

  // Register the write requests
  always_ff @(posedge clk) begin
    if (core_reset) begin
      regressor_write_q <= 1'b0;
      regressor_row <= 8'd0;
      residual_write_q <= 1'b0;
      residual_row <= 8'd0;
    end else begin
      regressor_write_q <= regressor_slot;
      regressor_row <= regressor_row_next[7:0];
      residual_write_q <= residual_slot;
      residual_row <= residual_row_next[7:0];
    end
  end

  // Load the rows in every running cycle
  always_ff @(posedge clk) begin
    regressor_data <= regressor;
    residual_data <= residual;
  end

  // Drop a write that an abandoned capture left behind, since the gated clock has stopped
  assign regressor_write = regressor_write_q && capture_active;
  assign residual_write = residual_write_q && capture_active;

endmodule
