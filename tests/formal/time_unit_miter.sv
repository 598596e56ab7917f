module time_unit_miter (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               active,
  input  logic signed [11:0] x_e,
  input  logic signed [11:0] x_in,
  input  logic        [11:0] z_in,
  input  logic        [25:0] r_in,
  input  logic               read_valid,
  input  logic        [31:0] curve_data
);

  logic [7:0]  curve_addr_new;
  logic        curve_select_new;
  logic [19:0] t_out_new;
  logic        t_ok_new;
  logic [7:0]  curve_addr_former;
  logic        curve_select_former;
  logic [19:0] t_out_former;
  logic        t_ok_former;

  time_unit u_new (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .active       (active),
    .x_e          (x_e),
    .x_in         (x_in),
    .z_in         (z_in),
    .r_in         (r_in),
    .read_valid   (read_valid),
    .curve_addr   (curve_addr_new),
    .curve_select (curve_select_new),
    .curve_data   (curve_data),
    .t_out        (t_out_new),
    .t_ok         (t_ok_new)
  );

  time_unit_former u_former (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .active       (active),
    .x_e          (x_e),
    .x_in         (x_in),
    .z_in         (z_in),
    .r_in         (r_in),
    .read_valid   (read_valid),
    .curve_addr   (curve_addr_former),
    .curve_select (curve_select_former),
    .curve_data   (curve_data),
    .t_out        (t_out_former),
    .t_ok         (t_ok_former)
  );

  // edges since the start, from any state of either unit
  logic [2:0] step = 3'd0;

  always_ff @(posedge clk) begin
    if (step != 3'd7) step <= step + 3'd1;
  end

  // radix-4 digits of both narrow operands
  logic        [14:0] tangent_pairs;
  logic        [14:0] depth_pairs;
  logic signed  [2:0] tangent_digit [7];
  logic signed  [2:0] depth_digit [7];
  logic               tangent_negative [7];
  logic               depth_negative [7];

  assign tangent_pairs = {u_new.difference[12], u_new.difference, 1'b0};
  assign depth_pairs = {2'b00, u_new.z_12, 1'b0};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      tangent_digit[k] = 3'(tangent_pairs[2*k]) + 3'(tangent_pairs[2*k+1]) - 3'({tangent_pairs[2*k+2], 1'b0});
      depth_digit[k] = 3'(depth_pairs[2*k]) + 3'(depth_pairs[2*k+1]) - 3'({depth_pairs[2*k+2], 1'b0});
      tangent_negative[k] = tangent_pairs[2*k+2] & ~(tangent_pairs[2*k+1] & tangent_pairs[2*k]);
      depth_negative[k] = depth_pairs[2*k+2] & ~(depth_pairs[2*k+1] & depth_pairs[2*k]);
    end
  end

  // products of the former split, as it takes them
  logic        [32:0] tangent_low_product;
  logic signed [31:0] tangent_high_product;
  logic        [24:0] depth_low_product;
  logic        [24:0] depth_high_product;

  assign tangent_low_product = {26'd0, u_former.difference[6:0]} * {7'd0, u_former.r_6};
  assign tangent_high_product = 32'($signed(u_former.difference[12:7])) * $signed({6'd0, u_former.r_6});
  assign depth_low_product = {19'd0, u_former.z_12[5:0]} * {6'd0, u_former.delay_12};
  assign depth_high_product = {19'd0, u_former.z_12[11:6]} * {6'd0, u_former.delay_12};

  // values one and two edges back
  logic        [38:0] tangent_total_1;
  logic        [38:0] depth_total_1;
  logic        [38:0] depth_total_2;
  logic        [32:0] tangent_low_product_1;
  logic signed [31:0] tangent_high_product_1;
  logic        [24:0] depth_low_product_1;
  logic        [24:0] depth_high_product_1;
  logic        [24:0] depth_low_product_2;
  logic        [24:0] depth_high_product_2;

  always_ff @(posedge clk) begin
    tangent_total_1 <= u_new.tangent_sum + u_new.tangent_carry;
    depth_total_1 <= u_new.depth_sum + u_new.depth_carry;
    depth_total_2 <= depth_total_1;
    tangent_low_product_1 <= tangent_low_product;
    tangent_high_product_1 <= tangent_high_product;
    depth_low_product_1 <= depth_low_product;
    depth_high_product_1 <= depth_high_product;
    depth_low_product_2 <= depth_low_product_1;
    depth_high_product_2 <= depth_high_product_1;
  end

`ifdef ROWS
  // each row is its digit's multiple, offset by 2^27 (2^20) less the digit's sign
  function automatic longint multiple(input logic signed [2:0] digit, input longint operand);
    return digit == 3'sd2 ? operand << 1 : digit == 3'sd1 ? operand : digit == -3'sd1 ? -operand
         : digit == -3'sd2 ? -(operand << 1) : 0;
  endfunction

  always_comb begin
    longint tangent_identity;
    longint depth_identity;
    longint tangent_signs;
    longint depth_signs;
    tangent_identity = 0;
    depth_identity = 0;
    tangent_signs = 0;
    depth_signs = 0;
    for (int k = 0; k < 7; k++) begin
      assert (u_new.tangent_rows[k] == 39'(((longint'(1) << 27) - longint'(tangent_negative[k])
                                            + multiple(tangent_digit[k], longint'(u_new.r_6))) << (2 * k)));
      assert (u_new.depth_rows[k] == 39'(((longint'(1) << 20) - longint'(depth_negative[k])
                                          + multiple(depth_digit[k], longint'(u_new.delay_12))) << (2 * k)));
      tangent_identity += longint'(tangent_digit[k]) << (2 * k);
      depth_identity += longint'(depth_digit[k]) << (2 * k);
      tangent_signs += longint'(tangent_negative[k]) << (2 * k);
      depth_signs += longint'(depth_negative[k]) << (2 * k);
    end
    assert (u_new.tangent_rows[7] == 39'(tangent_signs - (longint'(5461) << 27)));
    assert (u_new.depth_rows[7] == 39'(depth_signs - (longint'(5461) << 20)));
    assert (tangent_identity == longint'(u_new.difference));
    assert (depth_identity == longint'(u_new.z_12));
  end
`endif

`ifdef REDUCE
  // rows are cut points here
  always_comb begin
    logic [38:0] tangent_rows_total;
    logic [38:0] depth_rows_total;
    tangent_rows_total = '0;
    depth_rows_total = '0;
    for (int k = 0; k < 8; k++) begin
      tangent_rows_total += u_new.tangent_rows[k];
      depth_rows_total += u_new.depth_rows[k];
    end
`ifdef TANGENT_ROWS
    assert (u_new.tangent_sum + u_new.tangent_carry == tangent_rows_total);
`else
    assert (u_new.depth_sum + u_new.depth_carry == depth_rows_total);
`endif
  end
`endif

`ifdef FINISH
  // sums and carries are cut points here
  always_comb begin
    if (step >= 3'd1) begin
      assert (u_new.tangent == 24'($signed(tangent_total_1[38:16])));
      assert (u_new.depth_upper[20:1] == depth_total_1[29:10]);
    end
    if (step >= 3'd2) assert (t_out_new == depth_total_2[29:10]);
  end
`endif

`ifdef FORMER
  always_comb begin
    if (step >= 3'd1)
      assert (u_former.tangent == 24'((40'($signed({7'd0, tangent_low_product_1}))
                                      + (40'(tangent_high_product_1) <<< 7)) >>> 16));
    if (step >= 3'd2)
      assert (t_out_former == 20'(({20'd0, depth_low_product_2} + ({20'd0, depth_high_product_2} << 6)) >> 10));
  end
`endif

`ifdef WINDOW
  // The tangents are assumed equal one edge after equal operands. The row, reduction, finish and former
  // lemmas give both as bits 38 to 16 of (x - x_e) r once the rows are summed digit by digit.
  always_comb begin
    if (step == 3'd1) begin
      assert (u_new.difference == u_former.difference);
      assert (u_new.r_6 == u_former.r_6);
    end
    if (step == 3'd2) assume (u_new.tangent == u_former.tangent);
    if (step == 3'd3) begin
      assert (curve_addr_new == curve_addr_former);
      assert (curve_select_new == curve_select_former);
      assert (u_new.fraction_8 == u_former.fraction_8);
      assert (u_new.ok_8 == u_former.ok_8);
      assert (u_new.z_8 == u_former.z_8);
    end
  end
`endif

endmodule
