LAYOUT ?= build/layout
LAYOUT_NETLIST ?= $(NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_DONT_USE ?= $(DONT_USE)
LAYOUT_PLAN ?= $(LAYOUT)/floorplan_plan.tcl
LAYOUT_SETTINGS := flow/settings.tcl
# CLOCK_TRUNK=1 builds core_clk as a trunk to one tap for each sink group
CLOCK_TRUNK ?= 0
# LANE_REGIONS=1 holds each lane's trace index sum to the rows north of its trace bank
LANE_REGIONS ?= 0
LAYOUT_ENV = SAFT_BUILD=$(LAYOUT) SAFT_NETLIST=$(LAYOUT_NETLIST) SAFT_SDC=$(LAYOUT_SDC) \
  SAFT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) SAFT_DONT_USE=$(LAYOUT_DONT_USE) SAFT_PLAN=$(LAYOUT_PLAN) \
  SAFT_CLOCK_TRUNK=$(CLOCK_TRUNK) SAFT_LANE_REGIONS=$(LANE_REGIONS) SAFT_PLACE_REPAIR=$(PNR_PLACE_REPAIR) $(GRADE_VARS)
LAYOUT_STAMPS := $(LAYOUT)/stamps

# the pin order beside the notch is kept with the sources, from the main build only
LAYOUT_NOTCH_PINS := $(if $(filter build/layout,$(LAYOUT)),flow/notch_pins.txt,$(LAYOUT)/notch_pins.txt)

# kit files that the stages read
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
LAYOUT_KIT = $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SC_LIB)
LAYOUT_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LAYOUT_SRAM_SOURCES := $(foreach sram,$(LAYOUT_SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
LAYOUT_SRAM_LIBS := $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT)/lib/$(sram)_TT_1p8V_25C.lib)
LAYOUT_SRAM_LEFS := $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT)/lef/$(sram).lef)
LAYOUT_TIMING = $(LAYOUT_SDC) $(SIGNOFF_HOME)/sdc.tcl $(LAYOUT_DONT_USE) $(SC_LIB) $(LAYOUT_SRAM_LIBS) \
  $(LAYOUT_PLATFORM)/setRC.tcl

# $(call layout_step,NAME,COMMAND) runs a stage with its log and adds its run time to times.txt
define layout_step
	@mkdir -p $(LAYOUT)/logs
	@start=$$(date +%s%N); \
	$(2) > $(LAYOUT)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT)/logs/$(1).log; exit 1; }; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(LAYOUT)/times.txt; \
	echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s, log in $(LAYOUT)/logs/$(1).log"
endef

.PHONY: floorplan place ci-place ci-place-test picture check-floorplan

floorplan: $(LAYOUT)/2_pdn.odb
ci-place: $(LAYOUT)/4_global_place.v $(LAYOUT)/6_detail_place.v
place: $(LAYOUT)/6_detail_place.v $(LAYOUT)/placed_timing.rpt $(LAYOUT)/placed_timing_shift.rpt
picture: $(LAYOUT)/placed.png $(LAYOUT)/placed_small.png

# Each stage depends on a stamp of the content of its inputs, so it runs
# again when that content changes, not when a checkout or a restored build
# folder only gives the inputs newer dates.

# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets,
# and leave the other inputs to a library default that the timer does not
# apply to them. The run-time copies hold every data and control input to the
# views' own default of 0.5 ns, so the repair keeps their tables in range.
SRAM_INPUT_LIMIT := 0.5
SRAM_INPUTS := din0 addr0 wmask0 csb0 web0 addr1 csb1

$(LAYOUT_STAMPS)/views.sha: FORCE
	$(call stamp,$(LAYOUT_SRAM_SOURCES) flow/sram_views.py,$(SRAM_INPUT_LIMIT) $(SRAM_INPUTS))

$(LAYOUT_SRAM_LIBS) &: $(LAYOUT_STAMPS)/views.sha
	@mkdir -p $(LAYOUT)/lib
	for sram in $(LAYOUT_SRAMS); do \
	  $(PYTHON) flow/sram_views.py --source $(SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib --out $(LAYOUT)/lib/$${sram}_TT_1p8V_25C.lib \
	    --limit $(SRAM_INPUT_LIMIT) --inputs $(SRAM_INPUTS) || exit 1; \
	done

# outline, macro and pin places, and the SRAM views opened for the supply straps
PLAN_INPUTS = flow/floorplan.py scripts/utilization.py $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST) $(LAYOUT_KIT) \
  $(LAYOUT_SRAM_SOURCES)

$(LAYOUT_STAMPS)/plan.sha: $(LAYOUT_NETLIST) FORCE
	$(call stamp,$(PLAN_INPUTS),$(LAYOUT) $(LAYOUT_NETLIST))

$(LAYOUT)/floorplan_plan.tcl $(LAYOUT)/floorplan.rpt $(LAYOUT_NOTCH_PINS) $(LAYOUT_SRAM_LEFS) &: $(LAYOUT_STAMPS)/plan.sha
	@mkdir -p $(LAYOUT)
	SAFT_BUILD=$(LAYOUT) $(PYTHON) flow/floorplan.py --netlist $(LAYOUT_NETLIST) --tcl $(LAYOUT)/floorplan_plan.tcl \
	  --report $(LAYOUT)/floorplan.rpt --notch-pins $(LAYOUT_NOTCH_PINS)

# floorplan, grid and scan flops
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT_PLAN) $(LAYOUT_NETLIST) \
  $(LAYOUT_KIT) $(LAYOUT_SRAM_LIBS) $(LAYOUT_SRAM_LEFS) $(LAYOUT_PLATFORM)/make_tracks.tcl

$(LAYOUT_STAMPS)/1_floorplan.sha: $(LAYOUT_NETLIST) $(LAYOUT_PLAN) $(LAYOUT_SRAM_LIBS) $(LAYOUT_SRAM_LEFS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_ENV))

$(LAYOUT)/1_floorplan.odb $(LAYOUT)/1_floorplan.def &: $(LAYOUT_STAMPS)/1_floorplan.sha
	$(call layout_step,1_floorplan,$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl)

$(LAYOUT_STAMPS)/2_pdn.sha: $(LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT_PLAN) $(LAYOUT)/1_floorplan.odb,$(LAYOUT_ENV))

$(LAYOUT)/2_pdn.odb $(LAYOUT)/2_pdn.def &: $(LAYOUT_STAMPS)/2_pdn.sha
	$(call layout_step,2_pdn,$(LAYOUT_ENV) $(PNR) flow/pdn.tcl)

$(LAYOUT_STAMPS)/3_scan_swap.sha: $(LAYOUT)/2_pdn.odb FORCE
	$(call stamp,flow/scan_swap.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT)/2_pdn.odb,$(LAYOUT_ENV))

$(LAYOUT)/3_scan_swap.odb $(LAYOUT)/3_scan_swap.def &: $(LAYOUT_STAMPS)/3_scan_swap.sha
	$(call layout_step,3_scan_swap,$(LAYOUT_ENV) $(PNR) flow/scan_swap.tcl)

# global placement, the chains stitched by place, then repair and legal places
GLOBAL_PLACE_INPUTS = flow/place.tcl flow/read_regions.tcl flow/lane_regions.tcl flow/unit_regions.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT_PLAN) \
  $(LAYOUT)/3_scan_swap.odb $(LAYOUT_TIMING)

$(LAYOUT_STAMPS)/4_global_place.sha: $(LAYOUT)/3_scan_swap.odb $(LAYOUT_PLAN) $(LAYOUT_DONT_USE) $(LAYOUT_SRAM_LIBS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(LAYOUT_ENV))

$(LAYOUT)/4_global_place.odb $(LAYOUT)/4_global_place.def $(LAYOUT)/4_global_place.v &: $(LAYOUT_STAMPS)/4_global_place.sha
	$(call layout_step,4_global_place,$(LAYOUT_ENV) PLACE_STEP=global $(PNR) flow/place.tcl)

# spare clusters over the bulk and along the channels, from the global places
SPARE_INPUTS = scripts/spares.py scripts/utilization.py flow/spares.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT_KIT) \
  $(LAYOUT_SRAM_LEFS) $(LAYOUT)/4_global_place.odb $(LAYOUT)/4_global_place.def

$(LAYOUT_STAMPS)/4_spares.sha: $(LAYOUT)/4_global_place.odb FORCE
	$(call stamp,$(SPARE_INPUTS),$(LAYOUT_ENV))

$(LAYOUT)/4_spares.odb $(LAYOUT)/4_spares.def $(LAYOUT)/spare_plan.txt $(LAYOUT)/spares.rpt &: $(LAYOUT_STAMPS)/4_spares.sha
	$(call layout_step,4_spare_plan,SAFT_BUILD=$(LAYOUT) $(PYTHON) scripts/spares.py plan $(LAYOUT)/4_global_place.def \
	  --out $(LAYOUT)/spare_plan.txt)
	$(call layout_step,4_spares,$(LAYOUT_ENV) $(PNR) flow/spares.tcl)
	@cat $(LAYOUT)/logs/4_spare_plan.log | grep -v '^channel'
	@tail -1 $(LAYOUT)/logs/4_spares.log

$(LAYOUT_STAMPS)/5_scan_stitch.sha: $(LAYOUT)/4_spares.odb FORCE
	$(call stamp,flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(LAYOUT)/4_spares.odb,$(LAYOUT_ENV))

$(LAYOUT)/5_scan_stitch.odb $(LAYOUT)/5_scan_stitch.def $(LAYOUT)/chains.txt &: $(LAYOUT_STAMPS)/5_scan_stitch.sha
	$(call layout_step,5_scan_stitch,$(LAYOUT_ENV) $(PNR) flow/scan_stitch.tcl)

$(LAYOUT_STAMPS)/6_detail_place.sha: $(LAYOUT)/5_scan_stitch.odb $(LAYOUT_DONT_USE) $(LAYOUT_SRAM_LIBS) FORCE
	$(call stamp,flow/place.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT)/5_scan_stitch.odb $(LAYOUT_TIMING) \
	  $(PNR_PLACE_REPAIR),$(LAYOUT_ENV))

$(LAYOUT)/6_detail_place.odb $(LAYOUT)/6_detail_place.def $(LAYOUT)/6_detail_place.v &: $(LAYOUT_STAMPS)/6_detail_place.sha
	$(call layout_step,6_detail_place,$(LAYOUT_ENV) PLACE_STEP=detail $(PNR) flow/place.tcl)

# timing at ss_100C_1v60 in both modes, global-route congestion and static drop of the placed block
REPORT_INPUTS = flow/report_placed.tcl flow/checks.tcl $(LAYOUT_SETTINGS) $(LAYOUT)/6_detail_place.odb \
  $(LAYOUT_TIMING) $(LAYOUT_SHIFT_SDC)

$(LAYOUT_STAMPS)/report_placed.sha: $(LAYOUT)/6_detail_place.odb $(LAYOUT_DONT_USE) $(LAYOUT_SRAM_LIBS) FORCE
	$(call stamp,$(REPORT_INPUTS),$(LAYOUT_ENV))

$(LAYOUT)/placed_timing.rpt $(LAYOUT)/congestion.rpt &: $(LAYOUT_STAMPS)/report_placed.sha
	$(call layout_step,report_placed,$(LAYOUT_ENV) $(PNR) flow/report_placed.tcl)
	@grep -h 'GRT-9012\|GRT-0115\|Percentage drop\|^Net ' $(LAYOUT)/logs/report_placed.log || true
	@head -3 $(LAYOUT)/placed_timing.rpt

$(LAYOUT)/placed_timing_shift.rpt: $(LAYOUT_STAMPS)/report_placed.sha
	$(call layout_step,report_placed_shift,$(LAYOUT_ENV) PLACED_MODE=shift $(PNR) flow/report_placed.tcl)
	@head -3 $@

# pictures of the placed block, from its DEF
$(LAYOUT_STAMPS)/picture.sha: $(LAYOUT)/6_detail_place.def FORCE
	$(call stamp,flow/picture.tcl $(LAYOUT_SETTINGS) $(LAYOUT)/6_detail_place.def $(LAYOUT_KIT) $(LAYOUT_SRAM_LEFS),$(LAYOUT))

$(LAYOUT)/placed.png $(LAYOUT)/placed_small.png &: $(LAYOUT_STAMPS)/picture.sha
	$(call layout_step,picture,SAFT_BUILD=$(LAYOUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture.tcl)

check-floorplan: $(LAYOUT)/6_detail_place.def
	SAFT_BUILD=$(LAYOUT) $(PYTHON) scripts/check_floorplan.py $<

# Every check of the flow through global placement must stop it on a broken
# input: a misspelled port and a removed output budget in the constraints, a
# macro off the manufacturing grid, one in the halo of another, one in the
# notch outside the core, and a cell whose keep-alive supply pin no rule
# connects.
CI_PLACE := $(LAYOUT)/ci

# $(call ci_place_case,NAME,OVERRIDE,MESSAGE) runs the flow on one broken input, which must stop it with the message
define ci_place_case
	@status=0; $(MAKE) --no-print-directory ci-place LAYOUT=$(CI_PLACE)/$(1) $(2) > $(CI_PLACE)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "ci-place-test: $(1) passed the flow"; exit 1; fi; \
	grep -E -q '$(3)' $(CI_PLACE)/$(1)/logs/*.log || \
	  { tail -20 $(CI_PLACE)/$(1).log; echo "ci-place-test: $(1) failed without '$(3)'"; exit 1; }; \
	echo "ci-place-test: $(1) stopped at $$(ls -t $(CI_PLACE)/$(1)/logs | head -1 | sed 's/\.log$$//'):" \
	  "$$(grep -E -h -o '$(3)' $(CI_PLACE)/$(1)/logs/*.log | head -1)"
endef

ci-place-test: $(LAYOUT)/floorplan_plan.tcl $(LAYOUT_NETLIST)
	rm -rf $(CI_PLACE)
	mkdir -p $(CI_PLACE)/inputs
	sed 's/{cmd_valid cmd_data/{cmd_vaild cmd_data/' $(LAYOUT_SDC) > $(CI_PLACE)/inputs/unmatched.sdc
	grep -v 'voxel_outputs' $(LAYOUT_SDC) > $(CI_PLACE)/inputs/unconstrained.sdc
	awk '$$1 == "{u_trace1" && $$2 ~ /^sky130_sram/ { $$3 = sprintf("%.3f", $$3 + 0.002); $$0 = "  " $$0 } 1' \
	  $(LAYOUT)/floorplan_plan.tcl > $(CI_PLACE)/inputs/off_grid.tcl
	awk '$$1 == "{u_curve1" && $$2 ~ /^sky130_sram/ { $$3 = "510.000"; $$0 = "  " $$0 } 1' \
	  $(LAYOUT)/floorplan_plan.tcl > $(CI_PLACE)/inputs/overlap.tcl
	awk '$$1 == "{u_trace0" && $$2 ~ /^sky130_sram/ { $$4 = "300.000"; $$0 = "  " $$0 } 1' \
	  $(LAYOUT)/floorplan_plan.tcl > $(CI_PLACE)/inputs/outside.tcl
	awk '!done && $$1 == "sky130_fd_sc_hd__buf_2" { $$1 = "sky130_fd_sc_hd__lpflow_clkbufkapwr_1"; $$0 = "  " $$0; done = 1 } 1' \
	  $(LAYOUT_NETLIST) > $(CI_PLACE)/inputs/supply.v
	$(call ci_place_case,unmatched,LAYOUT_SDC=$(CI_PLACE)/inputs/unmatched.sdc,read_sdc: 1 names or lists in .* match nothing)
	$(call ci_place_case,unconstrained,LAYOUT_SDC=$(CI_PLACE)/inputs/unconstrained.sdc,check_setup: .* unconstrained)
	$(call ci_place_case,off_grid,LAYOUT_PLAN=$(CI_PLACE)/inputs/off_grid.tcl,u_trace1.u_macro is off the 5 dbu grid)
	$(call ci_place_case,overlap,LAYOUT_PLAN=$(CI_PLACE)/inputs/overlap.tcl,u_curve0.u_macro overlaps u_curve1.u_macro or its halo)
	$(call ci_place_case,outside,LAYOUT_PLAN=$(CI_PLACE)/inputs/outside.tcl,u_trace0.u_macro lies outside the core)
	$(call ci_place_case,supply,LAYOUT_NETLIST=$(CI_PLACE)/inputs/supply.v,supply: 1 supply pins on no supply net)
	@echo "ci-place-test: every broken input stopped the flow as expected"
