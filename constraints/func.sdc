# speed grade
# The periods and port budgets come from the mode's variables, which each grade's sign-off configuration
# sets and the flow takes from the same file. A missing value stops the read, so no grade falls back to another.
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
set core_period [grade_value SAFT_CORE_PERIOD_NS]
set adc_period [grade_value SAFT_ADC_PERIOD_NS]
set sample_input [grade_value SAFT_SAMPLE_INPUT_NS]
set command_input [grade_value SAFT_COMMAND_INPUT_NS]
set output_budget [grade_value SAFT_OUTPUT_NS]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_en is low in function, which deselects the scan data of every flop and the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in function, which selects the synchronised resets and enables the SRAM chip selects
set_case_analysis 0 [get_ports test_mode]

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

# port budgets from the mean clock arrival at the port registers
# the sign-off helper lies beside the sign-off command, wherever that is installed
if {![info exists ::env(SIGNOFF_HOME)]} {
  set ::env(SIGNOFF_HOME) [file dirname [file dirname [exec sh -c {readlink -f "$(command -v signoff)"}]]]
}
source [file join $::env(SIGNOFF_HOME) sdc.tcl]
set core [at_mean_arrival core_clk]
set adc [at_mean_arrival adc_clk]

# command stream and status
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -max $command_input $command_inputs
set_input_delay {*}$core -min 0.0 $command_inputs
set status_outputs [get_ports {cmd_ready stat_*}]
set_output_delay {*}$core -max $output_budget $status_outputs
set_output_delay {*}$core -min 0.0 $status_outputs

# voxel sums
set voxel_outputs [get_ports {vox_valid vox_first vox_last vox_data[*]}]
set_output_delay {*}$core -max $output_budget $voxel_outputs
set_output_delay {*}$core -min 0.0 $voxel_outputs

# samples
set sample_inputs [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$adc -max $sample_input $sample_inputs
set_input_delay {*}$adc -min 0.0 $sample_inputs

# test ports, held or idle in function; chain 0 holds the adc_clk flops
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -max $command_input $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_input_delay {*}$adc -max $command_input [get_ports {scan_in[0]}]
set_input_delay {*}$adc -min 0.0 [get_ports {scan_in[0]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max $output_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$adc -max $output_budget [get_ports {scan_out[0]}]
set_output_delay {*}$adc -min 0.0 [get_ports {scan_out[0]}]

# resets
# The reset inputs are timed from the bare clock edge, since these asynchronous paths never meet the clock
# tree and would otherwise be charged its insertion delay.
set_input_delay -clock core_clk -max $command_input [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports core_rst_n]
set_input_delay -clock adc_clk -max $command_input [get_ports adc_rst_n]
set_input_delay -clock adc_clk -min 0.0 [get_ports adc_rst_n]
set core_reset_sync [get_pins {u_core_reset_sync.stage1*/D}]
set adc_reset_core_sync [get_pins {u_adc_reset_core_sync.stage1*/D}]
set adc_reset_sync [get_pins {u_adc_reset_sync.stage*/RESET_B}]
# core_rst_n is asynchronous and reaches only synchroniser first stages and clears, so one core_clk period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [concat $core_reset_sync $adc_reset_sync]
# the synchronisers resolve the arrival of core_rst_n, so it has no hold or removal check
set_false_path -hold -from [get_ports core_rst_n] -to [concat $core_reset_sync $adc_reset_sync]
# adc_rst_n is asynchronous and reaches only synchroniser first stages and clears, so one core_clk period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_ports adc_rst_n] -to [concat $adc_reset_core_sync $adc_reset_sync]
# the synchronisers resolve the arrival of adc_rst_n, so it has no hold or removal check
set_false_path -hold -from [get_ports adc_rst_n] -to [concat $adc_reset_core_sync $adc_reset_sync]

# sample crossing
set pointer_sync [get_pins {u_fifo.u_wr_gray_sync.stage1*/D u_fifo.u_rd_gray_sync.stage1*/D}]
# a Gray pointer must settle within one core_clk period, before the second synchroniser stage samples it
set_max_delay $core_period -ignore_clock_latency -to $pointer_sync
# the first synchroniser stage resolves a pointer that changes near its edge, so hold does not apply
set_false_path -hold -to $pointer_sync
set active_sync [get_pins {u_fifo.u_active_sync.stage1*/D}]
# the read side's out-of-reset flag crosses like a pointer and gets the same bound
set_max_delay $core_period -ignore_clock_latency -to $active_sync
# the first synchroniser stage resolves the flag, so hold does not apply
set_false_path -hold -to $active_sync
set fifo_storage [get_cells {u_fifo.storage*}]
# a FIFO word is read on core_clk two edges after its write pointer enters the synchroniser, so one period bounds it
set_max_delay $core_period -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
# a FIFO word is stable while it is read, so hold does not apply
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]
