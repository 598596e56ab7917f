SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

ifndef PDK_ROOT
$(error PDK_ROOT must point at the PDK installation)
endif

include tools/tools.mk

# the SDCs source the sign-off helper from the folder above the sign-off command
export SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)

PYTHON ?= python3
TOP := saft
# The six-channel part is built from release 1.4's sources with eco/'s patches applied (build/eco);
# rtl/ and tb/ stay as release 1.4 released them.
DESIGN ?= eco/design.json

# speed grade
# The SDCs read the periods and port budgets from the mode variables of the grade's sign-off configuration,
# so every tool that reads them gets the same values as sign-off. GRADE=saft_100mhz builds the 100 MHz grade.
# The one layout of release 1.3 is built for the 100 MHz grade, and both grades' configurations judge it.
GRADE ?= $(TOP)_100mhz
GRADE_VARS := $(shell $(PYTHON) scripts/grade_vars.py signoff/$(GRADE).toml || echo GRADE_ERROR)
ifneq ($(filter GRADE_ERROR,$(GRADE_VARS)),)
$(error no speed grade variables in signoff/$(GRADE).toml)
endif
$(foreach var,$(GRADE_VARS),$(eval export $(var)))

SC_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SC_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(foreach sram,$(SRAMS),build/synth/views/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

CELLLIST := build/celllist
APPROVED := $(CELLLIST)/approved.txt
DONT_USE := $(CELLLIST)/dont_use.txt
SYNTH_DIR ?= build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF ?= build/layout/6_detail_place.def

.PHONY: all celllist check-cells-test check-cells synth count early FORCE
FORCE:

all: celllist check-cells-test count

# content stamps
# $(call stamp,FILES,SETTINGS) rewrites the target only when the files' content or the settings change,
# so a stage that depends on the stamp reruns on a real change and not on a newer date
define stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# approved cells
$(CELLLIST)/celllist.sha: FORCE
	$(call stamp,scripts/cell_list.py $(SC_LIB) $(SC_LEF))

$(APPROVED) $(DONT_USE) $(CELLLIST)/dont_use.mk $(CELLLIST)/report.rst &: $(CELLLIST)/celllist.sha
	$(PYTHON) scripts/cell_list.py --liberty $(SC_LIB) --lef $(SC_LEF) --out $(CELLLIST)

celllist: $(APPROVED)

# the check must reject a netlist and a layout that hold removed cells
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(foreach sram,$(SRAMS),--macro $(sram))
REMOVED_CASES := tests/cases/cells_removed.v tests/cases/cells_removed.def
REMOVED_EXPECTED := a22o_2 a2bb2o_2 buf_1 buf_16 dlxtp_1 dlygate4sd3_1 o2bb2a_2

check-cells-test: $(APPROVED)
	$(CHECK_CELLS) tests/cases/cells_approved.v
	status=0; $(CHECK_CELLS) $(REMOVED_CASES) > $(CELLLIST)/cells_removed.log || status=$$?; \
	cat $(CELLLIST)/cells_removed.log; \
	if [ $$status -ne 1 ]; then echo "check-cells-test: expected exit 1, got $$status"; exit 1; fi; \
	for cell in $(REMOVED_EXPECTED); do \
	  grep -q "sky130_fd_sc_hd__$$cell " $(CELLLIST)/cells_removed.log || { echo "check-cells-test: $$cell not reported"; exit 1; }; \
	done; \
	test $$(grep -c '^  sky130_fd_sc_hd__' $(CELLLIST)/cells_removed.log) -eq $(words $(REMOVED_EXPECTED)); \
	echo "check-cells-test: removed cells rejected as expected"

check-cells: $(APPROVED)
	$(CHECK_CELLS) $(wildcard $(NETLIST) $(PLACED_DEF))

# SRAM views
# the run-time copies drop the 0.04 ns max_transition on address and mask pins, which no cell meets
build/synth/views.sha: FORCE
	$(call stamp,$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib))

$(SRAM_LIBS) &: build/synth/views.sha
	mkdir -p build/synth/views
	for sram in $(SRAMS); do \
	  source=$(SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib; \
	  grep -q 'max_transition *: *0\.04 *;' $$source || { echo "views: no 0.04 ns limit in $$source"; exit 1; }; \
	  sed '/max_transition *: *0\.04 *;/d' $$source > build/synth/views/$$sram.lib; \
	done

# synthesis
design_field = $(if $(wildcard $(DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN) $(1)))
RTL_FILES = $(call design_field,files)
RTL_INCLUDES = $(call design_field,inc)

$(SYNTH_DIR)/synth.sha: $(DONT_USE) $(SRAM_LIBS) FORCE
	@test -f $(DESIGN) || { echo "synth: $(DESIGN) is missing"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN) lists no files"; exit 1; }
	$(call stamp,$(DESIGN) $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(DONT_USE) $(SRAM_LIBS) $(SRAM_LEFS),$(TOP) $(RTL_INCLUDES) $(GRADE_VARS) $(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(SYNTH) tools/synth.tcl top $(TOP) files $(SYNTH_DIR)/files.txt inc "$(RTL_INCLUDES)" sdc constraints/func.sdc \
	  dont_use $(DONT_USE) macro_libs "$(SRAM_LIBS)" macro_lefs "$(SRAM_LEFS)" threads $(SYNTH_THREADS) out $(SYNTH_DIR) \
	  effort $(SYNTH_EFFORT) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	tail -n 12 $(SYNTH_DIR)/synth.log
	$(CHECK_CELLS) $@

synth: $(NETLIST)

# cell count
$(SYNTH_DIR)/count.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) tools/synth.tcl $(SRAM_LIBS))

$(SYNTH_DIR)/count.txt: $(SYNTH_DIR)/count.sha
	$(SYNTH) tools/synth.tcl top $(TOP) netlist $(NETLIST) macro_libs "$(SRAM_LIBS)" count $@ \
	  threads $(SYNTH_THREADS) > $(SYNTH_DIR)/count.log 2>&1 || { tail -20 $(SYNTH_DIR)/count.log; exit 1; }

count: $(SYNTH_DIR)/count.txt
	cat $<

# constraints and taps before routing
EARLY_DATABASE = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(NETLIST))

EARLY_CONFIG ?= $(TOP)

early:
	@test -f $(EARLY_DATABASE) || { echo "early: neither $(PLACED_DEF) nor $(NETLIST) exists"; exit 1; }
	signoff run signoff/$(EARLY_CONFIG).toml -j 4 --early $(EARLY_DATABASE) --out build/signoff/early-$(EARLY_CONFIG)

include tools/equiv.mk
include tools/sim.mk
include tools/mutant_equiv.mk

# Mutant 20 of sign-off's default draw changes the fit adder's sum only where the range test rejects the fit.
# The proof holds the mutant's sum equal to the design's wherever the sum is stored, and must not pass
# once the store of the fix step loses that guard.
FORMAL_DIR := build/formal

.PHONY: mutant20-proof mutant20-proof-test
mutant20-proof:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f mutant20.sby -d $(abspath $(FORMAL_DIR))/mutant20_proof proof \
	  > $(abspath $(FORMAL_DIR))/mutant20_proof.log 2>&1 || { tail -5 $(FORMAL_DIR)/mutant20_proof.log; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/mutant20_proof.log || { echo "mutant20-proof: no pass line"; exit 1; }
	@echo "mutant20-proof: the mutant's sum equals the design's wherever it is stored"

mutant20-proof-test: mutant20-proof
	@status=0; cd tests/formal && sby -f mutant20.sby -d $(abspath $(FORMAL_DIR))/mutant20_control control \
	  > $(abspath $(FORMAL_DIR))/mutant20_control.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || grep -q 'DONE (PASS' $(abspath $(FORMAL_DIR))/mutant20_control.log; then \
	  echo "mutant20-proof-test: the unguarded store passed"; exit 1; fi
	@echo "mutant20-proof-test: the unguarded store did not pass, as expected"

include tests/formal/time_unit.mk

# spare cells of the placed block: budget, window, both distances and fixed gates
SPARES = SAFT_BUILD=build/layout $(PYTHON) scripts/spares.py check
SPARES_TEST := build/spares-test

# A bulk register's distance miss may stand in signoff/pending as row SPARES_KEY; the step is then
# open, not passed, and every other limit still fails.
SPARES_KEY ?= $(TOP)-spares
LOOSEN_SPARE = awk '!done && $$1 == "-" && $$2 ~ /^spare_.*_nand2_2_/ { sub(/ FIXED /, " PLACED "); done = 1 } 1'

.PHONY: spares spares-test
spares:
	$(SPARES) --pending signoff/pending --key $(SPARES_KEY) $(PLACED_DEF)

# the check must fail on the placed block less its busiest full cluster, on a
# tighter budget, and with a spare gate left free to move; a listed distance
# miss is open, and a listing fails on a layout within reach and leaves a loose
# gate failed, as does a miss farther than its listed figure
spares-test: spares
	rm -rf $(SPARES_TEST) && mkdir -p $(SPARES_TEST)
	cluster=$$($(SPARES) --busiest $(PLACED_DEF)) && \
	  awk -v prefix="spare_$${cluster}_" '!($$1 == "-" && index($$2, prefix) == 1)' $(PLACED_DEF) > $(SPARES_TEST)/removed.def
	$(LOOSEN_SPARE) $(PLACED_DEF) > $(SPARES_TEST)/loose.def
	$(LOOSEN_SPARE) $(SPARES_TEST)/removed.def > $(SPARES_TEST)/removed_loose.def
	echo "$(SPARES_KEY) 9999 um, a distance miss listed by spares-test" > $(SPARES_TEST)/pending
	echo "$(SPARES_KEY) 200 um, a distance miss listed below its figure by spares-test" > $(SPARES_TEST)/pending_low
	@status=0; $(SPARES) $(SPARES_TEST)/removed.def > $(SPARES_TEST)/removed.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'from a full cluster, over' $(SPARES_TEST)/removed.log; then \
	  echo "spares-test: the layout without a cluster passed"; exit 1; fi; \
	echo "spares-test: removed cluster, $$(grep FAIL $(SPARES_TEST)/removed.log)"
	@status=0; $(SPARES) --budget 0.002 $(PLACED_DEF) > $(SPARES_TEST)/budget.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'over the budget' $(SPARES_TEST)/budget.log; then \
	  echo "spares-test: a budget of 0.2% passed"; exit 1; fi; \
	echo "spares-test: tight budget, $$(grep FAIL $(SPARES_TEST)/budget.log)"
	@status=0; $(SPARES) $(SPARES_TEST)/loose.def > $(SPARES_TEST)/loose.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'not held in place' $(SPARES_TEST)/loose.log; then \
	  echo "spares-test: a spare gate free to move passed"; exit 1; fi; \
	echo "spares-test: loose gate, $$(grep FAIL $(SPARES_TEST)/loose.log)"
	@status=0; $(SPARES) --pending $(SPARES_TEST)/pending --key $(SPARES_KEY) $(SPARES_TEST)/removed.def \
	  > $(SPARES_TEST)/listed.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^spares: OPEN, bulk register' $(SPARES_TEST)/listed.log; then \
	  cat $(SPARES_TEST)/listed.log; echo "spares-test: the listed distance miss was not open"; exit 1; fi; \
	echo "spares-test: listed miss, $$(grep OPEN $(SPARES_TEST)/listed.log)"
	@status=0; $(SPARES) --pending $(SPARES_TEST)/pending --key $(SPARES_KEY) $(PLACED_DEF) \
	  > $(SPARES_TEST)/stale.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'lists the distance as open' $(SPARES_TEST)/stale.log; then \
	  echo "spares-test: a listing on a layout within reach passed"; exit 1; fi; \
	echo "spares-test: stale listing, $$(grep FAIL $(SPARES_TEST)/stale.log)"
	@status=0; $(SPARES) --pending $(SPARES_TEST)/pending --key $(SPARES_KEY) $(SPARES_TEST)/removed_loose.def \
	  > $(SPARES_TEST)/listed_loose.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'not held in place' $(SPARES_TEST)/listed_loose.log; then \
	  echo "spares-test: a loose gate passed beside a listed distance miss"; exit 1; fi; \
	echo "spares-test: loose gate beside a listed miss, $$(grep FAIL $(SPARES_TEST)/listed_loose.log)"
	@status=0; $(SPARES) --pending $(SPARES_TEST)/pending_low --key $(SPARES_KEY) $(SPARES_TEST)/removed.def \
	  > $(SPARES_TEST)/listed_low.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'farther than the 200 um listed' $(SPARES_TEST)/listed_low.log; then \
	  echo "spares-test: a miss farther than its listed figure passed"; exit 1; fi; \
	echo "spares-test: miss over its listed figure, $$(grep FAIL $(SPARES_TEST)/listed_low.log)"

# The release layout has no cluster inside a read-data fence, so the fence
# path of the spare stage runs on a copy of the global placement with a small
# cluster planned at the middle of the first fence. Three full clusters in the
# same fence must overfill it and stop the stage.
SPARES_FENCE := build/spares-fence
SPARES_FENCE_STAGE = $(LAYOUT_ENV) SAFT_BUILD=$(SPARES_FENCE) $(PNR) flow/spares.tcl

.PHONY: spares-fence-test
spares-fence-test: build/layout/4_global_place.odb
	rm -rf $(SPARES_FENCE) && mkdir -p $(SPARES_FENCE)
	for file in build/layout/*; do case $$(basename $$file) in \
	  4_spares.*|spare_plan.txt|spares.rpt|stamps|logs) ;; *) ln -s $(abspath $$file) $(SPARES_FENCE)/ ;; esac; done
	awk '/^REGIONS/ { on = 1; next } on && $$1 == "-" { printf "s0 small %.3f %.3f fence-test\n", \
	  ($$4 + $$8) / 2000, ($$5 + $$9) / 2000; exit }' build/layout/4_global_place.def > $(SPARES_FENCE)/one.txt
	@test -s $(SPARES_FENCE)/one.txt || { echo "spares-fence-test: no fence in the global placement"; exit 1; }
	cp $(SPARES_FENCE)/one.txt $(SPARES_FENCE)/spare_plan.txt
	$(SPARES_FENCE_STAGE) > $(SPARES_FENCE)/stage.log 2>&1
	@awk '$$1 == "s0" && $$NF ~ /^read_/ { found = 1 } END { exit !found }' $(SPARES_FENCE)/spares.rpt || \
	  { cat $(SPARES_FENCE)/spares.rpt; echo "spares-fence-test: the cluster did not join its fence"; exit 1; }
	$(LAYOUT_ENV) SAFT_BUILD=$(SPARES_FENCE) $(PNR) tests/spares/fence_place.tcl > $(SPARES_FENCE)/place.log 2>&1 || \
	  { tail -5 $(SPARES_FENCE)/place.log; exit 1; }
	@grep 'fence_place:' $(SPARES_FENCE)/place.log
	awk '{ print; sub(/^s0 small/, "f0 full"); print; sub(/^f0/, "f1"); print; sub(/^f1/, "f2"); print }' \
	  $(SPARES_FENCE)/one.txt | tail -n 3 > $(SPARES_FENCE)/spare_plan.txt
	@status=0; $(SPARES_FENCE_STAGE) > $(SPARES_FENCE)/full.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'would be .* full' $(SPARES_FENCE)/full.log; then \
	  echo "spares-fence-test: three full clusters in one fence passed"; exit 1; fi; \
	echo "spares-fence-test: overfilled fence, $$(grep -o 'spares: fence .*' $(SPARES_FENCE)/full.log)"

# The kit's DRC deck on the GDS where the kit's SRAMs lie, with the macros' layouts merged in and pin
# and fill shapes counted as metal. Sign-off's drc takes those macros as black boxes and does not
# check inside them; this step stands in there (row saft-gds-drc of signoff/pending).
GDS_DRC = $(GDS_PYTHON) scripts/gds_drc.py
GDS_DRC_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
GDS_DRC_THREADS ?= 4
GDS_DRC_TEST := build/gds-drc-test

.PHONY: gds-drc gds-drc-test
gds-drc:
	$(GDS_DRC) run --gds build/layout/final.gds --top $(TOP) --deck $(GDS_DRC_DECK) --out build/gds-drc \
	  --threads $(GDS_DRC_THREADS)

# the check must fail on a supply via array laid over a macro's own, and pass a clean via whose metal
# is drawn as pin shapes alone
gds-drc-test:
	rm -rf $(GDS_DRC_TEST) && mkdir -p $(GDS_DRC_TEST)
	$(GDS_DRC) case --kind bad --out $(GDS_DRC_TEST)/bad.gds
	$(GDS_DRC) case --kind pins --out $(GDS_DRC_TEST)/pins.gds
	@status=0; $(GDS_DRC) run --gds $(GDS_DRC_TEST)/bad.gds --top case --deck $(GDS_DRC_DECK) --out $(GDS_DRC_TEST)/bad \
	  --threads 2 > $(GDS_DRC_TEST)/bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^  via3.1: ' $(GDS_DRC_TEST)/bad.log || ! grep -q '^  via3.2: ' $(GDS_DRC_TEST)/bad.log; then \
	  cat $(GDS_DRC_TEST)/bad.log; echo "gds-drc-test: the overlapping via arrays did not fail via3.1 and via3.2"; exit 1; fi; \
	echo "gds-drc-test: overlapping via arrays, $$(grep FAIL $(GDS_DRC_TEST)/bad.log)"
	@$(GDS_DRC) run --gds $(GDS_DRC_TEST)/pins.gds --top case --deck $(GDS_DRC_DECK) --out $(GDS_DRC_TEST)/pins \
	  --threads 2 > $(GDS_DRC_TEST)/pins.log 2>&1 || \
	  { cat $(GDS_DRC_TEST)/pins.log; echo "gds-drc-test: a via on pin shapes alone failed"; exit 1; }
	@echo "gds-drc-test: via on pin shapes alone, $$(grep PASS $(GDS_DRC_TEST)/pins.log)"

# continuous integration
CI_DIR := build/ci
CI_VENV ?= $(CI_DIR)/venv
CI_JOBS ?= 8
CI_SIGNOFF ?= build/signoff/ci
CI_STEPS := model cells-test gds-drc-test abstract-view signoff signoff-100mhz nrx5 gates mutant20 synth place cells \
  floorplan spares equiv early early-100mhz xcheck scan-shift

ci.model = $(CI_VENV)/bin/python -m pytest -p no:cacheprovider model
ci.cells-test = $(MAKE) --no-print-directory check-cells-test check-hold-test
ci.gds-drc-test = $(MAKE) --no-print-directory gds-drc-test
ci.signoff = $(MAKE) --no-print-directory eco-sources eco-cases-check eco-model-test && \
  signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF) -j $(CI_JOBS)
ci.signoff-100mhz = signoff run signoff/$(TOP)_100mhz.toml --only lock,design,bench --out $(CI_SIGNOFF)-100mhz -j $(CI_JOBS)
ci.synth = $(MAKE) --no-print-directory synth
ci.abstract-view = $(MAKE) --no-print-directory abstract-view-check abstract-view-test
ci.place = $(MAKE) --no-print-directory ci-place
ci.cells = $(CHECK_CELLS) $(NETLIST) build/layout/4_global_place.v build/layout/6_detail_place.v $(PLACED_DEF)
ci.floorplan = $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)
ci.spares = $(MAKE) --no-print-directory spares-test spares-fence-test
ci.equiv = $(MAKE) --no-print-directory equiv
ci.xcheck = $(MAKE) --no-print-directory eco-xcheck
ci.scan-shift = $(MAKE) --no-print-directory scan-shift
ci.nrx5 = $(MAKE) --no-print-directory nrx5-test
ci.gates = $(MAKE) --no-print-directory gates
ci.mutant20 = $(MAKE) --no-print-directory mutant20-proof-test
ci.early = { test -f $(PLACED_DEF) || { echo "early: no $(PLACED_DEF)"; exit 1; }; } && $(MAKE) --no-print-directory early
ci.early-100mhz = { test -f $(PLACED_DEF) || { echo "early: no $(PLACED_DEF)"; exit 1; }; } && \
  $(MAKE) --no-print-directory early EARLY_CONFIG=$(TOP)_100mhz

# $(call ci_step,NAME) runs the step's command with its log, unless a step before it failed
define ci_step
if [ $$failed -ne 0 ]; then \
  not_run="$$not_run $(1)"; \
else \
  start=$$(date +%s); status=0; \
  ( $(ci.$(1)) ) > $(CI_DIR)/logs/$(1).log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ]; then \
    passed=$$((passed + 1)); \
    echo "$(1): passed in $$seconds s"; \
  else \
    failed=$$((failed + 1)); \
    tail -n 30 $(CI_DIR)/logs/$(1).log; \
    echo "$(1): failed with exit $$status in $$seconds s, log in $(CI_DIR)/logs/$(1).log"; \
  fi; \
fi;
endef

.PHONY: ci
# the model's environment, with the pinned packages of model/requirements.txt
$(CI_VENV)/bin/python: model/requirements.txt
	rm -rf $(CI_VENV)
	python3 -m venv $(CI_VENV)
	$(CI_VENV)/bin/python -m pip install -q -r model/requirements.txt
	@touch $@

ci: $(CI_VENV)/bin/python
	@rm -rf $(CI_DIR)/logs; mkdir -p $(CI_DIR)/logs; \
	begin=$$(date +%s); passed=0; failed=0; not_run=""; \
	$(foreach step,$(CI_STEPS),$(call ci_step,$(step))) \
	if [ -n "$$not_run" ]; then echo "not run after the failure:$$not_run"; fi; \
	echo "total: $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

-include flow/flow.mk

-include flow/backend.mk
-include flow/views.mk
-include flow/figures.mk
-include eco/eco.mk
-include eco/xcheck.mk

# the project's own checks of the targets that sign-off does not measure
.PHONY: check-hold-test signoff sources
check-hold-test:
	status=0; $(PYTHON) scripts/hold_buffers.py tests/cases/hold_heavy.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-hold-test: expected exit 1, got $$status"; exit 1; fi; \
	echo "check-hold-test: the hold-heavy layout was rejected as expected"

# sign-off's feed points follow the power grid's straps
sources: build/layout/2_pdn.odb
	$(PYTHON) scripts/power_sources.py --net VPWR build/layout/feeds_VPWR.csv --net VGND build/layout/feeds_VGND.csv \
	  --out signoff/saft.sources.toml

# whole sign-off of the block, rebuilt, with the project's own checks
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_CONFIGS := $(TOP) $(TOP)_100mhz
SIGNOFF_STEPS := signoff gds-drc gds-drc-test utilization-placed utilization-routed hold-buffers figures spares spare-figures spare-figures-test \
  abstract-check abstract-view-check cells-final equiv-final equiv-final-test xcheck xcheck-test scan-shift nrx5 gates \
  cases-check random-start random-start-check random-start-check-test
SIGNOFF_STEPS.$(TOP) := $(SIGNOFF_STEPS)
# the 100 MHz grade judges the same layout, so only its sign-off runs again
SIGNOFF_STEPS.$(TOP)_100mhz := signoff

# $(call inputs,FILES) stops a step at the first file that is missing
inputs = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done;

# SIGNOFF_FLAGS=--record renews the configurations' rows of runs/signoff.csv
SIGNOFF_FLAGS ?=
so.$(TOP).signoff = signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)
so.$(TOP).utilization-placed = $(PYTHON) scripts/utilization.py build/layout/6_detail_place.def
so.$(TOP).utilization-routed = $(PYTHON) scripts/utilization.py build/layout/final.def
so.$(TOP).hold-buffers = $(PYTHON) scripts/hold_buffers.py --limit $(HOLD_BUFFER_TARGET) --pending signoff/pending \
  --key $(TOP)-hold-buffers build/layout/final.def
so.$(TOP).gds-drc = $(MAKE) --no-print-directory gds-drc
so.$(TOP).gds-drc-test = $(MAKE) --no-print-directory gds-drc-test
so.$(TOP).figures = $(MAKE) --no-print-directory figures
so.$(TOP).spares = $(MAKE) --no-print-directory spares
so.$(TOP).spare-figures = $(MAKE) --no-print-directory spare-figures SPARE_FIGURES=$(FIGURES_DIR)/spare_figures.rst
so.$(TOP).spare-figures-test = $(MAKE) --no-print-directory spare-figures-test
so.$(TOP).abstract-view-check = $(MAKE) --no-print-directory abstract-view-check
so.$(TOP)_100mhz.signoff = signoff run signoff/$(TOP)_100mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_100mhz
so.$(TOP).cells-final = $(CHECK_CELLS) $(NETLIST) build/layout/4_global_place.v build/layout/6_detail_place.v \
  build/layout/final.v build/layout/final.def
so.$(TOP).equiv-final = $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(VIEWS)/$(TOP).v EQUIV_DIR=build/equiv/final
so.$(TOP).equiv-final-test = $(MAKE) --no-print-directory equiv-final-test
so.$(TOP).xcheck = $(MAKE) --no-print-directory eco-xcheck
so.$(TOP).xcheck-test = $(MAKE) --no-print-directory eco-xcheck-test
so.$(TOP).cases-check = $(MAKE) --no-print-directory eco-cases-check
so.$(TOP).random-start = $(MAKE) --no-print-directory eco-random-start
so.$(TOP).random-start-check = $(MAKE) --no-print-directory eco-random-start-check
so.$(TOP).random-start-check-test = $(MAKE) --no-print-directory eco-random-start-check-test
so.$(TOP).scan-shift = $(MAKE) --no-print-directory scan-shift
so.$(TOP).nrx5 = $(MAKE) --no-print-directory nrx5-test
so.$(TOP).gates = $(MAKE) --no-print-directory gates
so.$(TOP).abstract-check = $(MAKE) --no-print-directory abstract-check
# $(call signoff_step,CONFIG,STEP) runs a step of a configuration with its log. Sign-off passes with
# its pass line. A step is open, not passed, when it exits 0 with an OPEN line: every miss it has is
# listed in signoff/pending (SIGNOFF OPEN, or a project step's row under a key without a colon).
define signoff_step
start=$$(date +%s); status=0; log=$(SIGNOFF_LOGS)/$(1)/$(2).log; \
( $(so.$(1).$(2)) ) > $$log 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && [ $(2) = signoff ] && ! grep -q -E '^SIGNOFF (PASS|OPEN)' $$log; then status=1; fi; \
tail -n 4 $$log; \
if [ $$status -eq 0 ] && grep -q -E '^(SIGNOFF OPEN|[a-z_]+: OPEN)' $$log; then open=$$((open + 1)); \
  open_steps="$$open_steps $(1)/$(2)"; echo "$(1) $(2): open in $$(( $$(date +%s) - start )) s, listed in signoff/pending"; \
elif [ $$status -eq 0 ]; then passed=$$((passed + 1)); echo "$(1) $(2): passed in $$(( $$(date +%s) - start )) s"; \
else failed=$$((failed + 1)); echo "$(1) $(2): failed with exit $$status, log in $$log"; fi;
endef

# $(call signoff_config,CONFIG) runs every step of a configuration and adds its counts to the totals
define signoff_config
mkdir -p $(SIGNOFF_LOGS)/$(1); passed=0; open=0; failed=0; \
$(foreach step,$(SIGNOFF_STEPS.$(1)),$(call signoff_step,$(1),$(step))) \
echo "$(1): $$passed passed, $$open open, $$failed failed"; \
all_passed=$$((all_passed + passed)); all_open=$$((all_open + open)); all_failed=$$((all_failed + failed));
endef

# $(call signoff_checks,CONFIGS) runs the configurations. The last line is PASS (signed off), OPEN
# (exit 0: every miss is listed in signoff/pending, so not signed off) or FAIL.
define signoff_checks
@all_passed=0; all_open=0; all_failed=0; open_steps=""; \
$(foreach config,$(1),$(call signoff_config,$(config))) \
echo "$$all_passed passed, $$all_open open, $$all_failed failed"; \
if [ $$all_failed -ne 0 ]; then echo "make signoff: FAIL"; exit 1; \
elif [ $$all_open -ne 0 ]; then echo "make signoff: OPEN, not signed off; listed in signoff/pending:$$open_steps"; \
else echo "make signoff: PASS"; fi
endef

# hold buffers at most release 1.1's share of the cell area, the target of release 1.2, kept below the 8% limit
HOLD_BUFFER_TARGET := 2.88

signoff: synth count place gds views clock-report
	$(call signoff_checks,$(SIGNOFF_CONFIGS))

# release 1.6, the seven-channel derivative, after release 1.5's steps
-include rx7/rx7.mk
