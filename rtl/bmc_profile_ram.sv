// Profile memory

module bmc_profile_ram #(
  parameter int TERMS = 3
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [TERMS*10-1:0]   write_data,
  output logic [TERMS*10-1:0]   read_data
);

  localparam int MACRO_WIDTH = (TERMS == 4) ? 64 : 32;

  logic [MACRO_WIDTH-1:0] macro_write_data;
  logic [MACRO_WIDTH-1:0] macro_read_data;

  // Store zeros above the last term
  assign macro_write_data = {{(MACRO_WIDTH - TERMS*10){1'b0}}, write_data};
  assign read_data = macro_read_data[TERMS*10-1:0];

  // Select the macro by row width
  if (TERMS == 4) begin : g_wide
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (macro_write_data),
      .rd_out  (macro_read_data)
    );
  end else begin : g_narrow
    fakeram7_256x32 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (macro_write_data),
      .rd_out  (macro_read_data)
    );
  end

endmodule
