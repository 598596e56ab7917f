ifndef BACKEND_SETTINGS
$(error flow/views.mk needs the variables of flow/backend.mk: include it after that file)
endif

VIEWS ?= build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_CHECKS := $(VIEWS)/checks
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min
VIEWS_MODES := func shift
VIEWS_ENV = SAFT_BUILD=$(LAYOUT) SAFT_VIEWS=$(VIEWS) SAFT_SDC=$(LAYOUT_SDC) SAFT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC)
VIEWS_SCRIPT = flow/views.tcl flow/checks.tcl flow/backend_settings.tcl $(LAYOUT_SETTINGS)
VIEWS_LAYOUT = $(LAYOUT)/10_finish.odb
VIEWS_SDC = $(VIEWS)/$(TOP)_views.sdc
VIEWS_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEWS_OBSTRUCTED := li1 met1 met2 met3 met4

VIEWS_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v $(VIEWS)/$(TOP).lef $(VIEWS_LIBS) \
  $(VIEWS_SPEFS) $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEWS_REPORTS = $(VIEWS_CHECKS)/lef.rpt $(VIEWS_CHECKS)/gds.rpt $(VIEWS_CHECKS)/netlists.rpt $(VIEWS_CHECKS)/liberty.rpt \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECKS)/constraints_$(mode).rpt) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/wrapper_$(corner).rpt)

.PHONY: views

views: $(VIEWS_FILES) $(VIEWS_REPORTS)
	@cat $(VIEWS_REPORTS) | grep -v '^$$'
	@ls -l $(VIEWS_FILES)

# $(call views_step,NAME,COMMAND) runs a step with its log and adds its run time to times.txt
define views_step
	@mkdir -p $(VIEWS)/logs $(VIEWS_CHECKS)
	@start=$$(date +%s%N); \
	$(2) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(VIEWS)/times.txt; \
	echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s, log in $(VIEWS)/logs/$(1).log"
endef

# layout and netlist as finished
$(VIEWS_STAMPS)/copies.sha: $(LAYOUT)/final.gds $(LAYOUT)/final.v FORCE
	$(call stamp,$(LAYOUT)/final.gds $(LAYOUT)/final.v)

$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v &: $(VIEWS_STAMPS)/copies.sha
	cp $(LAYOUT)/final.gds $(VIEWS)/$(TOP).gds
	cp $(LAYOUT)/final.v $(VIEWS)/$(TOP).v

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

$(VIEWS_STAMPS)/lef.sha: $(VIEWS)/abstract.lef $(LAYOUT)/final.def FORCE
	$(call stamp,flow/views_lef.py $(VIEWS)/abstract.lef $(LAYOUT)/final.def,$(VIEWS_OBSTRUCTED))

$(VIEWS)/$(TOP).lef: $(VIEWS_STAMPS)/lef.sha
	$(PYTHON) flow/views_lef.py --abstract $(VIEWS)/abstract.lef --def $(LAYOUT)/final.def \
	  --layers $(VIEWS_OBSTRUCTED) --out $@

# parasitics and timing model of each corner
define views_corner
$(VIEWS_STAMPS)/corner_$(1).sha: $(VIEWS_LAYOUT) $(VIEWS_SDC) $(LAYOUT_SRAM_LIBS) FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS_LAYOUT) $$(VIEWS_SDC) $$(SIGNOFF_HOME)/sdc.tcl $$(LAYOUT_SRAM_LIBS) \
	  $$(call VIEWS_CELL_LIB,$(1)) $$(VIEWS_RULES).$$(VIEWS_RC_$(1)).calibre,$$(VIEWS_ENV) $(1))

$(VIEWS)/$(TOP)_$(1).lib $(VIEWS)/$(TOP)_$(1).spef $(VIEWS_CHECKS)/timing_$(1).rpt $(VIEWS_CHECKS)/boundary_$(1).tcl \
  $(VIEWS_CHECKS)/views_$(1).sdc &: $(VIEWS_STAMPS)/corner_$(1).sha
	$$(call views_step,corner_$(1),$$(VIEWS_ENV) VIEWS_STEP=corner VIEWS_CORNER=$(1) $$(PNR) flow/views.tcl)
	@sed -n '/^  setup/p' $(VIEWS_CHECKS)/timing_$(1).rpt
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# constraints of each mode, written out after the tree at every corner, then read back
define views_mode
$(VIEWS_STAMPS)/constraints_$(1).sha: $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(LAYOUT_SRAM_LIBS) FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS_LAYOUT) $$(VIEWS_SPEFS) $(2) $$(SIGNOFF_HOME)/sdc.tcl $$(LAYOUT_SRAM_LIBS) \
	  $$(foreach corner,$$(VIEWS_CORNERS),$$(call VIEWS_CELL_LIB,$$(corner))),$$(VIEWS_ENV) $(1))

$(VIEWS)/$(TOP)_$(1).sdc $(VIEWS_CHECKS)/constraints_$(1).tcl &: $(VIEWS_STAMPS)/constraints_$(1).sha
	$$(call views_step,constraints_$(1),$$(VIEWS_ENV) VIEWS_STEP=constraints VIEWS_MODE=$(1) $$(PNR) flow/views.tcl)

$(VIEWS_STAMPS)/constraints_check_$(1).sha: $(VIEWS)/$(TOP)_$(1).sdc FORCE
	$$(call stamp,$$(VIEWS_SCRIPT) $$(VIEWS)/$$(TOP)_$(1).sdc $$(VIEWS_CHECKS)/constraints_$(1).tcl,$$(VIEWS_ENV) $(1))

$(VIEWS_CHECKS)/constraints_$(1).rpt: $(VIEWS_STAMPS)/constraints_check_$(1).sha
	$$(call views_step,constraints_check_$(1),$$(VIEWS_ENV) VIEWS_STEP=constraints_check VIEWS_MODE=$(1) $$(PNR) flow/views.tcl)
endef
$(eval $(call views_mode,func,$(LAYOUT_SDC)))
$(eval $(call views_mode,shift,$(LAYOUT_SHIFT_SDC)))

# the abstract and the layout against the DEF, and the models read back by the open tool
$(VIEWS_STAMPS)/lef_check.sha: $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).lef $(LAYOUT)/final.def,$(VIEWS_OBSTRUCTED))

$(VIEWS_CHECKS)/lef.rpt: $(VIEWS_STAMPS)/lef_check.sha
	@mkdir -p $(VIEWS_CHECKS)
	$(PYTHON) flow/views_check.py lef --lef $(VIEWS)/$(TOP).lef --def $(LAYOUT)/final.def --top $(TOP) \
	  --pin-layers met2 met3 --supply-layers met4 --obstructed $(VIEWS_OBSTRUCTED) --free-layers met5 > $@ \
	  || { cat $@; exit 1; }

$(VIEWS_STAMPS)/gds_check.sha: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(LAYOUT)/final.def \
	  $(LAYOUT_PLATFORM)/sky130hd.lyt)

$(VIEWS_CHECKS)/gds.rpt: $(VIEWS_STAMPS)/gds_check.sha
	@mkdir -p $(VIEWS_CHECKS)
	$(GDS_PYTHON) flow/views_check.py gds --gds $(VIEWS)/$(TOP).gds --lef $(VIEWS)/$(TOP).lef \
	  --def $(LAYOUT)/final.def --tech $(LAYOUT_PLATFORM)/sky130hd.lyt --top $(TOP) > $@ || { cat $@; exit 1; }

$(VIEWS_STAMPS)/netlists_check.sha: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v FORCE
	$(call stamp,flow/views_check.py $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v)

$(VIEWS_CHECKS)/netlists.rpt: $(VIEWS_STAMPS)/netlists_check.sha
	@mkdir -p $(VIEWS_CHECKS)
	$(PYTHON) flow/views_check.py netlists --netlist $(VIEWS)/$(TOP).v --supplied $(VIEWS)/$(TOP).pg.v --top $(TOP) \
	  --physical '__(tapvpwrvgnd|fill|decap)_' > $@ || { cat $@; exit 1; }

$(VIEWS_STAMPS)/liberty_check.sha: $(VIEWS_LIBS) $(VIEWS)/$(TOP).v FORCE
	$(call stamp,$(VIEWS_SCRIPT) $(VIEWS_LIBS) $(VIEWS)/$(TOP).v $(LAYOUT_KIT) $(LAYOUT_SRAM_LEFS),$(VIEWS_ENV))

$(VIEWS_CHECKS)/liberty.rpt: $(VIEWS_STAMPS)/liberty_check.sha
	$(call views_step,liberty_check,$(VIEWS_ENV) VIEWS_STEP=liberty $(OPENROAD) flow/views.tcl)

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
