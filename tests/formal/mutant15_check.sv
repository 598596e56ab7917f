// seed-2 mutant 15 of the derivative: bit 6 of the square root cleared while the root holds. The
// shadow marks the root once it holds with that bit set and follows it into previous, and no step
// of the root and no curve word may read a marked value.
module mutant15_check (
  input logic               clk,
  input logic               reset,
  input logic               start,
  input logic signed [26:0] coef_a,
  input logic signed [26:0] coef_c,
  input logic        [36:0] square_start
);

  fit_table u_table (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .coef_a        (coef_a),
    .coef_c        (coef_c),
    .square_start  (square_start),
    .busy          (),
    .curve_write   (),
    .curve_addr    (),
    .curve_wdata   (),
    .curve_writing ()
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  logic step;
  logic sample;
  logic root_marked = 1'b0;
  logic previous_marked = 1'b0;

  assign step = u_table.busy && u_table.phase != 5'd0;
  assign sample = u_table.busy && u_table.phase == 5'd0;

  always_ff @(posedge clk) begin
    if (sample) previous_marked <= root_marked;
    if (u_table.load) root_marked <= `ifdef CONTROL 1'b1 `else 1'b0 `endif;
    else if (!step && u_table.u_sqrt.root[6]) root_marked <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (!(step && root_marked));
      assert (!(u_table.write && previous_marked));
    end
  end

endmodule
