LAYOUT := build/layout
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_DONT_USE ?= $(DONT_USE)
LAYOUT_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LAYOUT_SRAM_LIBS := $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT)/lib/$(sram)_TT_1p8V_25C.lib)
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_ENV = SAFT_NETLIST=$(LAYOUT_NETLIST) SAFT_SDC=$(LAYOUT_SDC) SAFT_DONT_USE=$(LAYOUT_DONT_USE)

# $(call layout_step,NAME,COMMAND) runs a stage with its log and adds its run time to times.txt
define layout_step
	@mkdir -p $(LAYOUT)/logs
	@start=$$(date +%s); \
	$(2) > $(LAYOUT)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT)/times.txt; \
	echo "$(1): $$(( $$(date +%s) - start )) s, log in $(LAYOUT)/logs/$(1).log"
endef

.PHONY: floorplan place picture check-floorplan

floorplan: $(LAYOUT)/2_pdn.odb
place: $(LAYOUT)/6_detail_place.odb $(LAYOUT)/placed_timing.rpt
picture: $(LAYOUT)/placed.png

# SRAM timing views without the 0.04 ns limit on address and mask pins, which no cell meets
$(LAYOUT)/lib/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -q 'max_transition *: *0\.04 *;' $< || { echo "layout: no 0.04 ns limit in $<"; exit 1; }
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# outline, macro and pin places, and the SRAM views opened for the supply straps
$(LAYOUT)/floorplan_plan.tcl $(LAYOUT)/floorplan.rpt flow/notch_pins.txt &: flow/floorplan.py scripts/utilization.py $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST)
	@mkdir -p $(LAYOUT)
	$(PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) --tcl $(LAYOUT)/floorplan_plan.tcl \
	  --report $(LAYOUT)/floorplan.rpt --notch-pins flow/notch_pins.txt

$(LAYOUT)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT)/floorplan_plan.tcl $(LAYOUT_SRAM_LIBS)
	$(call layout_step,1_floorplan,$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl)

$(LAYOUT)/2_pdn.odb: flow/pdn.tcl $(LAYOUT)/1_floorplan.odb
	$(call layout_step,2_pdn,$(PNR) flow/pdn.tcl)

$(LAYOUT)/3_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT)/2_pdn.odb
	$(call layout_step,3_scan_swap,$(PNR) flow/scan_swap.tcl)

$(LAYOUT)/4_global_place.odb: flow/place.tcl $(LAYOUT)/3_scan_swap.odb $(LAYOUT_SDC) $(LAYOUT_DONT_USE)
	$(call layout_step,4_global_place,$(LAYOUT_ENV) PLACE_STEP=global $(PNR) flow/place.tcl)

$(LAYOUT)/5_scan_stitch.odb $(LAYOUT)/chains.txt &: flow/scan_stitch.tcl $(LAYOUT)/4_global_place.odb
	$(call layout_step,5_scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(LAYOUT)/6_detail_place.odb $(LAYOUT)/6_detail_place.def &: flow/place.tcl $(LAYOUT)/5_scan_stitch.odb $(LAYOUT_SDC) $(LAYOUT_DONT_USE)
	$(call layout_step,6_detail_place,$(LAYOUT_ENV) PLACE_STEP=detail $(PNR) flow/place.tcl)

# timing at ss_100C_1v60, global-route congestion and static drop of the placed block
$(LAYOUT)/placed_timing.rpt: flow/report_placed.tcl $(LAYOUT)/6_detail_place.odb
	$(call layout_step,report_placed,$(LAYOUT_ENV) $(PNR) flow/report_placed.tcl)
	@grep -h 'GRT-9012\|GRT-0115\|Percentage drop\|^Net ' $(LAYOUT)/logs/report_placed.log || true
	@head -2 $@

$(LAYOUT)/placed.png: flow/picture.tcl $(LAYOUT)/6_detail_place.def
	$(call layout_step,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture.tcl)

check-floorplan: $(LAYOUT)/6_detail_place.def
	$(PYTHON) scripts/check_floorplan.py $<

# every stage rereads the settings
$(LAYOUT)/floorplan_plan.tcl $(LAYOUT)/1_floorplan.odb $(LAYOUT)/2_pdn.odb $(LAYOUT)/3_scan_swap.odb \
$(LAYOUT)/4_global_place.odb $(LAYOUT)/5_scan_stitch.odb $(LAYOUT)/6_detail_place.odb: $(LAYOUT_SETTINGS)
