`timescale 1ns/1ps

// The derivative's bench with shadows of the seed-2 survivors 15, 91, 93, 102 and 107. Each shadow
// marks the state that its mutant would change, and a read of marked state for a result is an error.
// With +control the shadows of 15, 93, 102 and 107 mark the design's own loads and writes instead,
// which the fit then reads, so each must report an error.
module fit_mutant_probe;

  saft_tb bench ();

  bit control;

  initial control = $test$plusargs("control");

  // mutant 15: bit 6 of the square root cleared while it holds
  logic root_marked = 1'b0;
  logic previous_marked = 1'b0;
  int root_changes = 0;

  always @(posedge bench.dut.u_fit.gated_clk) begin
    automatic logic load = bench.dut.u_fit.u_table.load;
    automatic logic step = bench.dut.u_fit.u_table.busy && bench.dut.u_fit.u_table.phase != 5'd0;
    automatic logic sample = bench.dut.u_fit.u_table.busy && bench.dut.u_fit.u_table.phase == 5'd0;
    if (step && root_marked)
      $error("mutant 15: a root step reads a changed root");
    if (bench.dut.u_fit.u_table.write && previous_marked)
      $error("mutant 15: a curve word takes a changed root");
    if (sample)
      previous_marked <= root_marked;
    if (load)
      root_marked <= control;
    else if (!step && bench.dut.u_fit.u_table.u_sqrt.root[6]) begin
      root_marked <= 1'b1;
      root_changes++;
    end
  end

  // mutant 91: time unit 6 with its clock gate open, beside the design's
  logic [7:0]  curve_addr_open;
  logic        curve_select_open;
  logic [19:0] t_out_open;
  logic        t_ok_open;
  logic [19:0] t_15_open;
  logic        ok_15_open;
  logic [19:0] t_15_unit;
  logic        ok_15_unit;
  int unit_differences = 0;

  time_unit u_unit_open (
    .clk          (bench.dut.core_clk),
    .reset        (bench.dut.reset),
    .scan_en      (1'b0),
    .active       (1'b1),
    .x_e          (bench.dut.x_e[12*6 +: 12]),
    .x_in         (bench.dut.x_5),
    .z_in         (bench.dut.z_5),
    .r_in         (bench.dut.r_5),
    .read_valid   (bench.dut.valid_8),
    .curve_addr   (curve_addr_open),
    .curve_select (curve_select_open),
    .curve_data   (bench.dut.curve_data[6]),
    .t_out        (t_out_open),
    .t_ok         (t_ok_open)
  );

  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.frame_busy) begin
      t_15_open <= t_out_open;
      ok_15_open <= t_ok_open;
      t_15_unit <= bench.dut.t_out[6];
      ok_15_unit <= bench.dut.t_ok[6];
    end
    if (t_out_open !== bench.dut.t_out[6] || t_ok_open !== bench.dut.t_ok[6])
      unit_differences++;
    if (bench.dut.valid_8 && !bench.dut.fit_busy
        && (curve_select_open !== bench.dut.curve_select[6]
            || (curve_select_open && curve_addr_open !== bench.dut.curve_addr[6])))
      $error("mutant 91: unit 6 reads another curve word");
    if (bench.dut.valid_15 && bench.dut.frame_busy
        && ({ok_15_open, t_15_open} !== {ok_15_unit, t_15_unit}))
      $error("mutant 91: lane 5 takes another delay");
  end

  // mutants 93, 102 and 107 in the fit unit
  logic [11:0] entry_marked = '0;
  logic        left_marked = 1'b0;
  logic        stage_marked = 1'b0;
  logic [3:0]  fixed_marked = '0;
  logic [3:0]  fixed_recent [3];
  int entry_writes = 0;
  int left_loads = 0;
  int fixed_writes = 0;

  initial for (int k = 0; k < 3; k++) fixed_recent[k] = '0;

  always @(posedge bench.dut.u_fit.gated_clk) begin
    automatic logic run = bench.dut.u_fit.state == 2'd2;
    automatic logic [3:0] dest = bench.dut.u_fit.field_dest;
    automatic logic [1:0] index = bench.dut.u_fit.fixed_index;
    automatic logic extra_write = control ? bench.dut.u_fit.write
                                  : run && !bench.dut.u_fit.op_convert && !bench.dut.u_fit.op_divide
                                    && !bench.dut.u_fit.op_mulsub && bench.dut.u_fit.step == 6'd2
                                    && bench.dut.u_fit.register_phase == dest;
    automatic logic extra_fixed = run && bench.dut.u_fit.op_fix && bench.dut.u_fit.step == 6'd3
                                  && bench.dut.u_fit.fix_overflow != control;
    automatic logic [3:0] any_recent = fixed_marked | fixed_recent[0] | fixed_recent[1] | fixed_recent[2];

    // 93: a register file entry written outside CONVERT, DIVIDE and MULSUB
    if ((bench.dut.u_fit.a_load || bench.dut.u_fit.b_load) && entry_marked[0])
      $error("mutant 93: an operand is read from an entry that the mutant wrote");
    entry_marked <= {extra_write ? 1'b1 : bench.dut.u_fit.write ? 1'b0 : entry_marked[0], entry_marked[11:1]};
    if (extra_write) entry_writes++;

    // 102: the left operand loaded in every MULSUB cycle
    if ((bench.dut.u_fit.raw_from_integer || bench.dut.u_fit.raw_from_product) && stage_marked)
      $error("mutant 102: a product is taken from a left operand that the mutant loaded");
    stage_marked <= left_marked;
    if (bench.dut.u_fit.multiply)
      left_marked <= control;
    else if (bench.dut.u_fit.multiply_float && bench.dut.u_fit.u_datapath.left != {1'b0, bench.dut.u_fit.u_datapath.a_mantissa}) begin
      left_marked <= 1'b1;
      left_loads++;
    end

    // 107: a coefficient written in the FIX step that rejects it
    if (bench.dut.u_fit.multiply && !bench.dut.u_fit.multiply_float
        && (fixed_marked[bench.dut.u_fit.multiply_left] || fixed_marked[bench.dut.u_fit.multiply_right]))
      $error("mutant 107: a product reads a coefficient that the mutant wrote");
    if (run && bench.dut.u_fit.op_test && any_recent[2:0] != 3'd0)
      $error("mutant 107: a test reads a coefficient that the mutant wrote");
    if ((bench.dut.u_fit.table_start || bench.dut.u_fit.table_busy) && (any_recent[0] || any_recent[2]))
      $error("mutant 107: the curve is tabulated from a coefficient that the mutant wrote");
    fixed_recent[2] <= fixed_recent[1];
    fixed_recent[1] <= fixed_recent[0];
    fixed_recent[0] <= fixed_marked;
    if (bench.dut.u_fit.u_datapath.pair_load)
      fixed_marked <= fixed_marked & 4'b0100;
    else if (extra_fixed) begin
      fixed_marked[dest[1:0]] <= 1'b1;
      fixed_writes++;
    end else if (bench.dut.u_fit.u_datapath.fixed_from_raw || bench.dut.u_fit.u_datapath.fixed_from_adder)
      fixed_marked[index] <= 1'b0;
  end

  final
    $display("PROBE mutant 15: %0d root holds changed; mutant 91: %0d cycles with unit 6 apart; mutant 93: %0d entry writes; mutant 102: %0d left loads; mutant 107: %0d coefficient writes",
             root_changes, unit_differences, entry_writes, left_loads, fixed_writes);

endmodule
