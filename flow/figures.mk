# figures of the final layout in each speed grade
FIGURES_DIR := build/figures
FIGURES_CONFIGS := signoff/$(TOP).toml signoff/$(TOP)_100mhz.toml
FIGURES_RANGE := 6.0 20.0
FIGURES_HOLD_LIMIT := $(shell sed -n 's/^set hold_buffer_limit \([0-9.]*\)$$/\1/p' flow/backend_settings.tcl)
FIGURES = $(LAYOUT_ENV) $(PYTHON) scripts/grade_figures.py --pnr "$(PNR)" --layout $(LAYOUT) --range $(FIGURES_RANGE) \
  --hold-limit $(FIGURES_HOLD_LIMIT) --clock-targets $(CLOCK_TARGET_MEAN) $(CLOCK_TARGET_SKEW) $(CLOCK_TARGET_PORT)

.PHONY: figures figures-test

# Every grade judges the one layout, so the figures read the build as it
# stands and list no layout stage as a prerequisite, which would rebuild it
# in the grade of the call.
figures:
	@test -n "$(FIGURES_HOLD_LIMIT)" || { echo "figures: no hold_buffer_limit in flow/backend_settings.tcl"; exit 1; }
	$(FIGURES) --out $(FIGURES_DIR) $(FIGURES_CONFIGS)
	@echo "figures: $(FIGURES_DIR)/figures.rst and $(FIGURES_DIR)/figures.csv"

# $(call figures_stop,CASE,OPTIONS,MESSAGE) passes when the figures fail with the message
FIGURES_TEST := $(FIGURES_DIR)-test
define figures_stop
	@status=0; $(FIGURES) --out $(FIGURES_TEST)/$(1) $(2) > $(FIGURES_TEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '$(3)' $(FIGURES_TEST)/$(1).log; then \
	  tail -5 $(FIGURES_TEST)/$(1).log; echo "figures-test: $(1) did not stop the figures"; exit 1; fi; \
	echo "figures-test: $(1), exit $$status: $$(tail -1 $(FIGURES_TEST)/$(1).log)"
endef

# a layout without its ff parasitics, a final DEF without components, a
# range whose short end already meets setup, a timer whose setup slack grows
# three times as fast as the period (tests/figures/fast_slack_timer.py) and
# the same timer leaving out an endpoint group
figures-test:
	rm -rf $(FIGURES_TEST)
	mkdir -p $(FIGURES_TEST)/layouts/missing $(FIGURES_TEST)/layouts/unparsed
	for name in 10_finish.odb clock_slow.spef 6_detail_place.def final.def; do \
	  ln -s $(abspath $(LAYOUT))/$$name $(FIGURES_TEST)/layouts/missing/$$name; done
	for name in 10_finish.odb clock_slow.spef clock_fast.spef 6_detail_place.def lef lib; do \
	  ln -s $(abspath $(LAYOUT))/$$name $(FIGURES_TEST)/layouts/unparsed/$$name; done
	sed '/^COMPONENTS /,$$d' $(LAYOUT)/final.def > $(FIGURES_TEST)/layouts/unparsed/final.def
	$(call figures_stop,missing,--layout $(FIGURES_TEST)/layouts/missing $(FIGURES_CONFIGS),missing .*clock_fast.spef)
	$(call figures_stop,unparsed,--layout $(FIGURES_TEST)/layouts/unparsed $(FIGURES_CONFIGS),no hold buffer share)
	$(call figures_stop,bracket,--range 13.0 14.0 $(FIGURES_CONFIGS),does not bracket)
	$(call figures_stop,fast-slack,--pnr "$(PYTHON) tests/figures/fast_slack_timer.py" $(FIGURES_CONFIGS),do not allow)
	$(call figures_stop,dropped-group,--pnr "$(PYTHON) tests/figures/fast_slack_timer.py --drop-group" $(FIGURES_CONFIGS),1 of its 2 endpoint groups)
	@echo "figures-test: every bad input stopped the figures"

# tables of the specification's spare cells, from the final layout, its clock
# reports and the 80 MHz sign-off run
SPARE_FIGURES := doc/spare_figures.rst
SPARE_FIGURES_BUILD ?= the $(GRADE) build of commit $(shell git describe --always --dirty 2>/dev/null || echo unknown)
SPARE_FIGURES_SIGNOFF ?= build/signoff/$(TOP)
SPARE_FIGURES_INPUTS = $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/clock_slow.rpt $(LAYOUT)/clock_fast.rpt
SPARE_FIGURES_TEST := $(FIGURES_DIR)/spares-test

# $(call spare_figures,SLOW_REPORT,SIGNOFF_DIR,OUT)
spare_figures = SAFT_BUILD=$(LAYOUT) $(PYTHON) scripts/spare_figures.py --def $(LAYOUT)/final.def --netlist $(LAYOUT)/final.v \
  --clock ss_100C_1v60=$(1) ff_n40C_1v95=$(LAYOUT)/clock_fast.rpt --signoff $(2) --build "$(SPARE_FIGURES_BUILD)" --out $(3)

.PHONY: spare-figures spare-figures-test
spare-figures:
	$(call inputs,$(SPARE_FIGURES_INPUTS))
	$(call spare_figures,$(LAYOUT)/clock_slow.rpt,$(SPARE_FIGURES_SIGNOFF),$(SPARE_FIGURES))

# the generator must stop on a clock report without its spare flop lines, and
# on a sign-off folder without its power table
spare-figures-test:
	$(call inputs,$(SPARE_FIGURES_INPUTS))
	@rm -rf $(SPARE_FIGURES_TEST) && mkdir -p $(SPARE_FIGURES_TEST)/signoff
	@grep -v 'spare flop' $(LAYOUT)/clock_slow.rpt > $(SPARE_FIGURES_TEST)/clock_slow.rpt
	@cp $(SPARE_FIGURES_SIGNOFF)/report.json $(SPARE_FIGURES_TEST)/signoff/
	@for case in unparsed missing; do \
	  if [ $$case = unparsed ]; then report=$(SPARE_FIGURES_TEST)/clock_slow.rpt; signoff=$(SPARE_FIGURES_SIGNOFF); \
	    expected='lacks its spare flop lines'; \
	  else report=$(LAYOUT)/clock_slow.rpt; signoff=$(SPARE_FIGURES_TEST)/signoff; expected='No such file'; fi; \
	  status=0; $(call spare_figures,$$report,$$signoff,$(SPARE_FIGURES_TEST)/$$case.rst) \
	    > $(SPARE_FIGURES_TEST)/$$case.log 2>&1 || status=$$?; \
	  cat $(SPARE_FIGURES_TEST)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "spare-figures-test: $$case input gave exit $$status, not 1"; exit 1; fi; \
	  grep -q "$$expected" $(SPARE_FIGURES_TEST)/$$case.log || \
	    { echo "spare-figures-test: $$case input failed without '$$expected'"; exit 1; }; \
	  test ! -e $(SPARE_FIGURES_TEST)/$$case.rst || { echo "spare-figures-test: $$case input wrote tables"; exit 1; }; \
	done
	@echo "spare-figures-test: the unparsed report and the missing power table both stopped the generator"
