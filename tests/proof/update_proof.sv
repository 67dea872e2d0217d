// Update unit proof harness

module update_proof #(
  parameter int TERMS = 4
) (
  input  logic                  clk,
  input  logic [1:0]            pick,
  input  logic                  reset_start,
  input  logic                  reset_stay,
  input  logic [10:0]           idle_count,
  input  logic [3:0]            new_step,
  input  logic [15:0]           iteration,
  input  logic [TERMS*192-1:0]  accumulator,
  input  logic [TERMS*10-1:0]   profile_read_data
);

  localparam logic [1:0] BETWEEN = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] UPDATE = 2'd2;
  localparam logic [1:0] RESET = 2'd3;

  // Every step is one edge of the unit's gated clock. Cycles with the gate
  // closed change no register of the units, of the bank or of the STATUS
  // copy, so they are left out, and what moves in them is free at the next
  // edge. The harness starts between phases, and the first edge is a profile
  // load or a core reset, as after every STEP change.
  logic [1:0]  mode = BETWEEN;
  logic [3:0]  mode_count;
  logic        loaded = 1'b0;
  logic [3:0]  step_held;

  logic        reset_tail;
  logic        start_load;
  logic        start_update;
  logic        core_reset;
  logic        load_active;
  logic        update_active;
  logic [10:0] count;
  logic [3:0]  step;
  logic        bank_load;
  logic        writeback = 1'b0;

  logic [TERMS*80-1:0] coef;
  logic [TERMS*80-1:0] ref_next_coef;
  logic [TERMS*80-1:0] dut_next_coef;
  logic [TERMS-1:0]    ref_limit;
  logic [TERMS-1:0]    dut_limit;

  // Decode this cycle as the calibration control drives it
  assign reset_tail = (mode == RESET) && reset_stay;
  assign start_load = ((mode == BETWEEN) && (pick == 2'd0 || (pick == 2'd1 && !loaded)))
                      || ((mode == RESET) && !reset_stay);
  assign start_update = (mode == BETWEEN) && pick == 2'd1 && loaded;
  assign load_active = start_load || mode == LOAD;
  assign update_active = start_update || mode == UPDATE;
  assign core_reset = reset_start || reset_tail || ((mode == BETWEEN) && pick[1]);

  always_comb begin
    if (start_load || start_update || reset_tail) begin
      count = 11'd0;
    end else if (mode == LOAD || mode == UPDATE) begin
      count = 11'(mode_count);
    end else begin
      count = idle_count;
    end
  end

  // STEP changes only with an accepted CONTROL write, at the edge that starts
  // LOAD, and is 7 from the first edge of a core reset on
  assign step = (start_load && mode == BETWEEN) ? new_step : step_held;

  always_ff @(posedge clk) begin
    step_held <= core_reset ? 4'd7 : step;
  end

  // Sequence the phases
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode <= RESET;
      loaded <= 1'b0;
    end else if (load_active) begin
      mode <= (count == 11'd9) ? BETWEEN : LOAD;
      mode_count <= 4'(count + 11'd1);
      if (count == 11'd9) loaded <= 1'b1;
    end else if (update_active) begin
      mode <= (count == 11'd7) ? BETWEEN : UPDATE;
      mode_count <= 4'(count + 11'd1);
    end else begin
      mode <= BETWEEN;
    end
  end

  // Replace the bank as the coefficient bank does, from the unit under test
  assign bank_load = !core_reset && ((load_active && count == 11'd9) || (update_active && count == 11'd7));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coef <= '0;
    end else if (bank_load) begin
      coef <= dut_next_coef;
    end
  end

  // Write-back reads next_coef after the edge that ends UPDATE
  always_ff @(posedge clk) begin
    writeback <= bank_load && update_active;
  end

  ref_bmc_update #(.TERMS(TERMS)) u_ref (
    .clk               (clk),
    .core_reset        (core_reset),
    .update_active     (update_active),
    .load_active       (load_active),
    .count             (count),
    .step              (step),
    .iteration         (iteration),
    .accumulator       (accumulator),
    .coef              (coef),
    .profile_read_data (profile_read_data),
    .next_coef         (ref_next_coef),
    .limit             (ref_limit)
  );

  dut_bmc_update #(.TERMS(TERMS)) u_dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .update_active     (update_active),
    .load_active       (load_active),
    .count             (count),
    .step              (step),
    .iteration         (iteration),
    .accumulator       (accumulator),
    .coef              (coef),
    .profile_read_data (profile_read_data),
    .next_coef         (dut_next_coef),
    .limit             (dut_limit)
  );

  // Hold the harness to the states that it reaches, so that the induction
  // starts from none other. Between phases after a load, the bank equals
  // next_coef, because the edge that loads the bank writes no coefficient.
  always_comb begin
    if (mode == LOAD) assert (mode_count >= 4'd1 && mode_count <= 4'd9);
    if (mode == UPDATE) assert (mode_count >= 4'd1 && mode_count <= 4'd7);
    if (mode == BETWEEN && loaded) assert (dut_next_coef == coef);
  end

  // Compare what the specification fixes: the coefficients that the bank
  // takes, the flags that STATUS takes at the end of UPDATE, and the rows
  // that write-back reads
  always_comb begin
    if (bank_load) assert (dut_next_coef == ref_next_coef);
    if (bank_load && update_active) assert (dut_limit == ref_limit);
    if (writeback) assert (dut_next_coef == ref_next_coef);
  end

`ifdef STAGE_LEMMAS
  // Stage by stage, the unit under test computes each term's step as the
  // reference does, in the same cycles of UPDATE. These lemmas hold for
  // units with release 1.2's stages, and they let the induction compare one
  // stage at a time instead of the whole arithmetic at once.
  always_comb begin
    if (update_active && count <= 11'd7 && count >= 11'd1) assert (u_dut.first_phase == u_ref.first_phase);
    for (int k = 0; k < 8; k++) begin
      if (update_active && count <= 11'(TERMS - 1)) begin
        assert (u_dut.selected[k] == u_ref.selected[k]);
        assert (u_dut.coef_now[k] == u_ref.coef_now[k]);
      end
      if (update_active && count >= 11'd1 && count <= 11'(TERMS)) begin
        assert (u_dut.quotient[k] == u_ref.quotient[k]);
        assert (u_dut.coef_less_leak[k] == u_ref.coef_less_leak[k]);
      end
      if (update_active && count >= 11'd2 && count <= 11'(TERMS + 1)) begin
        assert (u_dut.quotient_held[k] == u_ref.quotient_held[k]);
        assert (u_dut.candidate[k] == u_ref.candidate[k]);
      end
    end
    if (update_active && count >= 11'd1 && count <= 11'(TERMS)) assert (u_dut.leak_sum == u_ref.leak_sum);
    if (update_active && count >= 11'd2 && count <= 11'(TERMS + 1)) assert (u_dut.sum == u_ref.sum);
  end
`endif

endmodule
