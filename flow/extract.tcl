source flow/settings.tcl

# The router's own extraction reads net capacitance 0.71 to 1.63 times
# sign-off's, so routed repair reads parasitics extracted the way sign-off
# extracts them: this script, in the open place-and-route tool, from the DEF
# and LEFs, with the PDK's rules of the corner and its cut resistances.
set def $::env(SAFT_EXTRACT_DEF)
set corner $::env(SAFT_EXTRACT_CORNER)
set spef $::env(SAFT_EXTRACT_SPEF)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set corner_rules {slow max typical nom fast min}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $def

# ohms per cut, from the PDK's typical device models
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$corner_rules($corner).calibre
write_spef $spef
