// Scioto-BMC top level

module scioto_bmc #(
  parameter int TERMS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         adc_valid,
  input  logic [95:0]  adc_data,
  output logic         ddc_valid,
  output logic [111:0] ddc_data,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BOOTH_WIDTH = TERMS*120 + 88;

  logic                  core_reset;
  logic                  reg_reset;
  logic                  handshake_reset;

  logic                  p_valid;
  logic [95:0]           p_data;
  logic                  a2_valid;
  logic [95:0]           a2_sample;
  logic [TERMS*128-1:0]  a2_regressor;
  logic [TERMS*80-1:0]   coef;
  logic [BOOTH_WIDTH-1:0] booth;
  logic [127:0]          residual;

  logic                  image_clk;
  logic                  capture_clk;
  logic                  correlator_clk;
  logic                  update_clk;

  logic                  capture_active;
  logic                  correlate_active;
  logic                  update_active;
  logic                  load_active;
  logic [10:0]           count;
  logic [3:0]            step;
  logic                  bank_load;
  logic [TERMS*80-1:0]   next_coef;
  logic [TERMS-1:0]      limit;

  logic                  regressor_write;
  logic [7:0]            regressor_row;
  logic [TERMS*128-1:0]  regressor_data;
  logic                  residual_write;
  logic [7:0]            residual_row;
  logic [127:0]          residual_data;
  logic                  read_enable;
  logic [7:0]            read_row;
  logic [TERMS*192-1:0]  accumulator;

  logic                  hist_enable;
  logic [7:0]            hist_address;
  logic                  res_enable;
  logic [7:0]            res_address;
  logic [TERMS*128-1:0]  hist_read_data;
  logic [127:0]          res_read_data;

  logic                  profile_enable;
  logic                  profile_write;
  logic [7:0]            profile_address;
  logic [TERMS*10-1:0]   profile_write_data;
  logic [TERMS*10-1:0]   profile_read_data;

  logic                  port_request;
  logic                  port_write;
  logic [9:0]            port_address;
  logic [31:0]           port_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;
  logic                  command_valid;
  logic                  command_write;
  logic [9:0]            command_address;
  logic [31:0]           command_wdata;
  logic                  service_done;
  logic [31:0]           service_rdata;

  // Synchronize the resets
  bmc_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset         (core_reset)
  );

  bmc_reset_sync u_reg_reset_sync (
    .clk           (clk_reg),
    .reset_n_async (rst_reg_n),
    .reset         (reg_reset)
  );

  bmc_reset_sync u_handshake_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_reg_n),
    .reset         (handshake_reset)
  );

  // Correction path
  bmc_sample_input u_sample_input (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .p_valid    (p_valid),
    .p_data     (p_data)
  );

  bmc_regressor #(
    .TERMS (TERMS)
  ) u_regressor (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .p_valid      (p_valid),
    .p_data       (p_data),
    .a2_valid     (a2_valid),
    .a2_sample    (a2_sample),
    .a2_regressor (a2_regressor)
  );

  bmc_coef_bank #(
    .TERMS (TERMS)
  ) u_coef_bank (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .load       (bank_load),
    .load_coef  (next_coef),
    .coef       (coef),
    .booth      (booth)
  );

  bmc_weighted_sum #(
    .TERMS (TERMS)
  ) u_weighted_sum (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .a2_valid     (a2_valid),
    .a2_sample    (a2_sample),
    .a2_regressor (a2_regressor),
    .booth        (booth),
    .ddc_valid    (ddc_valid),
    .ddc_data     (ddc_data)
  );

  // Open every gate while the core reset is asserted, so the units behind them reset
  bmc_clock_gate u_image_gate (
    .clk         (clk_core),
    .enable      (capture_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  bmc_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  bmc_clock_gate u_correlator_gate (
    .clk         (clk_core),
    .enable      (correlate_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  bmc_clock_gate u_update_gate (
    .clk         (clk_core),
    .enable      (update_active | load_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Image filter
  bmc_image_filter u_image_filter (
    .clk       (image_clk),
    .ddc_valid (ddc_valid),
    .ddc_data  (ddc_data),
    .residual  (residual)
  );

  // Calibration loop
  bmc_capture #(
    .TERMS (TERMS)
  ) u_capture (
    .clk             (capture_clk),
    .core_reset      (core_reset),
    .capture_active  (capture_active),
    .count           (count),
    .regressor       (a2_regressor),
    .residual        (residual),
    .regressor_write (regressor_write),
    .regressor_row   (regressor_row),
    .regressor_data  (regressor_data),
    .residual_write  (residual_write),
    .residual_row    (residual_row),
    .residual_data   (residual_data)
  );

  bmc_correlator #(
    .TERMS (TERMS)
  ) u_correlator (
    .clk              (correlator_clk),
    .correlate_active (correlate_active),
    .count            (count),
    .regressor_row    (hist_read_data),
    .residual_row     (res_read_data),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .accumulator      (accumulator)
  );

  bmc_update #(
    .TERMS (TERMS)
  ) u_update (
    .clk               (update_clk),
    .core_reset        (core_reset),
    .update_active     (update_active),
    .load_active       (load_active),
    .count             (count),
    .step              (step),
    .accumulator       (accumulator),
    .coef              (coef),
    .profile_read_data (profile_read_data),
    .next_coef         (next_coef),
    .limit             (limit)
  );

  bmc_cal_control #(
    .TERMS (TERMS)
  ) u_cal_control (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_wdata      (command_wdata),
    .service_done       (service_done),
    .service_rdata      (service_rdata),
    .capture_active     (capture_active),
    .correlate_active   (correlate_active),
    .update_active      (update_active),
    .load_active        (load_active),
    .count              (count),
    .step               (step),
    .bank_load          (bank_load),
    .coef               (coef),
    .next_coef          (next_coef),
    .limit              (limit),
    .profile_enable     (profile_enable),
    .profile_write      (profile_write),
    .profile_address    (profile_address),
    .profile_write_data (profile_write_data),
    .profile_read_data  (profile_read_data)
  );

  // Share each history port between capture writes and correlator reads
  assign hist_enable = regressor_write | read_enable;
  assign hist_address = regressor_write ? regressor_row : read_row;
  assign res_enable = residual_write | read_enable;
  assign res_address = residual_write ? residual_row : read_row;

  // History memories
  bmc_hist_ram u_hist_0 (
    .clk        (clk_core),
    .enable     (hist_enable),
    .write      (regressor_write),
    .address    (hist_address),
    .write_data (regressor_data[0 +: 128]),
    .read_data  (hist_read_data[0 +: 128])
  );

  bmc_hist_ram u_hist_1 (
    .clk        (clk_core),
    .enable     (hist_enable),
    .write      (regressor_write),
    .address    (hist_address),
    .write_data (regressor_data[128 +: 128]),
    .read_data  (hist_read_data[128 +: 128])
  );

  if (TERMS > 2) begin : g_hist_2
    bmc_hist_ram u_hist_2 (
      .clk        (clk_core),
      .enable     (hist_enable),
      .write      (regressor_write),
      .address    (hist_address),
      .write_data (regressor_data[256 +: 128]),
      .read_data  (hist_read_data[256 +: 128])
    );
  end

  if (TERMS > 3) begin : g_hist_3
    bmc_hist_ram u_hist_3 (
      .clk        (clk_core),
      .enable     (hist_enable),
      .write      (regressor_write),
      .address    (hist_address),
      .write_data (regressor_data[384 +: 128]),
      .read_data  (hist_read_data[384 +: 128])
    );
  end

  bmc_hist_ram u_hist_res (
    .clk        (clk_core),
    .enable     (res_enable),
    .write      (residual_write),
    .address    (res_address),
    .write_data (residual_data),
    .read_data  (res_read_data)
  );

  // Profile memory
  bmc_profile_ram #(
    .TERMS (TERMS)
  ) u_profile (
    .clk        (clk_core),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (profile_write_data),
    .read_data  (profile_read_data)
  );

  // Register port
  bmc_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .reg_reset    (reg_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .port_request (port_request),
    .port_write   (port_write),
    .port_address (port_address),
    .port_wdata   (port_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  bmc_reg_handshake u_reg_handshake (
    .clk_core        (clk_core),
    .handshake_reset (handshake_reset),
    .port_request    (port_request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_wdata      (port_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .service_done    (service_done),
    .service_rdata   (service_rdata)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
