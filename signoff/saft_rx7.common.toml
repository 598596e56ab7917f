# the macros and crossings of the seven-channel derivative, the same in both grades

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rx7/build/layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rx7/build/layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_curve*.u_macro/addr0[*]", "u_curve*.u_macro/addr1[*]", "u_curve*.u_macro/wmask0[*]", "u_trace*.u_macro/addr0[*]", "u_trace*.u_macro/addr1[*]", "u_trace*.u_macro/wmask0[*]"]
reason = "the SRAM views set a 0.04 ns transition limit on address and mask pins that no cell of the kit meets; the SDC's 1.5 ns limit holds them here, and the layout flow repairs every SRAM input to 0.5 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.rd_active"]
reason = "the sample FIFO's Gray-coded pointers and the read side's out-of-reset flag, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_fifo.rd_data", "u_fifo.rd_first"]
reason = "a FIFO word is read on core_clk only after the write pointer that covers it has passed its synchroniser, and it is not written again until the read pointer has come back"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset is synchronized for assertion and release by a two-stage sync_cell on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_rst_n"]
to = ["u_adc_reset_core_sync.stage1"]
reason = "the sample-side reset is seen on core_clk through a two-stage sync_cell that aborts a capture and clears the FIFO read side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adc_rst_n", "core_rst_n"]
to = ["u_adc_reset_sync.stage1", "u_adc_reset_sync.stage2"]
reason = "either reset clears the sample side's reset synchronizer asynchronously, and it releases after two adc_clk edges"
