# speed grade
# The shift period, the tester budgets and the function's core_clk period, which bounds the crossings below,
# come from the mode's variables, which each grade's sign-off configuration sets and the flow takes from the
# same file. A missing value stops the read, so no grade falls back to another.
proc grade_value {name} {
  if {[info exists ::$name]} {
    set value [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set value $::env($name)
  } else {
    error "the speed grade variable $name is not set"
  }
  if {![string is double -strict $value] || $value <= 0} {
    error "the speed grade variable $name is '$value', not a time in ns"
  }
  return $value
}
set shift_period [grade_value SAFT_SHIFT_PERIOD_NS]
set tester_budget [grade_value SAFT_TESTER_NS]
set function_core_period [grade_value SAFT_CORE_PERIOD_NS]

# clocks
# both clocks come from the tester at 25 MHz in shift
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name adc_clk -period $shift_period [get_ports adc_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_en is held high through the shift, which selects the scan data of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high through the shift, which takes the sample stage reset straight from adc_rst_n and holds every SRAM chip select inactive
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while it shifts, and in test mode they clear the sample side directly
set_case_analysis 1 [get_ports {core_rst_n adc_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# This limit holds every net, SRAM inputs included, where the SRAM views are read as shipped, since their
# 0.04 ns limit on address and mask pins is one that no cell meets. The layout flow reads run-time copies
# of the views that hold every SRAM data and control input to 0.5 ns, their own default, and repairs to that.
set_max_transition 1.5 [current_design]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they get twice the derate of the cells
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# tester budgets from the mean clock arrival at the port registers
# the sign-off helper lies beside the sign-off command, wherever that is installed
if {![info exists ::env(SIGNOFF_HOME)]} {
  set ::env(SIGNOFF_HOME) [file dirname [file dirname [exec sh -c {readlink -f "$(command -v signoff)"}]]]
}
source [file join $::env(SIGNOFF_HOME) sdc.tcl]
set core [at_mean_arrival core_clk]
set adc [at_mean_arrival adc_clk]

# adc_clk side: samples, its reset and chain 0
set adc_inputs [get_ports {smp_valid smp_first smp_data[*] scan_in[0]}]
set_input_delay {*}$adc -max $tester_budget $adc_inputs
set_input_delay {*}$adc -min 0.0 $adc_inputs
set_output_delay {*}$adc -max $tester_budget [get_ports {scan_out[0]}]
set_output_delay {*}$adc -min 0.0 [get_ports {scan_out[0]}]

# core_clk side: every other port and chains 1 to 8
set core_inputs [get_ports {cmd_valid cmd_data[*] scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -max $tester_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {cmd_ready stat_* vox_valid vox_first vox_last vox_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# sample crossing
# No chain crosses between the clocks, so the only paths between them are the functional crossings, which the
# scan flops deselect in shift. They keep their bounds from function, which saves hold repair between two trees
# that are not balanced against each other.
set sync_first_stages [get_pins {u_fifo.u_wr_gray_sync.stage1*/D u_fifo.u_rd_gray_sync.stage1*/D u_fifo.u_active_sync.stage1*/D}]
# the synchronised FIFO signals are deselected in shift and keep their bound of one core_clk period from function
set_max_delay $function_core_period -ignore_clock_latency -to $sync_first_stages
# the first synchroniser stages are deselected in shift, so hold does not apply
set_false_path -hold -to $sync_first_stages
set fifo_storage [get_cells {u_fifo.storage*}]
# the FIFO read path is deselected in shift and keeps its bound of one core_clk period from function
set_max_delay $function_core_period -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
# the FIFO read path is deselected in shift, so hold does not apply
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]
