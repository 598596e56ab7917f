ifndef BACKEND_SETTINGS
$(error flow/views.mk needs the variables of flow/backend.mk: include it after that file)
endif

# the views are of the block's layout, unless VIEWS_BUILD names another
VIEWS_BUILD ?= build/layout
VIEWS ?= build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_CHECKS := $(VIEWS)/checks
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_EXTRACT_ss_100C_1v60 := slow
VIEWS_EXTRACT_tt_025C_1v80 := typical
VIEWS_EXTRACT_ff_n40C_1v95 := fast
VIEWS_MODES := func shift
VIEWS_ENV = SAFT_BUILD=$(VIEWS_BUILD) SAFT_VIEWS=$(VIEWS) SAFT_SDC=$(LAYOUT_SDC) SAFT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) $(GRADE_VARS)
VIEWS_SCRIPT = flow/views.tcl flow/checks.tcl flow/backend_settings.tcl $(LAYOUT_SETTINGS)
VIEWS_LAYOUT = $(VIEWS_BUILD)/10_finish.odb
VIEWS_SDC = $(VIEWS)/$(TOP)_views.sdc
VIEWS_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEWS_OBSTRUCTED := li1 met1 met2 met3 met4
VIEWS_SRAM_LIBS = $(foreach sram,$(LAYOUT_SRAMS),$(VIEWS_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
VIEWS_SRAM_LEFS = $(foreach sram,$(LAYOUT_SRAMS),$(VIEWS_BUILD)/lef/$(sram).lef)
VIEWS_LEFS = $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS_SRAM_LEFS)
VIEWS_MACROS := sky130_sram_
VIEWS_SCAN_ENABLE := $(shell sed -n 's/^set scan_enable_port \([a-z_]*\)$$/\1/p' flow/settings.tcl)
VIEWS_SCAN_CHAINS := $(shell sed -n 's/^set scan_chains \([0-9]*\)$$/\1/p' flow/settings.tcl)
VIEWS_SCAN_CLOCKS := $(shell sed -n 's/^set chain_clocks {\(.*\)}$$/\1/p' flow/settings.tcl)

# speed grades of the hand-off constraints, each with its sign-off configuration
VIEWS_GRADES := 80mhz 100mhz
VIEWS_GRADE_CONFIG_80mhz := signoff/$(TOP).toml
VIEWS_GRADE_CONFIG_100mhz := signoff/$(TOP)_100mhz.toml
$(foreach grade,$(VIEWS_GRADES),$(eval VIEWS_GRADE_VARS_$(grade) := \
  $(shell $(PYTHON) scripts/grade_vars.py $(VIEWS_GRADE_CONFIG_$(grade)) || echo GRADE_ERROR)))
ifneq ($(filter GRADE_ERROR,$(foreach grade,$(VIEWS_GRADES),$(VIEWS_GRADE_VARS_$(grade)))),)
$(error no speed grade variables in $(foreach grade,$(VIEWS_GRADES),$(VIEWS_GRADE_CONFIG_$(grade))))
endif
VIEWS_SDCS = $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(grade)_$(mode).sdc))

# $(call views_grade_value,GRADE,NAME) is one variable of the grade
views_grade_value = $(patsubst $(2)=%,%,$(filter $(2)=%,$(VIEWS_GRADE_VARS_$(1))))

# the periods and bounds that each mode's constraints must carry, from the grade's variables
views_grade_check_func = --clock core_clk=$(call views_grade_value,$(1),SAFT_CORE_PERIOD_NS) \
  adc_clk=$(call views_grade_value,$(1),SAFT_ADC_PERIOD_NS) \
  --input-max $(call views_grade_value,$(1),SAFT_SAMPLE_INPUT_NS) $(call views_grade_value,$(1),SAFT_COMMAND_INPUT_NS) \
  --output-max $(call views_grade_value,$(1),SAFT_OUTPUT_NS) --max-delay $(call views_grade_value,$(1),SAFT_CORE_PERIOD_NS)
views_grade_check_shift = --clock core_clk=$(call views_grade_value,$(1),SAFT_SHIFT_PERIOD_NS) \
  adc_clk=$(call views_grade_value,$(1),SAFT_SHIFT_PERIOD_NS) --input-max $(call views_grade_value,$(1),SAFT_TESTER_NS) \
  --output-max $(call views_grade_value,$(1),SAFT_TESTER_NS) --max-delay $(call views_grade_value,$(1),SAFT_CORE_PERIOD_NS)

VIEWS_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pins.lef \
  $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS)/$(TOP)_notch_pins.txt $(VIEWS)/$(TOP)_cells.rst \
  $(VIEWS)/$(TOP)_scan_chains.txt

# each view and the checks that judge it, as VIEW:REPORT
VIEWS_JUDGED = $(TOP).gds:gds $(TOP).lef:lef $(TOP).v:netlists $(TOP).pg.v:netlists \
  $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib:liberty $(TOP)_$(corner).lib:models \
    $(TOP)_$(corner).lib:wrapper_$(corner) $(TOP)_$(corner).spef:timing_$(corner)) \
  $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(TOP)_$(grade)_$(mode).sdc:constraints_$(grade)_$(mode) \
    $(TOP)_$(grade)_$(mode).sdc:grade_$(grade)_$(mode))) \
  $(TOP)_notch_pins.txt:notch_pins $(TOP)_cells.rst:cells $(TOP)_scan_chains.txt:scan_chains
VIEWS_REPORTS = $(sort $(foreach pair,$(VIEWS_JUDGED),$(VIEWS_CHECKS)/$(lastword $(subst :, ,$(pair))).rpt))

.PHONY: views views-test

# every report must end in a summary with no failure
views: $(VIEWS_FILES) $(VIEWS_REPORTS)
	@for pair in $(VIEWS_JUDGED); do \
	  view=$${pair%%:*}; report=$(VIEWS_CHECKS)/$${pair#*:}.rpt; \
	  summary=$$(tail -n 1 $$report); \
	  printf '%-26s %-28s %s\n' $$view $${report##*/} "$$summary"; \
	  [[ $$summary =~ ^views_check\ [A-Za-z_0-9]+:\ [1-9][0-9]*\ passed,\ 0\ failed ]] || \
	    { echo "views: $$report does not end in a clean summary"; exit 1; }; \
	done | tee $(VIEWS_CHECKS)/summary.txt

# $(call views_step,NAME,COMMAND) runs a step with its log and adds its run time to times.txt
define views_step
	@mkdir -p $(VIEWS)/logs $(VIEWS_CHECKS)
	@start=$$(date +%s%N); \
	$(2) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(VIEWS)/times.txt; \
	echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s, log in $(VIEWS)/logs/$(1).log"
endef

# $(call views_check,NAME,COMMAND) runs a check that prints its report, which becomes the target
define views_check
	@mkdir -p $(VIEWS)/logs $(VIEWS_CHECKS)
	@start=$$(date +%s%N); \
	$(2) > $@ 2> $(VIEWS)/logs/$(1).log || { cat $@ $(VIEWS)/logs/$(1).log; exit 1; }; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(VIEWS)/times.txt; \
	echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s, $$(tail -n 1 $@)"
endef

# layout and netlist as finished
$(VIEWS_STAMPS)/copies.sha: $(VIEWS_BUILD)/final.gds $(VIEWS_BUILD)/final.v FORCE
	$(call stamp,$(VIEWS_BUILD)/final.gds $(VIEWS_BUILD)/final.v)

$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v &: $(VIEWS_STAMPS)/copies.sha
	cp $(VIEWS_BUILD)/final.gds $(VIEWS)/$(TOP).gds
	cp $(VIEWS_BUILD)/final.v $(VIEWS)/$(TOP).v

# the constraints without their drivers and loads, which the integration supplies
$(VIEWS_STAMPS)/views_sdc.sha: FORCE
	$(call stamp,$(LAYOUT_SDC))

$(VIEWS_SDC): $(VIEWS_STAMPS)/views_sdc.sha
	@grep -q -E '^\s*set_driving_cell\s' $(LAYOUT_SDC) && grep -q -E '^\s*set_load\s' $(LAYOUT_SDC) || \
	  { echo "views: $(LAYOUT_SDC) has no set_driving_cell or no set_load line"; exit 1; }
	grep -v -E '^\s*(set_driving_cell|set_load)\s' $(LAYOUT_SDC) > $@
	@! grep -n -E 'set_driving_cell|set_load' $@ || { echo "views: $@ still sets drivers or loads"; exit 1; }

# abstract with its obstructions on the outline, and the netlist with supply pins
$(VIEWS_STAMPS)/abstract.sha: $(VIEWS_LAYOUT) FORCE
	$(call stamp,$(VIEWS_SCRIPT) $(VIEWS_LAYOUT),$(VIEWS_ENV))

$(VIEWS)/abstract.lef $(VIEWS)/$(TOP).pg.v &: $(VIEWS_STAMPS)/abstract.sha
	$(call views_step,abstract,$(VIEWS_ENV) VIEWS_STEP=abstract $(PNR) flow/views.tcl)

$(VIEWS_STAMPS)/lef.sha: $(VIEWS)/abstract.lef $(VIEWS_BUILD)/final.def FORCE
	$(call stamp,flow/views_lef.py $(VIEWS)/abstract.lef $(VIEWS_BUILD)/final.def,$(VIEWS_OBSTRUCTED))

$(VIEWS)/$(TOP).lef: $(VIEWS_STAMPS)/lef.sha
	$(call views_step,lef,$(PYTHON) flow/views_lef.py --abstract $(VIEWS)/abstract.lef --def $(VIEWS_BUILD)/final.def \
	  --layers $(VIEWS_OBSTRUCTED) --out $@)

# the abstract without the pins' antenna figures, which sign-off holds against the committed one
$(VIEWS_STAMPS)/pins_lef.sha: $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,scripts/abstract_view.py $(VIEWS)/$(TOP).lef)

$(VIEWS)/$(TOP)_pins.lef: $(VIEWS_STAMPS)/pins_lef.sha
	$(call views_step,pins_lef,$(PYTHON) scripts/abstract_view.py --lef $(VIEWS)/$(TOP).lef --out $@)

# pin order beside the notch, as the floorplan placed it
# The order is kept with the sources, and the check below holds it against the layout's own DEF.
VIEWS_NOTCH_PINS ?= flow/notch_pins.txt

$(VIEWS_STAMPS)/notch_pins.sha: FORCE
	$(call stamp,$(VIEWS_NOTCH_PINS))

$(VIEWS)/$(TOP)_notch_pins.txt: $(VIEWS_STAMPS)/notch_pins.sha
	cp $(VIEWS_NOTCH_PINS) $@

# cell-list report of the build, with the approved list that synthesis took
$(VIEWS_STAMPS)/cells.sha: $(CELLLIST)/report.rst FORCE
	$(call stamp,$(CELLLIST)/report.rst)

$(VIEWS)/$(TOP)_cells.rst: $(VIEWS_STAMPS)/cells.sha
	cp $(CELLLIST)/report.rst $@

# scan chains traced in the routed layout
$(VIEWS_STAMPS)/scan_chains.sha: $(VIEWS_BUILD)/final.def FORCE
	$(call stamp,scripts/scan_chains.py $(VIEWS_BUILD)/final.def $(VIEWS_LEFS),$(VIEWS_SCAN_ENABLE))

$(VIEWS)/$(TOP)_scan_chains.txt: $(VIEWS_STAMPS)/scan_chains.sha
	$(call views_step,scan_chains,$(PYTHON) scripts/scan_chains.py --def $(VIEWS_BUILD)/final.def --lef $(VIEWS_LEFS) \
	  --scan-enable $(VIEWS_SCAN_ENABLE) --out $@)
	@head -n 1 $(VIEWS)/logs/scan_chains.log

# parasitics of each corner, extracted as sign-off extracts them, then the
# timing model of that corner
define views_corner
$(VIEWS_STAMPS)/spef_$(1).sha: $(VIEWS_BUILD)/final.def FORCE
	$$(call stamp,flow/extract.tcl $(LAYOUT_SETTINGS) $$(VIEWS_BUILD)/final.def $$(VIEWS_SRAM_LEFS) \
	  $$(VIEWS_RULES).$$(VIEWS_RC_$(1)).calibre,$$(VIEWS_EXTRACT_$(1)))

$(VIEWS)/$(TOP)_$(1).spef: $(VIEWS_STAMPS)/spef_$(1).sha
	$$(call views_step,spef_$(1),SAFT_BUILD=$$(VIEWS_BUILD) SAFT_EXTRACT_DEF=$$(VIEWS_BUILD)/final.def SAFT_EXTRACT_CORNER=$$(VIEWS_EXTRACT_$(1)) \
	  SAFT_EXTRACT_SPEF=$$@ $$(OPENROAD) flow/extract.tcl)

$(VIEWS_STAMPS)/corner_$(1).sha: $(VIEWS_LAYOUT) $(VIEWS_SDC) $(VIEWS_SRAM_LIBS) $(VIEWS)/$(TOP)_$(1).spef FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS_LAYOUT) $$(VIEWS_SDC) $$(SIGNOFF_HOME)/sdc.tcl $$(VIEWS_SRAM_LIBS) \
	  $$(call VIEWS_CELL_LIB,$(1)) $(VIEWS)/$(TOP)_$(1).spef,$$(VIEWS_ENV) $(1))

$(VIEWS)/$(TOP)_$(1).lib $(VIEWS_CHECKS)/timing_$(1).rpt $(VIEWS_CHECKS)/boundary_$(1).tcl \
  $(VIEWS_CHECKS)/views_$(1).sdc &: $(VIEWS_STAMPS)/corner_$(1).sha
	$$(call views_step,corner_$(1),$$(VIEWS_ENV) VIEWS_STEP=corner VIEWS_CORNER=$(1) $$(PNR) flow/views.tcl)
	@sed -n '/^  setup/p' $(VIEWS_CHECKS)/timing_$(1).rpt
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# constraints of each grade and mode, written out after the tree at every corner, then read back
# $(call views_mode,GRADE,MODE,SDC)
define views_mode
$(VIEWS_STAMPS)/constraints_$(1)_$(2).sha: $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_SRAM_LIBS) FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS_LAYOUT) $$(VIEWS_SPEFS) $(3) $$(SIGNOFF_HOME)/sdc.tcl $$(VIEWS_SRAM_LIBS) \
	  $$(foreach corner,$$(VIEWS_CORNERS),$$(call VIEWS_CELL_LIB,$$(corner))),$$(VIEWS_ENV) $$(VIEWS_GRADE_VARS_$(1)) $(1) $(2))

$(VIEWS)/$(TOP)_$(1)_$(2).sdc $(VIEWS_CHECKS)/constraints_$(1)_$(2).tcl &: $(VIEWS_STAMPS)/constraints_$(1)_$(2).sha
	$$(call views_step,constraints_$(1)_$(2),$$(VIEWS_ENV) $$(VIEWS_GRADE_VARS_$(1)) VIEWS_STEP=constraints VIEWS_GRADE=$(1) \
	  VIEWS_MODE=$(2) $$(PNR) flow/views.tcl)

$(VIEWS_STAMPS)/constraints_check_$(1)_$(2).sha: $(VIEWS)/$(TOP)_$(1)_$(2).sdc FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS)/$$(TOP)_$(1)_$(2).sdc $$(VIEWS_CHECKS)/constraints_$(1)_$(2).tcl,$$(VIEWS_ENV) $(1) $(2))

$(VIEWS_CHECKS)/constraints_$(1)_$(2).rpt: $(VIEWS_STAMPS)/constraints_check_$(1)_$(2).sha
	$$(call views_step,constraints_check_$(1)_$(2),$$(VIEWS_ENV) VIEWS_STEP=constraints_check VIEWS_GRADE=$(1) \
	  VIEWS_MODE=$(2) $$(PNR) flow/views.tcl)

$(VIEWS_STAMPS)/grade_check_$(1)_$(2).sha: $(VIEWS)/$(TOP)_$(1)_$(2).sdc FORCE
	$$(call stamp,flow/views_check.py $$(VIEWS)/$$(TOP)_$(1)_$(2).sdc,$$(call views_grade_check_$(2),$(1)))

$(VIEWS_CHECKS)/grade_$(1)_$(2).rpt: $(VIEWS_STAMPS)/grade_check_$(1)_$(2).sha
	$$(call views_check,grade_check_$(1)_$(2),$$(PYTHON) flow/views_check.py grade --sdc $$(VIEWS)/$$(TOP)_$(1)_$(2).sdc \
	  --config $$(VIEWS_GRADE_CONFIG_$(1)) $$(call views_grade_check_$(2),$(1)))
endef
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_mode,$(grade),func,$(LAYOUT_SDC))))
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_mode,$(grade),shift,$(LAYOUT_SHIFT_SDC))))

# the abstract and the layout against the DEF, and the models read back by the open tool
$(VIEWS_STAMPS)/lef_check.sha: $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).lef $(VIEWS_BUILD)/final.def,$(VIEWS_OBSTRUCTED))

$(VIEWS_CHECKS)/lef.rpt: $(VIEWS_STAMPS)/lef_check.sha
	$(call views_check,lef_check,$(PYTHON) flow/views_check.py lef --lef $(VIEWS)/$(TOP).lef --def $(VIEWS_BUILD)/final.def \
	  --top $(TOP) --pin-layers met2 met3 --supply-layers met4 --obstructed $(VIEWS_OBSTRUCTED) --free-layers met5)

$(VIEWS_STAMPS)/notch_check.sha: $(VIEWS)/$(TOP)_notch_pins.txt $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP)_notch_pins.txt $(VIEWS)/$(TOP).lef $(VIEWS_BUILD)/final.def)

$(VIEWS_CHECKS)/notch_pins.rpt: $(VIEWS_STAMPS)/notch_check.sha
	$(call views_check,notch_check,$(PYTHON) flow/views_check.py notch --pins $(VIEWS)/$(TOP)_notch_pins.txt \
	  --def $(VIEWS_BUILD)/final.def --lef $(VIEWS)/$(TOP).lef --top $(TOP))

$(VIEWS_STAMPS)/gds_check.sha: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS_BUILD)/final.def \
	  $(LAYOUT_PLATFORM)/sky130hd.lyt)

$(VIEWS_CHECKS)/gds.rpt: $(VIEWS_STAMPS)/gds_check.sha
	$(call views_check,gds_check,$(GDS_PYTHON) flow/views_check.py gds --gds $(VIEWS)/$(TOP).gds --lef $(VIEWS)/$(TOP).lef \
	  --def $(VIEWS_BUILD)/final.def --tech $(LAYOUT_PLATFORM)/sky130hd.lyt --top $(TOP))

$(VIEWS_STAMPS)/netlists_check.sha: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v)

$(VIEWS_CHECKS)/netlists.rpt: $(VIEWS_STAMPS)/netlists_check.sha
	$(call views_check,netlists_check,$(PYTHON) flow/views_check.py netlists --netlist $(VIEWS)/$(TOP).v \
	  --supplied $(VIEWS)/$(TOP).pg.v --top $(TOP) --physical '__(tapvpwrvgnd|fill|decap)_')

$(VIEWS_STAMPS)/cells_check.sha: $(VIEWS)/$(TOP)_cells.rst $(APPROVED) $(VIEWS)/$(TOP).v FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP)_cells.rst $(APPROVED) $(DONT_USE) $(SC_LIB) $(SC_LEF) \
	  $(VIEWS)/$(TOP).v,$(VIEWS_MACROS))

$(VIEWS_CHECKS)/cells.rpt: $(VIEWS_STAMPS)/cells_check.sha
	$(call views_check,cells_check,$(PYTHON) flow/views_check.py cells --report $(VIEWS)/$(TOP)_cells.rst \
	  --approved $(APPROVED) --dont-use $(DONT_USE) --liberty $(SC_LIB) --lef $(SC_LEF) --netlist $(VIEWS)/$(TOP).v \
	  --top $(TOP) --macros $(VIEWS_MACROS))

$(VIEWS_STAMPS)/scan_check.sha: $(VIEWS)/$(TOP)_scan_chains.txt $(VIEWS_BUILD)/chains.txt FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP)_scan_chains.txt $(VIEWS_BUILD)/final.def $(VIEWS_LEFS) \
	  $(VIEWS_BUILD)/chains.txt,$(VIEWS_SCAN_CHAINS) $(VIEWS_SCAN_CLOCKS))

$(VIEWS_CHECKS)/scan_chains.rpt: $(VIEWS_STAMPS)/scan_check.sha
	$(call views_check,scan_chains_check,$(PYTHON) flow/views_check.py scan --chains $(VIEWS)/$(TOP)_scan_chains.txt \
	  --def $(VIEWS_BUILD)/final.def --lef $(VIEWS_LEFS) --count $(VIEWS_SCAN_CHAINS) --clocks $(VIEWS_SCAN_CLOCKS) \
	  --stitched $(VIEWS_BUILD)/chains.txt)

$(VIEWS_STAMPS)/liberty_check.sha: $(VIEWS_LIBS) $(VIEWS)/$(TOP).v FORCE
	$(call stamp,$(VIEWS_SCRIPT) $(VIEWS_LIBS) $(VIEWS)/$(TOP).v $(LAYOUT_KIT) $(VIEWS_SRAM_LEFS),$(VIEWS_ENV))

$(VIEWS_CHECKS)/liberty.rpt: $(VIEWS_STAMPS)/liberty_check.sha
	$(call views_step,liberty_check,$(VIEWS_ENV) VIEWS_STEP=liberty $(OPENROAD) flow/views.tcl)

# the fast model must time every clock-to-output arc faster than the slow one
$(VIEWS_STAMPS)/models_check.sha: $(VIEWS_LIBS) FORCE
	$(call stamp,flow/views_check.py $(VIEWS_LIBS),$(VIEWS_CORNERS))

$(VIEWS_CHECKS)/models.rpt: $(VIEWS_STAMPS)/models_check.sha
	$(call views_check,models_check,$(PYTHON) flow/views_check.py models --libs $(VIEWS_LIBS) \
	  --corners $(VIEWS_CORNERS) --top $(TOP))

# the block by its model and abstract in a wrapper, timed at each corner
$(VIEWS_STAMPS)/wrapper.sha: $(VIEWS)/$(TOP).v FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).v,$(TOP))

$(VIEWS_CHECKS)/$(TOP)_wrapper.v: $(VIEWS_STAMPS)/wrapper.sha
	@mkdir -p $(VIEWS_CHECKS)
	$(PYTHON) flow/views_check.py wrapper --netlist $(VIEWS)/$(TOP).v --top $(TOP) --wrapper $(TOP)_wrapper --out $@

define views_wrapper
$(VIEWS_STAMPS)/wrapper_$(1).sha: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_$(1).lib $(VIEWS_CHECKS)/$(TOP)_wrapper.v FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS)/$$(TOP).lef $$(VIEWS)/$$(TOP)_$(1).lib $$(VIEWS_CHECKS)/$$(TOP)_wrapper.v \
	  $$(VIEWS_CHECKS)/boundary_$(1).tcl $$(VIEWS_CHECKS)/views_$(1).sdc,$$(VIEWS_ENV) $(1))

$(VIEWS_CHECKS)/wrapper_$(1).rpt: $(VIEWS_STAMPS)/wrapper_$(1).sha
	$$(call views_step,wrapper_$(1),$$(VIEWS_ENV) VIEWS_STEP=wrapper VIEWS_CORNER=$(1) $$(OPENROAD) flow/views.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_wrapper,$(corner))))

# each new check must reject a broken copy of its input
VIEWS_BAD := $(VIEWS)/bad

# $(call views_bad,NAME,COMMAND,TEXT) expects COMMAND to fail with TEXT in its output
define views_bad
	@status=0; $(2) > $(VIEWS_BAD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then cat $(VIEWS_BAD)/$(1).log; echo "views-test: $(1) passed a broken input"; exit 1; fi; \
	grep -q -F -- '$(3)' $(VIEWS_BAD)/$(1).log || \
	  { cat $(VIEWS_BAD)/$(1).log; echo "views-test: $(1) failed without '$(3)'"; exit 1; }; \
	echo "views-test: $(1) failed as expected: $$(grep -m 1 -F -- '$(3)' $(VIEWS_BAD)/$(1).log | sed 's/^ *//')"
endef

views-test: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS_LIBS) $(VIEWS)/$(TOP)_notch_pins.txt $(VIEWS)/$(TOP)_cells.rst \
    $(VIEWS)/$(TOP)_scan_chains.txt $(VIEWS)/$(TOP)_80mhz_func.sdc $(APPROVED)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
# the first notch pin moved half a micron into the notch
	@first=$$(awk '!/^#/ { print $$2; exit }' $(VIEWS)/$(TOP)_notch_pins.txt); \
	awk -v pin="$$first" '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 += 0.5; $$3 += 0.5; $$4 += 0.5; $$5 += 0.5; inside = 0 } { print }' \
	  $(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/notch_pin.lef
	$(call views_bad,lef,$(PYTHON) flow/views_check.py lef --lef $(VIEWS_BAD)/notch_pin.lef --def $(VIEWS_BUILD)/final.def \
	  --top $(TOP) --pin-layers met2 met3 --supply-layers met4 --obstructed $(VIEWS_OBSTRUCTED) \
	  --free-layers met5,FAIL  pin shapes inside the outline)
# the second and third notch pins listed in each other's turn
	@awk '!/^#/ && $$1 == 1 { held = $$0; next } { print } !/^#/ && $$1 == 2 { print held }' \
	  $(VIEWS)/$(TOP)_notch_pins.txt | awk '!/^#/ { $$1 = order++ } { print }' > $(VIEWS_BAD)/notch_pins.txt
	$(call views_bad,notch,$(PYTHON) flow/views_check.py notch --pins $(VIEWS_BAD)/notch_pins.txt \
	  --def $(VIEWS_BUILD)/final.def --lef $(VIEWS)/$(TOP).lef --top $(TOP),in order outward from the inner corner)
# the slow model under the fast model's name and conditions
	@slow=$(TOP)_$(firstword $(VIEWS_CORNERS)); fast=$(TOP)_$(lastword $(VIEWS_CORNERS)); \
	temperature=$$(sed -n 's/^ *nom_temperature : \(.*\);/\1/p' $(VIEWS)/$$fast.lib); \
	voltage=$$(sed -n 's/^ *nom_voltage : \(.*\);/\1/p' $(VIEWS)/$$fast.lib); \
	sed -e "s/$$slow/$$fast/" -e "s/nom_temperature : .*;/nom_temperature : $$temperature;/" \
	  -e "s/nom_voltage : .*;/nom_voltage : $$voltage;/" $(VIEWS)/$$slow.lib > $(VIEWS_BAD)/slow_as_fast.lib
	$(call views_bad,models,$(PYTHON) flow/views_check.py models --corners $(VIEWS_CORNERS) --top $(TOP) \
	  --libs $(wordlist 1,$(words $(wordlist 2,9,$(VIEWS_LIBS))),$(VIEWS_LIBS)) \
	  $(VIEWS_BAD)/slow_as_fast.lib,FAIL  every clock-to-output delay falls)
# one removed cell left out of the report
	@grep -v "^$$(head -n 1 $(DONT_USE)) " $(VIEWS)/$(TOP)_cells.rst > $(VIEWS_BAD)/cells.rst
	$(call views_bad,cells,$(PYTHON) flow/views_check.py cells --report $(VIEWS_BAD)/cells.rst --approved $(APPROVED) \
	  --dont-use $(DONT_USE) --liberty $(SC_LIB) --lef $(SC_LEF) --netlist $(VIEWS)/$(TOP).v --top $(TOP) \
	  --macros $(VIEWS_MACROS),FAIL  removed cells equal)
# the first SCD of the DEF's nets cut from its chain
	@awk '/^NETS / { nets = 1 } nets && !done && match($$0, /\( [^ ()]+ SCD \) /) { \
	  print "views-test: cut" substr($$0, RSTART + 1, RLENGTH - 3) > "$(VIEWS_BAD)/cut.txt"; \
	  $$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	  $(VIEWS_BUILD)/final.def > $(VIEWS_BAD)/cut_chain.def
	@cat $(VIEWS_BAD)/cut.txt
	$(call views_bad,scan_chains,$(PYTHON) scripts/scan_chains.py --def $(VIEWS_BAD)/cut_chain.def --lef $(VIEWS_LEFS) \
	  --scan-enable $(VIEWS_SCAN_ENABLE) --out $(VIEWS_BAD)/scan_chains.txt,are on no chain from an input port)
	$(call views_bad,scan_chains_check,$(PYTHON) flow/views_check.py scan --chains $(VIEWS_BAD)/scan_chains.txt \
	  --def $(VIEWS_BAD)/cut_chain.def --lef $(VIEWS_LEFS) --count $(VIEWS_SCAN_CHAINS) \
	  --clocks $(VIEWS_SCAN_CLOCKS),FAIL  lengths sum to the scan flop count)
# the first two flops of the last chain listed in each other's place in the flow's stitch list
	@last=$$(awk '!/^#/ { chain = $$1 } END { print chain }' $(VIEWS_BUILD)/chains.txt); \
	awk -v chain=$$last 'NR == FNR { if (!/^#/ && $$1 == chain && $$2 < 2) name[$$2] = $$3; next } \
	  !/^#/ && $$1 == chain && $$2 < 2 { $$3 = name[1 - $$2] } { print }' \
	  $(VIEWS_BUILD)/chains.txt $(VIEWS_BUILD)/chains.txt > $(VIEWS_BAD)/swapped_chains.txt
	$(call views_bad,scan_stitched,$(PYTHON) flow/views_check.py scan --chains $(VIEWS)/$(TOP)_scan_chains.txt \
	  --def $(VIEWS_BUILD)/final.def --lef $(VIEWS_LEFS) --count $(VIEWS_SCAN_CHAINS) --clocks $(VIEWS_SCAN_CLOCKS) \
	  --stitched $(VIEWS_BAD)/swapped_chains.txt,FAIL  each flop in its stitched place)
# the 80 MHz functional constraints judged by the 100 MHz grade's values
	$(call views_bad,grade,$(PYTHON) flow/views_check.py grade --sdc $(VIEWS)/$(TOP)_80mhz_func.sdc \
	  --config $(VIEWS_GRADE_CONFIG_100mhz) $(call views_grade_check_func,100mhz),FAIL  core_clk period)
	@echo "views-test: every check rejected its broken input"

# the chip's view: the built abstract equals release 1.1's but for its antenna
# figures, which follow the routing of the port nets
ABSTRACT_COMMITTED := abstract/saft.lef
.PHONY: abstract-check abstract-check-test
abstract-check: $(VIEWS)/$(TOP).lef
	$(PYTHON) scripts/abstract_check.py $(ABSTRACT_COMMITTED) $<

# the check must fail on an abstract with one pin moved by a site
abstract-check-test: $(VIEWS)/$(TOP).lef
	@mkdir -p $(VIEWS)/abstract_test
	@awk '!done && /^    PORT/ { port = 1 } port && !done && /RECT/ { $$2 = sprintf("%.2f", $$2 + 0.46); $$4 = sprintf("%.2f", $$4 + 0.46); done = 1; $$0 = "        " $$0 } 1' \
	  $< > $(VIEWS)/abstract_test/moved.lef
	@! cmp -s $< $(VIEWS)/abstract_test/moved.lef || { echo "abstract-check-test: no pin was moved"; exit 1; }
	@status=0; $(PYTHON) scripts/abstract_check.py $(ABSTRACT_COMMITTED) $(VIEWS)/abstract_test/moved.lef \
	  > $(VIEWS)/abstract_test/moved.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "abstract-check-test: a moved pin passed"; exit 1; fi
	@echo "abstract-check-test: the moved pin failed the check"

# the committed view without antenna figures, written again from the committed abstract
ABSTRACT_VIEW := abstract/$(TOP)_pins.lef
ABSTRACT_VIEW_DIR := $(VIEWS)/abstract_view
.PHONY: abstract-view abstract-view-check abstract-view-test
abstract-view:
	$(PYTHON) scripts/abstract_view.py --lef $(ABSTRACT_COMMITTED) --out $(ABSTRACT_VIEW)

abstract-view-check:
	@mkdir -p $(ABSTRACT_VIEW_DIR)
	@$(PYTHON) scripts/abstract_view.py --lef $(ABSTRACT_COMMITTED) --out $(ABSTRACT_VIEW_DIR)/$(TOP)_pins.lef
	@cmp $(ABSTRACT_VIEW) $(ABSTRACT_VIEW_DIR)/$(TOP)_pins.lef || \
	  { echo "abstract-view-check: $(ABSTRACT_VIEW) is not the view of $(ABSTRACT_COMMITTED), run make abstract-view"; exit 1; }
	@echo "abstract-view-check: $(ABSTRACT_VIEW) is the view of $(ABSTRACT_COMMITTED)"

# the script must refuse an abstract whose first pin has lost its PORT
abstract-view-test:
	@mkdir -p $(ABSTRACT_VIEW_DIR) && rm -f $(ABSTRACT_VIEW_DIR)/no_port_pins.lef
	@awk '!done && /^ *PORT *$$/ { skip = 1 } skip { if (/^ *END *$$/) { skip = 0; done = 1 } next } { print }' \
	  $(ABSTRACT_COMMITTED) > $(ABSTRACT_VIEW_DIR)/no_port.lef
	@! cmp -s $(ABSTRACT_COMMITTED) $(ABSTRACT_VIEW_DIR)/no_port.lef || { echo "abstract-view-test: no PORT was removed"; exit 1; }
	@status=0; $(PYTHON) scripts/abstract_view.py --lef $(ABSTRACT_VIEW_DIR)/no_port.lef \
	  --out $(ABSTRACT_VIEW_DIR)/no_port_pins.lef > $(ABSTRACT_VIEW_DIR)/no_port.log 2>&1 || status=$$?; \
	cat $(ABSTRACT_VIEW_DIR)/no_port.log; \
	if [ $$status -ne 1 ]; then echo "abstract-view-test: expected exit 1, got $$status"; exit 1; fi; \
	grep -q 'has no PORT' $(ABSTRACT_VIEW_DIR)/no_port.log || { echo "abstract-view-test: the refusal does not name the pin"; exit 1; }; \
	test ! -e $(ABSTRACT_VIEW_DIR)/no_port_pins.lef || { echo "abstract-view-test: a view was written"; exit 1; }
	@echo "abstract-view-test: the abstract without a PORT was refused"

# tables of the integration notes, from the views and clock reports of the build
INTEGRATION_FIGURES := doc/integration_figures.rst
INTEGRATION_BUILD ?= the $(GRADE) build of commit $(shell git describe --always --dirty 2>/dev/null || echo unknown)
INTEGRATION_INPUTS = $(VIEWS)/$(TOP).lef $(VIEWS_BUILD)/clock_slow.rpt $(VIEWS_BUILD)/clock_fast.rpt \
  $(VIEWS)/$(TOP)_scan_chains.txt
INTEGRATION_TEST := $(VIEWS)/integration_test

# $(call integration_figures,SLOW_REPORT,CHAINS,OUT)
integration_figures = $(PYTHON) scripts/integration_figures.py --lef $(VIEWS)/$(TOP).lef \
  --clock ss_100C_1v60=$(1) ff_n40C_1v95=$(VIEWS_BUILD)/clock_fast.rpt --chains $(2) --build "$(INTEGRATION_BUILD)" --out $(3)

.PHONY: integration-figures integration-figures-test
integration-figures: $(INTEGRATION_INPUTS)
	$(call integration_figures,$(VIEWS_BUILD)/clock_slow.rpt,$(VIEWS)/$(TOP)_scan_chains.txt,$(INTEGRATION_FIGURES))

# the generator must stop on a clock report without its register lines, and on a missing chain list
integration-figures-test: $(INTEGRATION_INPUTS)
	@rm -rf $(INTEGRATION_TEST) && mkdir -p $(INTEGRATION_TEST)
	@grep -v ' registers  *mean ' $(VIEWS_BUILD)/clock_slow.rpt > $(INTEGRATION_TEST)/clock_slow.rpt
	@for case in unparsed missing; do \
	  if [ $$case = unparsed ]; then report=$(INTEGRATION_TEST)/clock_slow.rpt; chains=$(VIEWS)/$(TOP)_scan_chains.txt; \
	    expected='lacks its register'; \
	  else report=$(VIEWS_BUILD)/clock_slow.rpt; chains=$(INTEGRATION_TEST)/no_chains.txt; expected='No such file'; fi; \
	  status=0; $(call integration_figures,$$report,$$chains,$(INTEGRATION_TEST)/$$case.rst) \
	    > $(INTEGRATION_TEST)/$$case.log 2>&1 || status=$$?; \
	  cat $(INTEGRATION_TEST)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "integration-figures-test: $$case input gave exit $$status, not 1"; exit 1; fi; \
	  grep -q "$$expected" $(INTEGRATION_TEST)/$$case.log || \
	    { echo "integration-figures-test: $$case input failed without '$$expected'"; exit 1; }; \
	  test ! -e $(INTEGRATION_TEST)/$$case.rst || { echo "integration-figures-test: $$case input wrote tables"; exit 1; }; \
	done
	@echo "integration-figures-test: the unparsed report and the missing chain list both stopped the generator"
