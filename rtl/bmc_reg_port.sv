// Register port, clk_reg side

module bmc_reg_port (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        port_request,
  output logic        port_write,
  output logic [9:0]  port_address,
  output logic [31:0] port_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;

  // Sample the request level
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      port_request <= 1'b0;
    end else begin
      port_request <= reg_req;
    end
  end

  // Hold the command while the request is up, so that the core reads a stable value
  always_ff @(posedge clk_reg) begin
    if (!port_request) begin
      port_write <= reg_write;
      port_address <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Bring the acknowledge level back
  bmc_sync u_ack_sync (
    .clk        (clk_reg),
    .reset      (reg_reset),
    .data_async (core_ack),
    .data_sync  (ack_sync)
  );

  // Drive the acknowledge and load the read data as it rises
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= ack_sync;
      if (ack_sync && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
