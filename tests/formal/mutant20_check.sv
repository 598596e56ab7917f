module mutant20_check (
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

  // shadow of the mutant's clamp, stage registers alongside the design's
  logic signed [12:0] difference;
  logic        [5:0]  shift_mutant;
  logic        [5:0]  shift_1_mutant;
  logic        [33:0] aligned_mutant;
  logic        [34:0] total_mutant;
  logic        [34:0] large_extended;

  assign difference = u_fit.u_datapath.u_adder.difference;
  assign shift_mutant = difference < 0 ? 6'd4 : difference > 63 ? 6'd63 : difference[5:0];

  always_ff @(posedge clk) begin
    shift_1_mutant <= shift_mutant;
    aligned_mutant <= {u_fit.u_datapath.u_adder.small_mantissa, 2'b00} >> shift_1_mutant;
  end

  assign large_extended = {1'b0, u_fit.u_datapath.u_adder.large_mantissa, 2'b00};
  assign total_mutant = u_fit.u_datapath.u_adder.subtract ? large_extended - {1'b0, aligned_mutant}
                                                          : large_extended + {1'b0, aligned_mutant};

  // lemmas on the sequencer
  logic run;
  logic [10:0] ops;

  assign run = u_fit.state == 2'd2;
  assign ops = {u_fit.op_count, u_fit.op_convert, u_fit.op_pivot, u_fit.op_divide, u_fit.op_mulsub,
                u_fit.op_fix, u_fit.op_imul, u_fit.op_imulsub, u_fit.op_test, u_fit.op_tabulate,
                u_fit.op_accept};

  always_comb begin
    if (started) begin
`ifdef LEMMAS
      if (run) assert (ops != 11'd0 && (ops & (ops - 11'd1)) == 11'd0);
      if (run && u_fit.op_fix) assert (u_fit.step <= 6'd3);
      if (run && u_fit.op_fix && u_fit.step != 6'd0) assert (u_fit.u_datapath.b == {1'b0, 12'd25, 32'd0});
`endif

      // the adder's sum is the same as the mutant's wherever it is taken
      if (u_fit.u_datapath.raw_from_adder) assert (total_mutant == u_fit.u_datapath.total);
`ifdef UNGUARDED
      // bad input: the store of step 3 without the range test's guard, which the proof must not pass
      if (run && u_fit.op_fix && u_fit.step == 6'd3) assert (total_mutant[26:0] == u_fit.u_datapath.total[26:0]);
`else
      if (u_fit.u_datapath.fixed_from_adder) assert (total_mutant[26:0] == u_fit.u_datapath.total[26:0]);
`endif
    end
  end

endmodule
