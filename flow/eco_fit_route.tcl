source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# every net but the changed ones is special wiring here, so the router sees it as fixed
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(SAFT_ECO_LEF_DIR)/$master.lef
}
read_def $build_dir/eco_hold.def

set_routing_layers -signal met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -output_drc $build_dir/eco_route_drc.rpt -verbose 1
write_def $build_dir/eco_routed_scratch.def
