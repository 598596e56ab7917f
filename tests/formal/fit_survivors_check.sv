// seed-2 mutants 93, 102 and 107 of the derivative, one a task: each shadow marks the state that its
// mutant would change, and no result may read a marked value
//   93  a register file entry written at step 2 of an operation other than CONVERT, DIVIDE and MULSUB
//   102 the left multiplier operand loaded in every MULSUB cycle
//   107 a coefficient written in the FIX step that rejects it
// CONTROL marks the design's own writes or loads instead, which the fit reads.
module fit_survivors_check (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               cal_clear,
  input  logic               pair_valid,
  input  logic signed [12:0] pair_dx,
  input  logic        [11:0] pair_dz,
  input  logic        [12:0] pair_t,
  input  logic         [6:0] pair_count,
  input  logic               fit_start
);

  fit_unit u_fit (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cal_clear     (cal_clear),
    .pair_valid    (pair_valid),
    .pair_dx       (pair_dx),
    .pair_dz       (pair_dz),
    .pair_t        (pair_t),
    .pair_count    (pair_count),
    .fit_start     (fit_start),
    .busy          (),
    .done          (),
    .accepted      (),
    .curve_writing (),
    .curve_write   (),
    .curve_addr    (),
    .curve_wdata   ()
  );

  // first cycle: the unit's own reset, from any power-up state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  logic run;
  logic [10:0] ops;

  assign run = u_fit.state == 2'd2;
  assign ops = {u_fit.op_count, u_fit.op_convert, u_fit.op_pivot, u_fit.op_divide, u_fit.op_mulsub,
                u_fit.op_fix, u_fit.op_imul, u_fit.op_imulsub, u_fit.op_test, u_fit.op_tabulate,
                u_fit.op_accept};

`ifdef CONTROL
  localparam bit CONTROL = 1'b1;
`else
  localparam bit CONTROL = 1'b0;
`endif

`ifdef MUTANT93
  logic [11:0] entry_marked = '0;
  logic        extra_write;

  assign extra_write = CONTROL ? u_fit.write
                     : run && !u_fit.op_convert && !u_fit.op_divide && !u_fit.op_mulsub && u_fit.step == 6'd2
                       && u_fit.register_phase == u_fit.field_dest;

  always_ff @(posedge clk) begin
    entry_marked <= {extra_write ? 1'b1 : u_fit.write ? 1'b0 : entry_marked[0], entry_marked[11:1]};
  end

  always_comb begin
    if (started) assert (!((u_fit.a_load || u_fit.b_load) && entry_marked[0]));
  end
`endif

`ifdef MUTANT102
  logic left_marked = 1'b0;
  logic stage_marked = 1'b0;

  always_ff @(posedge clk) begin
    stage_marked <= left_marked;
    if (u_fit.multiply) left_marked <= CONTROL;
    else if (u_fit.multiply_float) left_marked <= 1'b1;
  end

  always_comb begin
    if (started) assert (!((u_fit.raw_from_integer || u_fit.raw_from_product) && stage_marked));
  end
`endif

`ifdef MUTANT107
  logic [3:0] fixed_marked = '0;
  logic [3:0] fixed_recent [3];
  logic       extra_fixed;
  logic [3:0] any_recent;

  initial for (int k = 0; k < 3; k++) fixed_recent[k] = '0;

  assign extra_fixed = run && u_fit.op_fix && u_fit.step == 6'd3 && u_fit.fix_overflow != CONTROL;
  assign any_recent = fixed_marked | fixed_recent[0] | fixed_recent[1] | fixed_recent[2];

  always_ff @(posedge clk) begin
    fixed_recent[2] <= fixed_recent[1];
    fixed_recent[1] <= fixed_recent[0];
    fixed_recent[0] <= fixed_marked;
    if (u_fit.u_datapath.pair_load)
      fixed_marked <= fixed_marked & 4'b0100;
    else if (extra_fixed)
      fixed_marked[u_fit.field_dest[1:0]] <= 1'b1;
    else if (u_fit.u_datapath.fixed_from_raw || u_fit.u_datapath.fixed_from_adder)
      fixed_marked[u_fit.fixed_index] <= 1'b0;
  end

  always_comb begin
    if (started) begin
      assert (!(u_fit.multiply && !u_fit.multiply_float
                && (fixed_marked[u_fit.multiply_left] || fixed_marked[u_fit.multiply_right])));
      assert (!(run && u_fit.op_test && any_recent[2:0] != 3'd0));
      assert (!((u_fit.table_start || u_fit.table_busy) && (any_recent[0] || any_recent[2])));
    end
  end
`endif

  // lemmas on the sequencer
  // A second decoder fetches the word at pc in every cycle, so where pc held over the last edge the
  // instruction register must equal its output.
  logic       shadow_count;
  logic       shadow_convert;
  logic       shadow_pivot;
  logic       shadow_divide;
  logic       shadow_mulsub;
  logic       shadow_fix;
  logic       shadow_imul;
  logic       shadow_imulsub;
  logic       shadow_test;
  logic       shadow_tabulate;
  logic       shadow_accept;
  logic [3:0] shadow_dest;
  logic [3:0] shadow_c;
  logic [3:0] shadow_a;
  logic [3:0] shadow_b;
  logic [5:0] pc_last = 6'd0;
  logic       run_last = 1'b0;

  fit_microcode u_shadow (
    .clk      (clk),
    .fetch    (1'b1),
    .address  (u_fit.pc),
    .count    (shadow_count),
    .convert  (shadow_convert),
    .pivot    (shadow_pivot),
    .divide   (shadow_divide),
    .mulsub   (shadow_mulsub),
    .fix      (shadow_fix),
    .imul     (shadow_imul),
    .imulsub  (shadow_imulsub),
    .test     (shadow_test),
    .tabulate (shadow_tabulate),
    .accept   (shadow_accept),
    .dest     (shadow_dest),
    .c        (shadow_c),
    .a        (shadow_a),
    .b        (shadow_b)
  );

  always_ff @(posedge clk) begin
    pc_last <= u_fit.pc;
    run_last <= run;
  end

  always_comb begin
    if (started) begin
      if (run) assert (ops != 11'd0 && (ops & (ops - 11'd1)) == 11'd0);
      if (run && u_fit.op_fix) assert (u_fit.step <= 6'd3);
      if (run && run_last && u_fit.pc == pc_last)
        assert ({ops, u_fit.field_dest, u_fit.field_a, u_fit.field_b}
                == {shadow_count, shadow_convert, shadow_pivot, shadow_divide, shadow_mulsub, shadow_fix,
                    shadow_imul, shadow_imulsub, shadow_test, shadow_tabulate, shadow_accept,
                    shadow_dest, shadow_a, shadow_b});
    end
  end

endmodule
