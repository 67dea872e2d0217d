// Transposed polyphase FIR lane

module bmc_fir_lane #(
  parameter int FILTER       = 2,
  parameter int LANE         = 0,
  parameter int SAMPLE_WIDTH = 12,
  parameter int WIDTH        = 21,
  parameter bit SHARED       = 1'b1
) (
  input  logic                        clk,
  input  logic [8*SAMPLE_WIDTH-1:0]   group_data,
  input  logic [8*SAMPLE_WIDTH+15:0]  group_triple,
  input  logic [8*SAMPLE_WIDTH+23:0]  group_quintuple,
  input  logic [8*SAMPLE_WIDTH-1:0]   delayed_data,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry,
  output logic [WIDTH-1:0]            bias
);

  localparam int MAX_ROWS = 16;

  // Filter 2 is the Hilbert regressor before its division by 64, filter 4 the
  // image filter.
  function automatic int tap_coef(input int offset);
    int weight;
    weight = 0;
    if (FILTER == 2) begin
      case (offset)
        -7: weight = 3;
        -5: weight = 12;
        -3: weight = 39;
        -1: weight = 157;
        1: weight = -157;
        3: weight = -39;
        5: weight = -12;
        7: weight = -3;
        default: weight = 0;
      endcase
    end else begin
      case (offset)
        0: weight = 20;
        1: weight = -15;
        -1: weight = -15;
        2: weight = 6;
        -2: weight = 6;
        3: weight = -1;
        -3: weight = -1;
        default: weight = 0;
      endcase
    end
    return weight;
  endfunction

  function automatic int tap_group(input int offset);
    if (LANE + offset < 0) begin
      return -1;
    end else if (LANE + offset > 7) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit lane_has_next();
    for (int offset = -7; offset <= 7; offset++) begin
      if (tap_coef(offset) != 0 && tap_group(offset) == 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int previous_taps();
    int count;
    count = 0;
    for (int offset = -7; offset <= 7; offset++) begin
      if (tap_coef(offset) != 0 && tap_group(offset) == -1) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam bit HAS_NEXT = lane_has_next();
  localparam int PREVIOUS_TAPS = previous_taps();

  // A deferred tap is added one cycle late from the delayed sample. A lane
  // without next-group taps defers its small current taps, so that its last
  // stage is no bare register, and a lone previous-group tap is deferred
  // because its register would only copy the delayed sample.
  function automatic bit tap_deferred(input int offset);
    int weight;
    weight = tap_coef(offset);
    if (!SHARED || weight == 0) begin
      return 1'b0;
    end else if (tap_group(offset) == -1) begin
      return PREVIOUS_TAPS == 1;
    end
    return !HAS_NEXT && tap_group(offset) == 0 && weight >= -12 && weight <= 12;
  endfunction

  function automatic int tap_stage(input int offset);
    if (tap_deferred(offset)) begin
      return tap_group(offset) + 1;
    end
    return tap_group(offset);
  endfunction

  // Part of a tap: {valid, negative, source[1:0], shift[4:0]}. Source 0 is the
  // sample, 1 its triple and 2 its quintuple.
  function automatic logic [8:0] tap_part(input int offset, input int index);
    int weight;
    int magnitude;
    int count;
    int digit;
    int rest;
    logic negative;
    logic shared;
    logic [8:0] part;
    weight = tap_coef(offset);
    magnitude = weight < 0 ? -weight : weight;
    negative = weight < 0;
    shared = SHARED && !tap_deferred(offset);
    part = '0;
    if (weight == 0) begin
      part = '0;
    end else if (shared && magnitude == 157) begin
      case (index)
        0: part = {1'b1, negative, 2'd2, 5'd5};
        1: part = {1'b1, !negative, 2'd1, 5'd0};
        default: part = '0;
      endcase
    end else if (shared && magnitude == 39) begin
      case (index)
        0: part = {1'b1, negative, 2'd2, 5'd3};
        1: part = {1'b1, !negative, 2'd0, 5'd0};
        default: part = '0;
      endcase
    end else if (shared && magnitude == 12) begin
      part = index == 0 ? {1'b1, negative, 2'd1, 5'd2} : 9'd0;
    end else if (shared && magnitude == 3) begin
      part = index == 0 ? {1'b1, negative, 2'd1, 5'd0} : 9'd0;
    end else begin
      count = 0;
      // Take the non-adjacent form digits
      rest = magnitude;
      for (int position = 0; position < 10; position++) begin
        digit = rest % 2 != 0 ? 2 - (rest % 4) : 0;
        rest = (rest - digit) / 2;
        if (digit != 0) begin
          if (count == index) begin
            part = {1'b1, negative ^ (digit < 0), 2'd0, 5'(position)};
          end
          count++;
        end
      end
    end
    return part;
  endfunction

  function automatic int source_width(input int source);
    return SAMPLE_WIDTH + (source == 1 ? 2 : source == 2 ? 3 : 0);
  endfunction

  function automatic int row_total(input int stage);
    int total;
    logic [8:0] part;
    total = 0;
    for (int offset = -7; offset <= 7; offset++) begin
      for (int index = 0; index < 10; index++) begin
        part = tap_part(offset, index);
        if (tap_stage(offset) == stage && part[8]) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // Row of a stage: {delayed, negative, source[1:0], 0, shift[4:0], lane[2:0]}
  function automatic logic [12:0] row_code(input int stage, input int row);
    int count;
    logic [8:0] part;
    logic [12:0] code;
    count = 0;
    code = '0;
    for (int offset = -7; offset <= 7; offset++) begin
      for (int index = 0; index < 10; index++) begin
        part = tap_part(offset, index);
        if (tap_stage(offset) == stage && part[8]) begin
          if (count == row) begin
            code = {tap_deferred(offset), part[7:5], 1'b0, part[4:0], 3'((LANE + offset + 8) % 8)};
          end
          count++;
        end
      end
    end
    return code;
  endfunction

  function automatic logic [WIDTH-1:0] row_mask(input int stage, input int row);
    logic [12:0] code;
    logic [63:0] wide;
    code = row_code(stage, row);
    wide = ((64'(1) << source_width(int'(code[10:9]))) - 1) << code[7:3];
    return wide[WIDTH-1:0];
  endfunction

  // Bits that can be nonzero after a tree, reduced as bmc_csa_tree does
  function automatic logic [2*WIDTH-1:0] tree_mask(input int count, input logic [MAX_ROWS-1:0][WIDTH-1:0] masks);
    logic [MAX_ROWS-1:0][WIDTH-1:0] level;
    logic [MAX_ROWS-1:0][WIDTH-1:0] next;
    logic [WIDTH-1:0] majority;
    int rows;
    int groups;
    level = masks;
    rows = count;
    while (rows > 2) begin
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
    if (rows < 2) begin
      level[1] = '0;
    end
    if (rows < 1) begin
      level[0] = '0;
    end
    return {level[1], level[0]};
  endfunction

  function automatic logic [2*WIDTH-1:0] stage_mask(input int stage, input logic [2*WIDTH-1:0] carried);
    logic [MAX_ROWS-1:0][WIDTH-1:0] masks;
    int base;
    int rows;
    masks = '0;
    base = 0;
    if (carried[WIDTH-1:0] != '0) begin
      masks[base] = carried[WIDTH-1:0];
      base++;
    end
    if (carried[2*WIDTH-1:WIDTH] != '0) begin
      masks[base] = carried[2*WIDTH-1:WIDTH];
      base++;
    end
    rows = row_total(stage);
    for (int row = 0; row < rows; row++) begin
      masks[base+row] = row_mask(stage, row);
    end
    return tree_mask(base + rows, masks);
  endfunction

  function automatic int lowest(input logic [WIDTH-1:0] mask);
    for (int b = 0; b < WIDTH; b++) begin
      if (mask[b]) begin
        return b;
      end
    end
    return WIDTH;
  endfunction

  function automatic int highest(input logic [WIDTH-1:0] mask);
    for (int b = WIDTH - 1; b >= 0; b--) begin
      if (mask[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // Sum of the constants that the offset-binary rows leave out
  function automatic logic [WIDTH-1:0] bias_value();
    longint total;
    longint full;
    logic [8:0] part;
    int top;
    total = FILTER == 2 ? 32 : 0;
    for (int offset = -7; offset <= 7; offset++) begin
      for (int index = 0; index < 10; index++) begin
        part = tap_part(offset, index);
        if (part[8]) begin
          top = source_width(int'(part[6:5])) - 1;
          full = (longint'(1) << (top + 1)) - 1;
          if (part[7]) begin
            total = total + (longint'(1) << (top + int'(part[4:0]))) - (full << part[4:0]);
          end else begin
            total = total - (longint'(1) << (top + int'(part[4:0])));
          end
        end
      end
    end
    return total[WIDTH-1:0];
  endfunction

  localparam logic [2*WIDTH-1:0] EARLY_MASK  = stage_mask(-1, '0);
  localparam logic [2*WIDTH-1:0] MIDDLE_MASK = stage_mask(0, EARLY_MASK);
  localparam logic [2*WIDTH-1:0] LATE_MASK   = stage_mask(1, MIDDLE_MASK);

  localparam logic [WIDTH-1:0] BIAS = bias_value();

  assign bias = BIAS;

  // Flip sign bits to offset binary
  logic [SAMPLE_WIDTH-1:0]   offset_sample [8];
  logic [SAMPLE_WIDTH+1:0]   offset_triple [8];
  logic [SAMPLE_WIDTH+2:0]   offset_quintuple [8];
  logic [SAMPLE_WIDTH-1:0]   offset_delayed [8];

  for (genvar k = 0; k < 8; k++) begin : g_offset
    localparam int TOP = SAMPLE_WIDTH - 1;
    assign offset_sample[k] = group_data[k*SAMPLE_WIDTH +: SAMPLE_WIDTH] ^ {1'b1, {TOP{1'b0}}};
    assign offset_triple[k] = group_triple[k*(SAMPLE_WIDTH+2) +: SAMPLE_WIDTH+2] ^ {1'b1, {(TOP+2){1'b0}}};
    assign offset_quintuple[k] = group_quintuple[k*(SAMPLE_WIDTH+3) +: SAMPLE_WIDTH+3] ^ {1'b1, {(TOP+3){1'b0}}};
    assign offset_delayed[k] = delayed_data[k*SAMPLE_WIDTH +: SAMPLE_WIDTH] ^ {1'b1, {TOP{1'b0}}};
  end

  logic [2*WIDTH-1:0] early_rows;
  logic [2*WIDTH-1:0] middle_rows;

  // Stage 0 is loaded with a group's previous-group taps, stage 1 with its
  // current-group taps and stage 2 with its next-group taps.
  for (genvar index = 0; index < 3; index++) begin : g_stage
    localparam int STAGE = index - 1;
    localparam int TAP_ROWS = row_total(STAGE);
    localparam logic [2*WIDTH-1:0] CARRIED = STAGE == 1 ? MIDDLE_MASK : STAGE == 0 ? EARLY_MASK : '0;
    localparam logic [2*WIDTH-1:0] MASK = STAGE == 1 ? LATE_MASK : STAGE == 0 ? MIDDLE_MASK : EARLY_MASK;
    localparam int CARRIED_ROWS = (CARRIED[WIDTH-1:0] != '0 ? 1 : 0) + (CARRIED[2*WIDTH-1:WIDTH] != '0 ? 1 : 0);
    localparam int ROWS = CARRIED_ROWS + TAP_ROWS;
    localparam int SUM_LOW = lowest(MASK[WIDTH-1:0]);
    localparam int SUM_HIGH = highest(MASK[WIDTH-1:0]);
    localparam int CARRY_LOW = lowest(MASK[2*WIDTH-1:WIDTH]);
    localparam int CARRY_HIGH = highest(MASK[2*WIDTH-1:WIDTH]);

    logic [2*WIDTH-1:0] carried_in;
    logic [2*WIDTH-1:0] reduced;
    logic [2*WIDTH-1:0] stage_out;

    if (STAGE == 1) begin : g_from_middle
      assign carried_in = middle_rows;
    end else if (STAGE == 0) begin : g_from_early
      assign carried_in = early_rows;
    end else begin : g_from_none
      assign carried_in = '0;
    end

    if (ROWS > 0) begin : g_tree
      logic [ROWS*WIDTH-1:0] rows;

      if (CARRIED[WIDTH-1:0] != '0) begin : g_carried_sum
        assign rows[0 +: WIDTH] = carried_in[0 +: WIDTH];
      end

      if (CARRIED[2*WIDTH-1:WIDTH] != '0) begin : g_carried_carry
        assign rows[(CARRIED_ROWS-1)*WIDTH +: WIDTH] = carried_in[WIDTH +: WIDTH];
      end

      for (genvar r = 0; r < TAP_ROWS; r++) begin : g_row
        localparam logic [12:0] CODE = row_code(STAGE, r);
        localparam logic [SAMPLE_WIDTH+2:0] INVERT = (SAMPLE_WIDTH+3)'((64'(1) << source_width(int'(CODE[10:9]))) - 1);
        logic [SAMPLE_WIDTH+2:0] source;
        logic [SAMPLE_WIDTH+2:0] pattern;

        if (CODE[12]) begin : g_delayed
          assign source = (SAMPLE_WIDTH+3)'(offset_delayed[CODE[2:0]]);
        end else if (CODE[10:9] == 2'd2) begin : g_quintuple
          assign source = offset_quintuple[CODE[2:0]];
        end else if (CODE[10:9] == 2'd1) begin : g_triple
          assign source = (SAMPLE_WIDTH+3)'(offset_triple[CODE[2:0]]);
        end else begin : g_sample
          assign source = (SAMPLE_WIDTH+3)'(offset_sample[CODE[2:0]]);
        end

        // Invert only the bits of the source's own width
        assign pattern = CODE[11] ? source ^ INVERT : source;
        assign rows[(CARRIED_ROWS+r)*WIDTH +: WIDTH] = WIDTH'({{WIDTH{1'b0}}, pattern} << CODE[7:3]);
      end

      bmc_csa_tree #(
        .ROWS     (ROWS),
        .WIDTH    (WIDTH),
        .OUT_ROWS (2)
      ) u_tree (
        .rows_in  (rows),
        .rows_out (reduced)
      );
    end else begin : g_no_tree
      assign reduced = '0;
    end

    // Register only the bits that can be nonzero
    if (SUM_HIGH >= SUM_LOW) begin : g_sum_register
      logic [SUM_HIGH:SUM_LOW] sum_q;
      always_ff @(posedge clk) begin
        sum_q <= reduced[SUM_HIGH:SUM_LOW];
      end
      assign stage_out[WIDTH-1:0] = WIDTH'(sum_q) << SUM_LOW;
    end else begin : g_sum_zero
      assign stage_out[WIDTH-1:0] = '0;
    end

    if (CARRY_HIGH >= CARRY_LOW) begin : g_carry_register
      logic [CARRY_HIGH:CARRY_LOW] carry_q;
      always_ff @(posedge clk) begin
        carry_q <= reduced[WIDTH+CARRY_HIGH:WIDTH+CARRY_LOW];
      end
      assign stage_out[2*WIDTH-1:WIDTH] = WIDTH'(carry_q) << CARRY_LOW;
    end else begin : g_carry_zero
      assign stage_out[2*WIDTH-1:WIDTH] = '0;
    end

    if (STAGE == -1) begin : g_to_middle
      assign early_rows = stage_out;
    end else if (STAGE == 0) begin : g_to_late
      assign middle_rows = stage_out;
    end else begin : g_to_output
      assign sum = stage_out[WIDTH-1:0];
      assign carry = stage_out[2*WIDTH-1:WIDTH];
    end
  end

endmodule
