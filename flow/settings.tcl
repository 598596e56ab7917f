# design and inputs
set design saft
set build_dir build/layout
if {[info exists ::env(SAFT_BUILD)]} { set build_dir $::env(SAFT_BUILD) }
set netlist build/synth/saft.v
set floorplan_plan $build_dir/floorplan_plan.tcl
if {[info exists ::env(SAFT_PLAN)]} { set floorplan_plan $::env(SAFT_PLAN) }
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set dont_use_file build/celllist/dont_use.txt
# the lpflow cells need a keep-alive rail or a second supply that the block grid lacks
set extra_dont_use {sky130_fd_sc_hd__lpflow_*}
set threads 4
if {[info exists ::env(SAFT_NETLIST)]} { set netlist $::env(SAFT_NETLIST) }
if {[info exists ::env(SAFT_SDC)]} { set func_sdc $::env(SAFT_SDC) }
if {[info exists ::env(SAFT_SHIFT_SDC)]} { set shift_sdc $::env(SAFT_SHIFT_SDC) }
if {[info exists ::env(SAFT_DONT_USE)]} { set dont_use_file $::env(SAFT_DONT_USE) }

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_lib_dir $build_dir/lib
set sram_lef_dir $build_dir/lef
set sram_lib_corner TT_1p8V_25C
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# floorplan
set target_utilization 0.46
set utilization_window {0.44 0.48}
# The chip's view of the block is release 1.1's, so the outline stays as it was
# sized then (width, then the notch corner) and only the utilization is checked.
set fixed_outline {2114.62 1100.78 843.20}
set macro_halo 20.0
set core_margin {2.76 2.72}
set reference_box {2200.0 1900.0}
set reference_notch {1050.0 950.0}
set min_east_margin 20.0
set notch_min_x 1100.0
set notch_min_y 843.0
set macro_top_grid 6.9
set macro_top_window {0.6 1.6}
set curve_group_origin {0.0 1011.4}
set curve_slots {{u_curve0 0 0} {u_curve1 1 0} {u_curve2 0 1} {u_curve3 1 1}}
set curve_orient R0
set trace_row_origin {693.0 20.0}
set trace_slots {u_trace2 u_trace1 u_trace0}
set trace_orient R90
set soft_channel_width 150.0

# read registers beside the SRAM read ports. The output pins allow 0.028 pF,
# about 150 um of wire, so every read port needs rows within reach: the curve
# rows stand one grid step further apart, the top row gets rows above it and
# the trace banks stand 15 um further apart. Cutting the rows drops any area
# under five rows high, so each channel holds five or more, and a region is at
# least as wide as the widest scan flop (sdfxtp_4)
set north_space 17.7
set trace_space 15.0
set read_region_depth 16.0
set read_region_least 11.04
set read_region_reach 10.0
set read_region_size 6

# the run-time SRAM views open their obstructions where the supply stubs cross
# to the ring pins, since the GDS has no other metal there
set sram_lef_openings {
  {sky130_sram_1kbyte_1rw1r_32x256_8 met4 ends {vccd1 vssd1}}
  {sky130_sram_2kbyte_1rw1r_32x512_8 met4 sides {vssd1}}
  {sky130_sram_2kbyte_1rw1r_32x512_8 met3 ends {vccd1}}
}
set sram_lef_opening_space 0.4
set sram_antenna_gate_area 0.06

# pins
set pin_pitch 4.6
set pin_corner_space 10.0
set west_pins {core_clk core_rst_n cmd_* stat_* scan_en test_mode scan_in* scan_out*}
set west_pin_span {140.0 980.0}
set south_pins {vox_*}
set south_pin_span {120.0 640.0}
set notch_corner_pins {adc_clk adc_rst_n}
set notch_south_pins {smp_valid smp_first smp_data[0:47]}
set notch_west_pins {smp_data[48:71]}
set pin_layer_horizontal_edge met2
set pin_layer_vertical_edge met3
set pin_length 1.0
set pin_widths {met2 0.14 met3 0.30}
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# taps
set tap_distance 14

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set strap_pitch 54.28
set strap_offset 13.57
set sram_strap_gap 2.0
set notch_space 1.0
set sram_bar_width 3.0
set sram_power_bar 3.0
set sram_ground_bar 7.0
set sram_stub_overlap 1.0
set chip_met5_pitch 180.0
set sram_mw 10.0
set supply_volts 1.60

# scan
set scan_chains 9
set chain_clocks {adc_clk core_clk}
set scan_band_height 40.0
set chain_balance 0.10
set scan_enable_port scan_en
set sync_instance_pattern *sync*

# placement
set place_density 0.50
set place_overflow 0.05
set setup_margin 0.0
set case_ports {scan_en test_mode}
set lane_regions 0
# registers held to a box, each as {pattern x0 y0 x1 y1}
set unit_regions {}
if {[info exists ::env(SAFT_LANE_REGIONS)]} { set lane_regions $::env(SAFT_LANE_REGIONS) }
set place_repair_settings ""
if {[info exists ::env(SAFT_PLACE_REPAIR)]} { set place_repair_settings $::env(SAFT_PLACE_REPAIR) }
set port_buffer sky130_fd_sc_hd__buf_4
# an SRAM input whose driver is further than this from the pin gets a buffer
# just outside the halo
set sram_input_reach 60.0
set sram_input_clearance 3.0
set sram_input_buffer sky130_fd_sc_hd__buf_4
set grt_layer_adjustments {{met1 0.45} {met2 0.35} {met3 0.10} {met4 0.10}}

# spare cells
# A free strip narrower than spare_channel_width between macro halos, or
# between a halo and the core edge, is a channel. Full clusters cover the bulk
# at spare_bulk_reach less a margin for the detailed placer's moves.
set spare_budget 0.005
set spare_channel_width 50.0
set spare_bulk_reach 200.0
set spare_reach_margin 15.0
set spare_channel_pitch 300.0
set spare_channel_reach 170.0
set spare_clock_reach 60.0
set spare_clock_neighbors 8
set spare_tie_fanout 16
set spare_fence_fill 0.7
set spare_full {inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_2 1 buf_2 1 sdfxtp_2 1 diode_2 2}
set spare_small {inv_2 1 nand2_2 1 mux2_2 1 sdfxtp_2 1 diode_2 1}
set spare_flop sdfxtp_2

# timing report
set derate_early 0.95
set derate_late 1.05
set sram_derate 0.10
set setup_uncertainty 0.375
set report_paths 10

# lane index sums beside their trace banks, with LANE_REGIONS=1
set lane_region_banks {u_trace0 u_trace1 u_trace2}
set lane_region_pins {^(addr|csb)[01]}
set lane_region_least 20.0
set lane_region_share 0.5
