`timescale 1ns/1ps

module fifo_full_probe;

  int core_ps;
  int adc_ps;
  int phase_ps;
  int cycles;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rd_reset = 1'b1;
  logic wr_arst_n = 1'b0;
  logic push = 1'b0;
  logic push_first = 1'b0;
  logic [83:0] push_data = '0;
  logic wr_ready;
  logic rd_valid;
  logic rd_first;
  logic [83:0] rd_data;
  logic rd_active;

  sample_fifo u_fifo (
    .wr_clk     (adc_clk),
    .wr_arst_n  (wr_arst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_first (push_first),
    .push_data  (push_data),
    .wr_ready   (wr_ready),
    .rd_clk     (core_clk),
    .rd_reset   (rd_reset),
    .rd_valid   (rd_valid),
    .rd_first   (rd_first),
    .rd_data    (rd_data),
    .rd_active  (rd_active)
  );

  // clocks
  initial begin
    if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 12500;
    if (!$value$plusargs("adc_ps=%d", adc_ps)) adc_ps = 25000;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    fork
      forever begin
        #(core_ps * 0.0005) core_clk = 1'b1;
        #(core_ps * 0.0005) core_clk = 1'b0;
      end
      begin
        #(phase_ps * 0.001);
        forever begin
          #(adc_ps * 0.0005) adc_clk = 1'b1;
          #(adc_ps * 0.0005) adc_clk = 1'b0;
        end
      end
    join_none
  end

  // resets as the block gives them: the read side leaves first, then the write side
  initial begin
    repeat (8) @(posedge core_clk);
    rd_reset <= 1'b0;
    repeat (4) @(posedge core_clk);
    wr_arst_n = 1'b1;
  end

  // a valid sample word at every adc_clk edge, pushed once the read side runs
  always_ff @(posedge adc_clk or negedge wr_arst_n) begin
    if (!wr_arst_n) push <= 1'b0;
    else push <= wr_ready;
  end

  always_ff @(posedge adc_clk) push_data <= push_data + 84'd1;

  // the design's full flag, the mutant's where the design's is low, and the words that the write side
  // sees held
  logic full_mutant;
  logic [3:0] seen_bin;
  logic [3:0] held;

  assign full_mutant = u_fifo.wr_gray == {~u_fifo.rd_gray_seen[3:2], 1'b1, u_fifo.rd_gray_seen[0]};
  assign seen_bin = {u_fifo.rd_gray_seen[3], ^u_fifo.rd_gray_seen[3:2], ^u_fifo.rd_gray_seen[3:1],
                     ^u_fifo.rd_gray_seen[3:0]};
  assign held = u_fifo.wr_bin - seen_bin;

  int most_held = 0;
  int mutant_full = 0;
  int design_full = 0;
  int written = 0;
  int edges = 0;

  always @(posedge adc_clk) begin
    if (wr_arst_n) begin
      edges++;
      if (held > most_held) most_held = held;
      if (full_mutant && !u_fifo.full) mutant_full++;
      if (u_fifo.full) design_full++;
      if (u_fifo.write) written++;
      if (edges == cycles) begin
        $display("PROBE core %0d ps adc %0d ps phase %0d ps: %0d words in %0d adc_clk cycles, at most %0d held, full %0d, mutant full alone %0d",
                 core_ps, adc_ps, phase_ps, written, edges, most_held, design_full, mutant_full);
        $finish(0);
      end
    end
  end

endmodule
