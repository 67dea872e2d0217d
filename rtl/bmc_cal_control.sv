// Calibration control

module bmc_cal_control #(
  parameter int TERMS = 3
) (
  input  logic                  clk_core,
  input  logic                  core_reset,

  input  logic                  command_valid,
  input  logic                  command_write,
  input  logic [9:0]            command_address,
  input  logic [31:0]           command_wdata,
  output logic                  service_done,
  output logic [31:0]           service_rdata,

  output logic                  capture_active,
  output logic                  correlate_active,
  output logic                  update_active,
  output logic                  load_active,
  output logic [10:0]           count,
  output logic [3:0]            step,

  output logic                  bank_load,
  input  logic [TERMS*80-1:0]   coef,
  input  logic [TERMS*80-1:0]   next_coef,
  input  logic [TERMS-1:0]      limit,

  output logic                  profile_enable,
  output logic                  profile_write,
  output logic [7:0]            profile_address,
  output logic [TERMS*10-1:0]   profile_write_data,
  input  logic [TERMS*10-1:0]   profile_read_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] CORRELATE = 3'd4;
  localparam logic [2:0] UPDATE = 3'd5;
  localparam logic [2:0] WRITEBACK = 3'd6;

  logic [2:0]       phase;
  logic             freeze;
  logic [4:0]       profile;
  logic [4:0]       active_profile;
  logic [TERMS-1:0] status_limit;
  logic [15:0]      iteration;
  logic [9:0]       profile_high;
  logic             control_pending;
  logic             profile_pending;

  logic is_control;
  logic is_status;
  logic is_iteration;
  logic is_profile_high;
  logic is_coef;
  logic is_profile;
  logic is_profile_upper;
  logic needs_memory;
  logic accept_control;
  logic memory_free;
  logic port_access;
  logic immediate;
  logic load_done;
  logic update_done;
  logic clear_write;
  logic load_read;
  logic writeback_write;
  logic [TERMS*10-1:0] writeback_row;
  logic [TERMS*10-1:0] port_row;
  logic [39:0] read_row;
  logic [31:0] coef_word;

  // Decode the phase
  assign capture_active = (phase == CAPTURE);
  assign correlate_active = (phase == CORRELATE);
  assign update_active = (phase == UPDATE);
  assign load_active = (phase == LOAD);

  // Decode the command address
  assign is_control = (command_address == 10'h000);
  assign is_status = (command_address == 10'h001);
  assign is_iteration = (command_address == 10'h002);
  assign is_profile_high = (command_address == 10'h003);
  assign is_coef = (command_address[9:5] == 5'b00010);
  assign is_profile = (command_address[9:8] == 2'b01);
  assign is_profile_upper = (command_address[9:8] == 2'b10);

  // Only profile rows and, with 40-bit rows, their upper bits go to the memory
  if (TERMS == 4) begin : g_upper
    assign needs_memory = is_profile || (is_profile_upper && !command_write);
  end else begin : g_no_upper
    assign needs_memory = is_profile;
  end

  // Accept a profile change in CAPTURE, CORRELATE or IDLE only
  assign accept_control = command_valid && command_write && is_control && !control_pending
                          && (phase == CAPTURE || phase == CORRELATE || phase == IDLE);

  // Leave the memory to the port outside CLEAR, LOAD and WRITEBACK
  assign memory_free = (phase == IDLE || phase == CAPTURE || phase == CORRELATE || phase == UPDATE);
  assign port_access = command_valid && needs_memory && !profile_pending && memory_free;

  assign immediate = command_valid && !needs_memory && !(command_write && is_control);
  assign load_done = (phase == LOAD) && (count == 11'd9);
  assign update_done = (phase == UPDATE) && (count == 11'd7);
  assign bank_load = load_done || update_done;

  // Acknowledge a profile change with the load, a memory access one cycle after its read
  assign service_done = !core_reset && command_valid
                        && ((control_pending && load_done) || profile_pending || immediate);

  // Sequence the phases
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      phase <= CLEAR;
      count <= 11'd0;
    end else if (accept_control) begin
      phase <= LOAD;
      count <= 11'd0;
    end else begin
      count <= count + 11'd1;
      case (phase)
        IDLE: begin
          count <= 11'd0;
        end
        CLEAR: begin
          if (count == 11'd256) begin
            phase <= LOAD;
            count <= 11'd0;
          end
        end
        LOAD: begin
          if (count == 11'd9) begin
            phase <= freeze ? IDLE : CAPTURE;
            count <= 11'd0;
          end
        end
        CAPTURE: begin
          if (count == 11'd1038) begin
            phase <= CORRELATE;
            count <= 11'd0;
          end
        end
        CORRELATE: begin
          if (count == 11'd257) begin
            phase <= UPDATE;
            count <= 11'd0;
          end
        end
        UPDATE: begin
          if (count == 11'd7) begin
            phase <= WRITEBACK;
            count <= 11'd0;
          end
        end
        WRITEBACK: begin
          if (count == 11'd7) begin
            phase <= freeze ? IDLE : CAPTURE;
            count <= 11'd0;
          end
        end
        default: begin
          phase <= IDLE;
          count <= 11'd0;
        end
      endcase
    end
  end

  // Hold CONTROL, STATUS and ITERATION
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      freeze <= 1'b0;
      profile <= 5'd0;
      step <= 4'd7;
      active_profile <= 5'd0;
      status_limit <= '0;
      iteration <= 16'd0;
      profile_high <= 10'd0;
    end else begin
      if (accept_control) begin
        freeze <= command_wdata[0];
        profile <= command_wdata[12:8];
        step <= command_wdata[19:16];
      end

      if (load_done) begin
        active_profile <= profile;
      end

      if (update_done) begin
        status_limit <= limit;
        iteration <= iteration + 16'd1;
      end

      if (TERMS == 4 && immediate && command_write && is_profile_high) begin
        profile_high <= command_wdata[9:0];
      end
    end
  end

  // Track port requests in service
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      control_pending <= 1'b0;
      profile_pending <= 1'b0;
    end else begin
      if (accept_control) begin
        control_pending <= 1'b1;
      end else if (load_done || !command_valid) begin
        control_pending <= 1'b0;
      end

      profile_pending <= port_access;
    end
  end

  // Drive the profile memory
  assign clear_write = (phase == CLEAR) && (count[10:8] == 3'd0);
  assign load_read = (phase == LOAD) && (count[10:3] == 8'd0);
  assign writeback_write = (phase == WRITEBACK);

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      writeback_row[t*10 +: 10] = next_coef[(t*8 + int'(count[2:0]))*10 +: 10];
    end
  end

  if (TERMS == 4) begin : g_port_row_wide
    assign port_row = {profile_high, command_wdata[29:0]};
  end else begin : g_port_row_narrow
    assign port_row = command_wdata[TERMS*10-1:0];
  end

  assign profile_enable = !core_reset && (clear_write || load_read || writeback_write || port_access);
  assign profile_write = clear_write || writeback_write || (port_access && command_write);

  always_comb begin
    if (port_access) begin
      profile_address = command_address[7:0];
      profile_write_data = port_row;
    end else if (clear_write) begin
      profile_address = count[7:0];
      profile_write_data = '0;
    end else begin
      profile_address = {profile, count[2:0]};
      profile_write_data = writeback_row;
    end
  end

  // Select a live coefficient
  always_comb begin
    coef_word = 32'd0;
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (command_address[1:0] == 2'(t) && command_address[4:2] == 3'(k)) begin
          coef_word = {{22{coef[(t*8+k)*10 + 9]}}, coef[(t*8+k)*10 +: 10]};
        end
      end
    end
  end

  // Select the read data
  assign read_row = 40'(profile_read_data);

  always_comb begin
    service_rdata = 32'd0;
    if (!command_write) begin
      if (is_control) begin
        service_rdata[0] = freeze;
        service_rdata[12:8] = profile;
        service_rdata[19:16] = step;
      end else if (is_status) begin
        service_rdata[2:0] = phase;
        service_rdata[12:8] = active_profile;
        service_rdata[16 +: TERMS] = status_limit;
      end else if (is_iteration) begin
        service_rdata[15:0] = iteration;
      end else if (is_profile_high) begin
        service_rdata[9:0] = (TERMS == 4) ? profile_high : 10'd0;
      end else if (is_coef) begin
        service_rdata = coef_word;
      end else if (is_profile) begin
        service_rdata[29:0] = read_row[29:0];
      end else if (is_profile_upper) begin
        service_rdata[9:0] = (TERMS == 4) ? read_row[39:30] : 10'd0;
      end
    end
  end

endmodule
