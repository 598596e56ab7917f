ifndef LAYOUT_STAMPS
$(error flow/backend.mk needs the variables of flow/flow.mk: include it after that file)
endif

BACKEND_SETTINGS := $(LAYOUT_SETTINGS) flow/backend_settings.tcl flow/checks.tcl
BACKEND_TIMING = $(LAYOUT_TIMING) $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
EXTRACTION = flow/extract.tcl $(foreach rules,max min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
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
	$(call stamp,flow/cts.tcl flow/clock_local.tcl flow/clock_trunk.tcl $(BACKEND_SETTINGS) $(LAYOUT)/6_detail_place.odb $(LAYOUT)/6_detail_place.def \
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
	$(call stamp,flow/route.tcl $(BACKEND_SETTINGS) $(LAYOUT)/8_global_route.odb $(LAYOUT_PLAN) $(BACKEND_TIMING) \
	  $(EXTRACTION),$(LAYOUT_ENV))

$(LAYOUT)/9_route.odb $(LAYOUT)/9_route.def $(LAYOUT)/route_detail.rpt $(LAYOUT)/route_check.rpt &: $(LAYOUT_STAMPS)/9_route.sha
	$(call layout_step,9_route,$(LAYOUT_ENV) ROUTE_STEP=detail $(PNR) flow/route.tcl)
	@echo "router violations by pass: $$(grep -o 'Number of violations = [0-9]*' $(LAYOUT)/logs/9_route.log | awk '{print $$NF}' | paste -sd ' ')"
	@sed -n '/== routed, extracted wires/,/^$$/p' $(LAYOUT)/route_detail.rpt

# repair of the routed block on the sign-off extraction rules, in up to eco_rounds rounds
ECO_ROUNDS := $(shell seq $(shell sed -n 's/^set eco_rounds \([0-9]*\)$$/\1/p' flow/backend_settings.tcl))
$(LAYOUT_STAMPS)/9_eco.sha: $(LAYOUT)/9_route.odb FORCE
	$(call stamp,flow/eco.tcl $(BACKEND_SETTINGS) $(LAYOUT)/9_route.odb $(LAYOUT)/route_check.rpt \
	  $(BACKEND_TIMING) $(EXTRACTION),$(LAYOUT_ENV))

$(LAYOUT)/9_eco.odb $(LAYOUT)/9_eco.def $(LAYOUT)/eco.rpt $(LAYOUT)/eco_check.rpt &: $(LAYOUT_STAMPS)/9_eco.sha
	$(call layout_step,9_eco,( for round in $(ECO_ROUNDS); do rm -f $(LAYOUT)/eco_again; \
	  $(LAYOUT_ENV) SAFT_ECO_ROUND=$$round $(PNR) flow/eco.tcl || exit 1; test -e $(LAYOUT)/eco_again || exit 0; done; exit 1 ))
	@touch $(LAYOUT)/9_eco.odb $(LAYOUT)/9_eco.def $(LAYOUT)/eco.rpt $(LAYOUT)/eco_check.rpt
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
  $(LAYOUT_SHIFT_SDC) $(EXTRACTION)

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

$(LAYOUT)/routed.png $(LAYOUT)/spares.png &: $(LAYOUT_STAMPS)/routed_picture.sha
	$(call layout_step,routed_picture,SAFT_BUILD=$(LAYOUT) FINISH_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/finish.tcl)

# GDS of the final DEF with the cell and SRAM layouts
$(LAYOUT_STAMPS)/gds.sha: $(LAYOUT)/final.def FORCE
	$(call stamp,flow/gds.py $(LAYOUT)/final.def $(LAYOUT_PLATFORM)/sky130hd.lyt $(GDS_LEFS) $(GDS_LAYOUTS))

$(LAYOUT)/final.gds: $(LAYOUT_STAMPS)/gds.sha
	$(call layout_step,gds,$(GDS_PYTHON) flow/gds.py --def $(LAYOUT)/final.def --top $(TOP) \
	  --tech $(LAYOUT_PLATFORM)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach layout,$(GDS_LAYOUTS),--gds $(layout)) --out $@)
	@tail -1 $(LAYOUT)/logs/gds.log

# clock insertion delay and skew of the routed block, one corner a session
CLOCK_CORNERS := slow fast
.PHONY: clock-report clock-report-test
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT)/clock_$(corner).rpt)

define clock_corner
$(LAYOUT_STAMPS)/clock_$(1).sha: $(LAYOUT)/final.def $(LAYOUT)/10_finish.odb FORCE
	$$(call stamp,flow/extract.tcl flow/clock_report.tcl $$(BACKEND_SETTINGS) $$(LAYOUT)/final.def $$(LAYOUT)/10_finish.odb \
	  $$(BACKEND_TIMING) $$(EXTRACTION),$$(LAYOUT_ENV) $(1))

$(LAYOUT)/clock_$(1).rpt $(LAYOUT)/clock_$(1).spef &: $(LAYOUT_STAMPS)/clock_$(1).sha
	$$(call layout_step,extract_$(1),SAFT_BUILD=$$(LAYOUT) SAFT_EXTRACT_DEF=$$(LAYOUT)/final.def SAFT_EXTRACT_CORNER=$(1) \
	  SAFT_EXTRACT_SPEF=$$(LAYOUT)/clock_$(1).spef $$(OPENROAD) flow/extract.tcl)
	$$(call layout_step,clock_$(1),$$(LAYOUT_ENV) CLOCK_CORNER=$(1) $$(PNR) flow/clock_report.tcl)
	@grep -E '^  [a-z_]+ +[a-z]+ +[0-9]+ (registers|SRAM clock pins)' $$(LAYOUT)/clock_$(1).rpt
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_corner,$(corner))))

# the report must stop on a database without a tree and on a missing SPEF
clock-report-test: $(LAYOUT)/6_detail_place.odb
	@status=0; $(LAYOUT_ENV) CLOCK_DB=$< CLOCK_PARASITICS=placement CLOCK_REPORT=$(LAYOUT)/clock_test.rpt $(PNR) flow/clock_report.tcl \
	  > $(LAYOUT)/logs/clock_test_tree.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'has no clock tree' $(LAYOUT)/logs/clock_test_tree.log; then \
	  echo "clock-report-test: a database without a tree passed"; exit 1; fi
	@status=0; $(LAYOUT_ENV) CLOCK_PARASITICS=$(LAYOUT)/none.spef CLOCK_REPORT=$(LAYOUT)/clock_test.rpt $(PNR) flow/clock_report.tcl \
	  > $(LAYOUT)/logs/clock_test_spef.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'missing parasitics' $(LAYOUT)/logs/clock_test_spef.log; then \
	  echo "clock-report-test: a missing SPEF passed"; exit 1; fi
	@echo "clock-report-test: both bad inputs stopped the report"

# release targets of the clock on the routed block at ss. A missed target
# passes only with its row in signoff/pending.
CLOCK_TARGET_MEAN := 3.5
CLOCK_TARGET_SKEW := 0.30
CLOCK_TARGET_PORT := 0.20
CLOCK_TARGETS = $(PYTHON) scripts/clock_targets.py --mean $(CLOCK_TARGET_MEAN) --skew $(CLOCK_TARGET_SKEW) \
  --port $(CLOCK_TARGET_PORT)
.PHONY: clock-targets clock-targets-test
clock-targets: $(LAYOUT)/clock_slow.rpt
	$(CLOCK_TARGETS) $<

# the check must stop on a report without its figures, and on a miss that no row lists
clock-targets-test: $(LAYOUT)/clock_slow.rpt
	@mkdir -p $(LAYOUT)/clock_targets_test
	@grep -v 'port registers within' $< > $(LAYOUT)/clock_targets_test/unparsed.rpt
	@status=0; $(CLOCK_TARGETS) $(LAYOUT)/clock_targets_test/unparsed.rpt > $(LAYOUT)/clock_targets_test/unparsed.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "clock-targets-test: a report without its port line passed"; exit 1; fi
	@status=0; $(PYTHON) scripts/clock_targets.py --mean 0.1 --skew 0.01 --port 0.01 --pending /dev/null $< \
	  > $(LAYOUT)/clock_targets_test/missed.log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "clock-targets-test: unlisted misses passed"; exit 1; fi
	@echo "clock-targets-test: both bad inputs failed the check"

# the eco stage on a copy of the routed database with one driver downsized
ECO_TEST := $(dir $(LAYOUT))eco-test
.PHONY: eco-test
eco-test: $(LAYOUT)/9_route.odb
	rm -rf $(ECO_TEST)
	mkdir -p $(ECO_TEST)/logs
	cp -r $(LAYOUT)/9_route.odb $(LAYOUT)/route_check.rpt $(LAYOUT)/lib $(LAYOUT)/lef $(ECO_TEST)/
	SAFT_BUILD=$(ECO_TEST) $(PNR) flow/eco_plant.tcl > $(ECO_TEST)/logs/plant.log 2>&1 || { tail $(ECO_TEST)/logs/plant.log; exit 1; }
	@grep '^eco_plant:' $(ECO_TEST)/logs/plant.log
	$(LAYOUT_ENV) SAFT_BUILD=$(ECO_TEST) $(PNR) flow/eco.tcl > $(ECO_TEST)/logs/eco.log 2>&1 || { tail $(ECO_TEST)/logs/eco.log; exit 1; }
	@sed -n '/== routed, before the eco/,/^$$/p;/== after the eco/,/^$$/p' $(ECO_TEST)/eco.rpt
	@grep -q 'cells resized or moved [1-9]\|added [1-9]' $(ECO_TEST)/eco.rpt || { echo "eco-test: the eco changed nothing"; exit 1; }
	@echo "eco-test: the planted miss was found and mended"

# the eco stage again on its own result, which must leave it as it is
.PHONY: eco-test-clean
eco-test-clean: $(LAYOUT)/9_eco.odb
	rm -rf $(ECO_TEST)
	mkdir -p $(ECO_TEST)/logs
	cp -r $(LAYOUT)/eco_check.rpt $(LAYOUT)/lib $(LAYOUT)/lef $(ECO_TEST)/
	cp $(LAYOUT)/9_eco.odb $(ECO_TEST)/9_route.odb
	cp $(LAYOUT)/eco_check.rpt $(ECO_TEST)/route_check.rpt
	$(LAYOUT_ENV) SAFT_BUILD=$(ECO_TEST) $(PNR) flow/eco.tcl > $(ECO_TEST)/logs/eco.log 2>&1 || { tail $(ECO_TEST)/logs/eco.log; exit 1; }
	@sed -n '/== after the eco/,/^$$/p' $(ECO_TEST)/eco.rpt
	@grep -q 'nothing to change' $(ECO_TEST)/eco.rpt || { echo "eco-test-clean: the eco changed its own result"; exit 1; }
	@echo "eco-test-clean: nothing to change"

# the global-routed block timed in a speed grade, by default the build's own: every failing endpoint by unit and
# pipeline stage, the groups that the grade's plan names, and the congestion beside the SRAM banks
GRADE_REPORT ?= $(GRADE)
GRADE_REPORT_DIR = $(LAYOUT)/grade/$(GRADE_REPORT)
.PHONY: grade-report
grade-report: $(LAYOUT)/8_global_route.odb
	$(call layout_step,grade_$(GRADE_REPORT),$(LAYOUT_ENV) \
	  $(shell $(PYTHON) scripts/grade_vars.py signoff/$(GRADE_REPORT).toml) GRADE_OUT=$(GRADE_REPORT_DIR) \
	  $(PNR) flow/grade_report.tcl)
	$(PYTHON) scripts/grade_paths.py $(GRADE_REPORT_DIR)/setup_failing.rpt > $(GRADE_REPORT_DIR)/setup_groups.txt
	$(PYTHON) scripts/grade_congestion.py $(GRADE_REPORT_DIR)/read_clocks.txt $(LAYOUT)/route_congestion.rpt \
	  > $(GRADE_REPORT_DIR)/congestion.txt
	cat $(GRADE_REPORT_DIR)/summary.rpt $(GRADE_REPORT_DIR)/setup_groups.txt $(GRADE_REPORT_DIR)/congestion.txt
