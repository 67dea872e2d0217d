// Register handshake, clk_core side

module bmc_reg_handshake (
  input  logic        clk_core,
  input  logic        handshake_reset,
  input  logic        port_request,
  input  logic        port_write,
  input  logic [9:0]  port_address,
  input  logic [31:0] port_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        command_valid,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_wdata,
  input  logic        service_done,
  input  logic [31:0] service_rdata
);

  logic request_sync;
  logic take_command;

  // Bring the request level in
  bmc_sync u_request_sync (
    .clk        (clk_core),
    .reset      (handshake_reset),
    .data_async (port_request),
    .data_sync  (request_sync)
  );

  assign take_command = request_sync && !core_ack && !command_valid;

  // Copy the held command once the synchronized request shows it is stable
  always_ff @(posedge clk_core) begin
    if (take_command) begin
      command_write <= port_write;
      command_address <= port_address;
      command_wdata <= port_wdata;
    end
  end

  // Track the command and raise the acknowledge when it is served.
  // A core reset does not reach these flops, so a served request is acknowledged once.
  always_ff @(posedge clk_core) begin
    if (handshake_reset) begin
      command_valid <= 1'b0;
      core_ack <= 1'b0;
      core_rdata <= 32'd0;
    end else begin
      if (take_command) begin
        command_valid <= 1'b1;
      end else if (service_done) begin
        command_valid <= 1'b0;
      end

      if (command_valid && service_done) begin
        core_ack <= 1'b1;
        core_rdata <= service_rdata;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

endmodule
