ifndef LAYOUT_STAMPS
$(error flow/backend.mk needs the variables of flow/flow.mk: include it after that file)
endif

BACKEND_SETTINGS := $(LAYOUT_SETTINGS) flow/backend_settings.tcl flow/checks.tcl
BACKEND_TIMING = $(LAYOUT_TIMING) $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_RULES = $(foreach rules,max min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_LEFS = $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS)
GDS_LAYOUTS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(LAYOUT_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

.PHONY: cts route eco finish gds

cts: $(LAYOUT)/7_cts.odb
route: $(LAYOUT)/9_route.odb
eco: $(LAYOUT)/9_eco.odb
finish: $(LAYOUT)/final.def $(LAYOUT)/routed.png $(LAYOUT)/routed_timing.rpt $(LAYOUT)/routed_timing_shift.rpt
gds: $(LAYOUT)/final.gds

# clock trees, then setup and hold repair at both corners
$(LAYOUT_STAMPS)/7_cts.sha: $(LAYOUT)/6_detail_place.odb $(LAYOUT_DONT_USE) $(LAYOUT_SRAM_LIBS) FORCE
	$(call stamp,flow/cts.tcl $(BACKEND_SETTINGS) $(LAYOUT)/6_detail_place.odb $(LAYOUT)/6_detail_place.def \
	  $(BACKEND_TIMING),$(LAYOUT_ENV))

$(LAYOUT)/7_cts.odb $(LAYOUT)/7_cts.def $(LAYOUT)/cts.rpt &: $(LAYOUT_STAMPS)/7_cts.sha
	$(call layout_step,7_cts,$(LAYOUT_ENV) $(PNR) flow/cts.tcl)
	@sed -n '/== repaired and legalized/,/^$$/p' $(LAYOUT)/cts.rpt

# global route with repair and antenna diodes, then detailed route when it is ready
$(LAYOUT_STAMPS)/8_global_route.sha: $(LAYOUT)/7_cts.odb FORCE
	$(call stamp,flow/route.tcl $(BACKEND_SETTINGS) $(LAYOUT)/7_cts.odb $(BACKEND_TIMING),$(LAYOUT_ENV))

$(LAYOUT)/8_global_route.odb $(LAYOUT)/8_global_route.def $(LAYOUT)/route_global.rpt &: $(LAYOUT_STAMPS)/8_global_route.sha
	$(call layout_step,8_global_route,$(LAYOUT_ENV) ROUTE_STEP=global $(PNR) flow/route.tcl)
	@sed -n '/== global routes$$/,/^$$/p' $(LAYOUT)/route_global.rpt

$(LAYOUT_STAMPS)/9_route.sha: $(LAYOUT)/8_global_route.odb FORCE
	$(call stamp,flow/route.tcl $(BACKEND_SETTINGS) $(LAYOUT)/8_global_route.odb $(BACKEND_TIMING) \
	  $(LAYOUT_PLATFORM)/rcx_patterns.rules,$(LAYOUT_ENV))

$(LAYOUT)/9_route.odb $(LAYOUT)/9_route.def $(LAYOUT)/route_detail.rpt $(LAYOUT)/route_check.rpt &: $(LAYOUT_STAMPS)/9_route.sha
	$(call layout_step,9_route,$(LAYOUT_ENV) ROUTE_STEP=detail $(PNR) flow/route.tcl)
	@echo "router violations by pass: $$(grep -o 'Number of violations = [0-9]*' $(LAYOUT)/logs/9_route.log | awk '{print $$NF}' | paste -sd ' ')"
	@sed -n '/== routed, extracted wires/,/^$$/p' $(LAYOUT)/route_detail.rpt

# repair of the routed block on the sign-off extraction rules
$(LAYOUT_STAMPS)/9_eco.sha: $(LAYOUT)/9_route.odb FORCE
	$(call stamp,flow/eco.tcl $(BACKEND_SETTINGS) $(LAYOUT)/9_route.odb $(LAYOUT)/route_check.rpt \
	  $(BACKEND_TIMING) $(ECO_RULES),$(LAYOUT_ENV))

$(LAYOUT)/9_eco.odb $(LAYOUT)/9_eco.def $(LAYOUT)/eco.rpt $(LAYOUT)/eco_check.rpt &: $(LAYOUT_STAMPS)/9_eco.sha
	$(call layout_step,9_eco,$(LAYOUT_ENV) $(PNR) flow/eco.tcl)
	@sed -n '/== after the eco/,/^$$/p' $(LAYOUT)/eco.rpt

# the reports stay when the stage fails
.PRECIOUS: $(LAYOUT)/eco.rpt $(LAYOUT)/eco_check.rpt

# fill, the final DEF and netlist, and a picture of the routed block
$(LAYOUT_STAMPS)/10_finish.sha: $(LAYOUT)/9_eco.odb FORCE
	$(call stamp,flow/finish.tcl $(BACKEND_SETTINGS) $(LAYOUT)/9_eco.odb $(LAYOUT)/eco_check.rpt,$(LAYOUT_ENV))

$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/10_finish.odb $(LAYOUT)/finish.rpt &: $(LAYOUT_STAMPS)/10_finish.sha
	$(call layout_step,10_finish,$(LAYOUT_ENV) $(PNR) flow/finish.tcl)

# timing of the final layout on extracted wires, in both modes
ROUTED_REPORT_INPUTS = flow/report_routed.tcl $(BACKEND_SETTINGS) $(LAYOUT)/10_finish.odb $(BACKEND_TIMING) \
  $(LAYOUT_SHIFT_SDC) $(LAYOUT_PLATFORM)/rcx_patterns.rules

$(LAYOUT_STAMPS)/report_routed.sha: $(LAYOUT)/10_finish.odb FORCE
	$(call stamp,$(ROUTED_REPORT_INPUTS),$(LAYOUT_ENV))

$(LAYOUT)/routed_timing.rpt: $(LAYOUT_STAMPS)/report_routed.sha
	$(call layout_step,report_routed,$(LAYOUT_ENV) $(PNR) flow/report_routed.tcl)
	@sed -n '/== routed, extracted wires/,/^$$/p' $@

$(LAYOUT)/routed_timing_shift.rpt: $(LAYOUT_STAMPS)/report_routed.sha
	$(call layout_step,report_routed_shift,$(LAYOUT_ENV) ROUTED_MODE=shift $(PNR) flow/report_routed.tcl)
	@sed -n '/== routed, extracted wires/,/^$$/p' $@

$(LAYOUT_STAMPS)/routed_picture.sha: $(LAYOUT)/final.def FORCE
	$(call stamp,flow/finish.tcl $(BACKEND_SETTINGS) $(LAYOUT)/final.def $(LAYOUT_KIT) $(LAYOUT_SRAM_LEFS),$(LAYOUT))

$(LAYOUT)/routed.png: $(LAYOUT_STAMPS)/routed_picture.sha
	$(call layout_step,routed_picture,SAFT_BUILD=$(LAYOUT) FINISH_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/finish.tcl)

# GDS of the final DEF with the cell and SRAM layouts
$(LAYOUT_STAMPS)/gds.sha: $(LAYOUT)/final.def FORCE
	$(call stamp,flow/gds.py $(LAYOUT)/final.def $(LAYOUT_PLATFORM)/sky130hd.lyt $(GDS_LEFS) $(GDS_LAYOUTS))

$(LAYOUT)/final.gds: $(LAYOUT_STAMPS)/gds.sha
	$(call layout_step,gds,$(GDS_PYTHON) flow/gds.py --def $(LAYOUT)/final.def --top $(TOP) \
	  --tech $(LAYOUT_PLATFORM)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach layout,$(GDS_LAYOUTS),--gds $(layout)) --out $@)
	@tail -1 $(LAYOUT)/logs/gds.log
