// generated from rtl/time_unit.sv at commit 78d1f06^ by make time-unit-former, with the module renamed
module time_unit_former (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               active,
  input  logic signed [11:0] x_e,
  input  logic signed [11:0] x_in,
  input  logic        [11:0] z_in,
  input  logic        [25:0] r_in,
  input  logic               read_valid,
  output logic         [7:0] curve_addr,
  output logic               curve_select,
  input  logic        [31:0] curve_data,
  output logic        [19:0] t_out,
  output logic               t_ok
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage 6 fanout copy
  logic signed [11:0] x_6;
  logic        [11:0] z_6;
  logic        [25:0] r_6;

  always_ff @(posedge gated_clk) begin
    x_6 <= x_in;
    z_6 <= z_in;
    r_6 <= r_in;
  end

  // stage 7 tangent partial products
  logic signed [12:0] difference;
  logic        [25:0] tangent_low;
  logic signed [31:0] tangent_high;

  // bits 6 to 0 of the low half carry into nothing that is kept, so they are dropped here
  assign difference = 13'(x_6) - 13'(x_e);
  assign tangent_low = 26'(({26'd0, difference[6:0]} * {7'd0, r_6}) >> 7);
  assign tangent_high = 32'($signed(difference[12:7])) * $signed({6'd0, r_6});

  logic        [25:0] tangent_low_7;
  logic signed [31:0] tangent_high_7;
  logic        [11:0] z_7;

  always_ff @(posedge gated_clk) begin
    tangent_low_7 <= tangent_low;
    tangent_high_7 <= tangent_high;
    z_7 <= z_6;
  end

  // stage 8 curve address and range
  logic signed [23:0] tangent;
  logic               in_range;

  assign tangent = 24'(($signed({7'd0, tangent_low_7}) + 33'(tangent_high_7)) >>> 9);
  assign in_range = tangent[23:15] == '0 || tangent[23:15] == '1;

  logic         [7:0] bin_8;
  logic         [7:0] fraction_8;
  logic               ok_8;
  logic        [11:0] z_8;

  always_ff @(posedge gated_clk) begin
    bin_8 <= {~tangent[15], tangent[14:8]};
    fraction_8 <= tangent[7:0];
    ok_8 <= in_range;
    z_8 <= z_7;
  end

  assign curve_addr = bin_8;
  assign curve_select = read_valid & ok_8;

  // stages 9 and 10 over the curve read
  logic         [7:0] fraction_9;
  logic               ok_9;
  logic        [11:0] z_9;
  logic         [7:0] fraction_10;
  logic               ok_10;
  logic        [11:0] z_10;

  always_ff @(posedge gated_clk) begin
    fraction_9 <= fraction_8;
    ok_9 <= ok_8;
    z_9 <= z_8;
    fraction_10 <= fraction_9;
    ok_10 <= ok_9;
    z_10 <= z_9;
  end

  // stage 11 interpolation product
  logic signed [12:0] step;

  assign step = 13'(($signed({13'd0, fraction_10}) * 21'($signed(curve_data[12:0]))) >>> 8);

  logic        [18:0] base_11;
  logic signed [12:0] step_11;
  logic               ok_11;
  logic        [11:0] z_11;

  always_ff @(posedge gated_clk) begin
    base_11 <= curve_data[31:13];
    step_11 <= step;
    ok_11 <= ok_10;
    z_11 <= z_10;
  end

  // stage 12 interpolated delay
  logic        [18:0] delay_12;
  logic               ok_12;
  logic        [11:0] z_12;

  always_ff @(posedge gated_clk) begin
    delay_12 <= base_11 + 19'(step_11);
    ok_12 <= ok_11;
    z_12 <= z_11;
  end

  // stage 13 depth partial products
  // Bits 5 to 0 of the low half carry into nothing, and bit 24 of the high half lands above t, so both are cut.
  logic        [18:0] depth_low_13;
  logic        [23:0] depth_high_13;
  logic               ok_13;

  always_ff @(posedge gated_clk) begin
    depth_low_13 <= 19'(({19'd0, z_12[5:0]} * {6'd0, delay_12}) >> 6);
    depth_high_13 <= 24'({19'd0, z_12[11:6]} * {6'd0, delay_12});
    ok_13 <= ok_12;
  end

  // stage 14 delay
  always_ff @(posedge gated_clk) begin
    t_out <= 20'(({5'd0, depth_low_13} + depth_high_13) >> 4);
    t_ok <= ok_13;
  end

endmodule
