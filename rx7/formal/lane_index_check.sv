// the derivative's lane against the six-channel lane, on the same inputs
// The lanes' gates are open (clock_gate_open.sv), so both see every edge. The
// offset may change only where no frame runs, and a read comes only in a frame's
// second cycle or later, as the decoder and the flag lines give them.
module lane_index_check (
  input  logic               clk,
  input  logic               active,
  input  logic        [19:0] t_tx,
  input  logic               tx_ok,
  input  logic        [19:0] t_rx,
  input  logic               rx_ok,
  input  logic signed  [9:0] offset,
  input  logic         [9:0] weight,
  input  logic               read_valid,
  input  logic signed [11:0] sample
);

  logic         [8:0] former_addr;
  logic               former_select;
  logic signed [21:0] former_product;
  logic         [8:0] derived_addr;
  logic               derived_select;
  logic signed [21:0] derived_product;

  lane_former u_former (
    .clk, .reset (1'b0), .scan_en (1'b0), .active, .t_tx, .tx_ok, .t_rx, .rx_ok, .offset (offset), .weight,
    .read_valid, .trace_addr (former_addr), .trace_select (former_select), .sample (sample),
    .product (former_product)
  );

  lane u_derived (
    .clk, .reset (1'b0), .scan_en (1'b0), .active, .t_tx, .tx_ok, .t_rx, .rx_ok, .offset (offset), .weight,
    .read_valid, .trace_addr (derived_addr), .trace_select (derived_select), .sample (sample),
    .product (derived_product)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // frame rule
  always_ff @(posedge clk) begin
    if (started) begin
`ifndef FREE_OFFSET
      if (offset != $past(offset)) assume (!active);
`endif
      if (read_valid) assume (active && $past(active));
      assert (derived_select == former_select);
      if (former_select) assert (derived_addr == former_addr);
    end
  end

endmodule
