ifndef ECO
$(error rx7/rx7.mk needs the variables of eco/eco.mk: include it after that file)
endif

# the seven-channel derivative
# The derivative is a patched copy of the project in its own folder: release 1.4's sources with
# eco/'s patches, then the derivative's own patches, built there by the same make rules. Nothing that
# builds the six-channel part changes, and the copy's build folder is its own.
RX7 := build/rx7
RX7_STAGE := build/rx7-stage
RX7_COPY := Makefile design.json design_100mhz.json rtl tb model tests flow scripts tools constraints signoff abstract doc/ranges.rst
RX7_ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/gen_cases.patch
RX7_PATCHES = $(wildcard rx7/rtl.patch rx7/tb.patch rx7/checks.patch rx7/model.patch rx7/gen_cases.patch rx7/flow.patch)
# The derivative's placement repair gives slack beyond its target to area, which keeps the placed
# cells inside the utilization window (run rx7-close-3).
RX7_MAKE = $(MAKE) --no-print-directory -C $(RX7) GRADE=$(TOP)_rx7_100mhz DESIGN=design.json PNR_PLACE_REPAIR=tools/place_repair.tcl

.PHONY: rx7-sources rx7-synth rx7-count

$(RX7)/sources.sha: FORCE
	$(call stamp,$(shell find $(filter-out doc/ranges.rst,$(RX7_COPY)) -type f | sort) doc/ranges.rst \
	  $(RX7_ECO_PATCHES) $(RX7_PATCHES))

# The copy is patched in a staging folder and then brought over by content, so a file whose
# content is unchanged keeps its date and the copy's own content stamps see no change.
$(RX7)/.patched: $(RX7)/sources.sha
	rm -rf $(RX7_STAGE)
	mkdir -p $(RX7_STAGE)/doc
	cp -r $(filter-out doc/ranges.rst,$(RX7_COPY)) $(RX7_STAGE)/
	cp doc/ranges.rst $(RX7_STAGE)/doc/
	for patch in $(RX7_ECO_PATCHES) $(RX7_PATCHES); do \
	  patch -d $(RX7_STAGE) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "rx7: $$patch does not apply"; exit 1; }; \
	done
	rsync -rlc --delete --exclude /build/ --exclude /sources.sha --exclude /sources.sha.settings --exclude /.patched \
	  $(RX7_STAGE)/ $(RX7)/
	rm -rf $(RX7_STAGE)
	touch $@

rx7-sources: $(RX7)/.patched

rx7-synth: $(RX7)/.patched
	$(RX7_MAKE) synth

rx7-count: $(RX7)/.patched
	$(RX7_MAKE) count

# release 1.5's hand-off views (run release-7), checked at commit 44b88fb with its change; neither
# make signoff nor CI runs these targets now. GDS and SPEF are read without their write dates.
ECO_VIEWS_HASH := eco/views.sha256
ECO_VIEWS_FILES := $(ECO)/views/$(TOP).v $(ECO)/views/$(TOP).pg.v $(ECO_LAYOUT)/final.def $(ECO)/views/$(TOP).lef \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO)/views/$(TOP)_$(corner).lib $(ECO)/views/$(TOP)_$(corner).spef) \
  $(ECO)/views/$(TOP).gds
ECO_VIEWS_ROOT ?= .
VIEWS_DIGEST = $(PYTHON) scripts/views_digest.py

.PHONY: eco-views-hash eco-views-check eco-views-test
eco-views-hash:
	$(VIEWS_DIGEST) write --out $(ECO_VIEWS_HASH) $(ECO_VIEWS_FILES)

eco-views-check:
	$(VIEWS_DIGEST) --root $(ECO_VIEWS_ROOT) check $(ECO_VIEWS_HASH) || \
	  { echo "eco-views-check: the views are not release 1.5's"; exit 1; }

# a Liberty view with one arc's value changed, and a GDS whose one text differs, must each stop the check
ECO_VIEWS_TEST := $(ECO)/views-test
eco-views-test:
	rm -rf $(ECO_VIEWS_TEST) && mkdir -p $(ECO_VIEWS_TEST)/liberty $(ECO_VIEWS_TEST)/gds $(ECO_VIEWS_TEST)/date
	for file in $(ECO_VIEWS_FILES); do for case in liberty gds date; do \
	  mkdir -p $(ECO_VIEWS_TEST)/$$case/$$(dirname $$file) && ln -s $(abspath $$file) $(ECO_VIEWS_TEST)/$$case/$$file; done; done
	rm $(ECO_VIEWS_TEST)/liberty/$(ECO)/views/$(TOP)_ss_100C_1v60.lib
	awk '!done && /values\("[0-9]/ { sub(/values\("/, "values(\"1"); done = 1 } 1' $(ECO)/views/$(TOP)_ss_100C_1v60.lib \
	  > $(ECO_VIEWS_TEST)/liberty/$(ECO)/views/$(TOP)_ss_100C_1v60.lib
	rm $(ECO_VIEWS_TEST)/gds/$(ECO)/views/$(TOP).gds
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.find(b"core_clk"); \
	  assert at > 0; data[at] = ord("k"); open(sys.argv[2], "wb").write(data)' \
	  $(ECO)/views/$(TOP).gds $(ECO_VIEWS_TEST)/gds/$(ECO)/views/$(TOP).gds
	rm $(ECO_VIEWS_TEST)/date/$(ECO)/views/$(TOP)_tt_025C_1v80.spef
	sed '0,/^\*DATE /s/^\*DATE .*/*DATE "00:00:00 Monday January 1, 2029"/' $(ECO)/views/$(TOP)_tt_025C_1v80.spef \
	  > $(ECO_VIEWS_TEST)/date/$(ECO)/views/$(TOP)_tt_025C_1v80.spef
	@for case in liberty gds; do \
	  status=0; $(MAKE) --no-print-directory eco-views-check ECO_VIEWS_ROOT=$(ECO_VIEWS_TEST)/$$case \
	    > $(ECO_VIEWS_TEST)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q FAILED $(ECO_VIEWS_TEST)/$$case.log; then \
	    cat $(ECO_VIEWS_TEST)/$$case.log; echo "eco-views-test: the changed $$case view passed"; exit 1; fi; \
	  echo "eco-views-test: changed $$case view stopped the check at $$(grep FAILED $(ECO_VIEWS_TEST)/$$case.log)"; \
	done
	@$(MAKE) --no-print-directory eco-views-check ECO_VIEWS_ROOT=$(ECO_VIEWS_TEST)/date > $(ECO_VIEWS_TEST)/date.log 2>&1 || \
	  { cat $(ECO_VIEWS_TEST)/date.log; echo "eco-views-test: a SPEF that differs only in its date failed"; exit 1; }
	@echo "eco-views-test: a SPEF that differs only in its date passed, as it must"

# the derivative's layout, made by the copy's own rules
.PHONY: rx7-layout rx7-notch-pins-check
RX7_LAYOUT := $(RX7)/build/layout
RX7_NOTCH_PINS := rx7/notch_pins.txt

rx7-layout: $(RX7)/.patched
	$(RX7_MAKE) synth count place gds views clock-report build/layout/routed.png

# the notch pin order handed off is the one that the floorplan wrote
rx7-notch-pins-check:
	@cmp $(RX7_NOTCH_PINS) $(RX7)/flow/notch_pins.txt || \
	  { echo "rx7-notch-pins-check: $(RX7_NOTCH_PINS) is not the floorplan's pin order"; exit 1; }
	@cmp $(RX7_NOTCH_PINS) $(RX7)/build/views/$(TOP)_notch_pins.txt || \
	  { echo "rx7-notch-pins-check: $(RX7_NOTCH_PINS) is not the hand-off pin order"; exit 1; }
	@echo "rx7-notch-pins-check: $(RX7_NOTCH_PINS) is the floorplan's and the hand-off's pin order"

# the derivative's lane index register against the six-channel lane: select and read address equal
# under the frame rule, and not equal once an offset may change during a frame
RX7_FORMAL := $(RX7)/build/formal

.PHONY: rx7-lane-proof rx7-lane-proof-test
rx7-lane-proof: $(RX7)/.patched
	@mkdir -p $(RX7_FORMAL)
	cd rx7/formal && sby -f lane_index.sby -d $(abspath $(RX7_FORMAL))/lane_proof proof \
	  > $(abspath $(RX7_FORMAL))/lane_proof.log 2>&1 || { tail -5 $(RX7_FORMAL)/lane_proof.log; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(RX7_FORMAL)/lane_proof.log || { echo "rx7-lane-proof: no pass line"; exit 1; }
	@echo "rx7-lane-proof: the derivative's lane selects and addresses its bank as the six-channel lane does"

rx7-lane-proof-test: rx7-lane-proof
	@status=0; cd rx7/formal && sby -f lane_index.sby -d $(abspath $(RX7_FORMAL))/lane_control control \
	  > $(abspath $(RX7_FORMAL))/lane_control.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'DONE (FAIL' $(abspath $(RX7_FORMAL))/lane_control.log; then \
	  echo "rx7-lane-proof-test: the lanes matched with the offset free during frames"; exit 1; fi
	@echo "rx7-lane-proof-test: with the offset free during frames the lanes differ, as expected"

# sign-off of the derivative in both grades, on the one layout built for the 100 MHz grade
RX7_HOLD_BUFFER_LIMIT := 8.0
RX7_CHECK_CELLS = cd $(RX7) && $(PYTHON) scripts/check_cells.py --approved build/celllist/approved.txt \
  $(foreach sram,$(SRAMS),--macro $(sram))
SIGNOFF_CONFIGS += $(TOP)_rx7 $(TOP)_rx7_100mhz
SIGNOFF_STEPS.$(TOP)_rx7 := signoff gds-drc utilization-placed utilization-routed hold-buffers spares cells-final equiv-final \
  xcheck scan-shift notch-pins cases-check random-start lane-proof
SIGNOFF_STEPS.$(TOP)_rx7_100mhz := signoff
so.$(TOP)_rx7.signoff = signoff run signoff/$(TOP)_rx7.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_rx7
so.$(TOP)_rx7_100mhz.signoff = signoff run signoff/$(TOP)_rx7_100mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out build/signoff/$(TOP)_rx7_100mhz
so.$(TOP)_rx7.utilization-placed = cd $(RX7) && $(PYTHON) scripts/utilization.py build/layout/6_detail_place.def
so.$(TOP)_rx7.utilization-routed = cd $(RX7) && $(PYTHON) scripts/utilization.py build/layout/final.def
so.$(TOP)_rx7.hold-buffers = cd $(RX7) && $(PYTHON) scripts/hold_buffers.py --limit $(RX7_HOLD_BUFFER_LIMIT) \
  --pending signoff/pending --key $(TOP)_rx7-hold-buffers build/layout/final.def
so.$(TOP)_rx7.gds-drc = $(RX7_MAKE) gds-drc
so.$(TOP)_rx7.spares = $(RX7_MAKE) spares SPARES_KEY=$(TOP)_rx7-spares
so.$(TOP)_rx7.cells-final = $(RX7_CHECK_CELLS) build/synth/$(TOP).v build/layout/4_global_place.v \
  build/layout/6_detail_place.v build/layout/final.v build/layout/final.def
so.$(TOP)_rx7.equiv-final = $(RX7_MAKE) equiv EQUIV_NETLIST=build/views/$(TOP).v EQUIV_DIR=build/equiv/final
so.$(TOP)_rx7.xcheck = $(RX7_MAKE) xcheck
so.$(TOP)_rx7.scan-shift = $(RX7_MAKE) scan-shift
so.$(TOP)_rx7.notch-pins = $(MAKE) --no-print-directory rx7-notch-pins-check
so.$(TOP)_rx7.cases-check = $(MAKE) --no-print-directory rx7-cases-check
so.$(TOP)_rx7.random-start = $(MAKE) --no-print-directory rx7-random-start
so.$(TOP)_rx7.lane-proof = $(MAKE) --no-print-directory rx7-lane-proof-test

# the random start reaches every register, and its check stops on a bad input
SIGNOFF_STEPS.$(TOP)_rx7 += random-start-check random-start-check-test
so.$(TOP)_rx7.random-start-check = $(MAKE) --no-print-directory rx7-random-start-check
so.$(TOP)_rx7.random-start-check-test = $(MAKE) --no-print-directory rx7-random-start-check-test

signoff: rx7-layout

# the derivative's sign-off alone, on the layout already built
.PHONY: rx7-signoff
rx7-signoff:
	$(call signoff_checks,$(TOP)_rx7 $(TOP)_rx7_100mhz)

# continuous integration of the derivative, the part that still changes
RX7_CI_SIGNOFF := build/signoff/ci-rx7
CI_STEPS += rx7-model rx7-cases rx7-signoff rx7-signoff-100mhz rx7-synth rx7-place rx7-cells rx7-floorplan \
  rx7-early rx7-early-100mhz rx7-equiv rx7-xcheck rx7-scan-shift rx7-lane-proof
ci.rx7-model = $(MAKE) --no-print-directory rx7-model-test
ci.rx7-cases = $(MAKE) --no-print-directory rx7-cases-check
ci.rx7-signoff = $(MAKE) --no-print-directory rx7-sources && \
  signoff run signoff/$(TOP)_rx7.toml --only lock,design,bench,mutants,coverage --out $(RX7_CI_SIGNOFF) -j $(CI_JOBS)
ci.rx7-signoff-100mhz = signoff run signoff/$(TOP)_rx7_100mhz.toml --only lock,design,bench --out $(RX7_CI_SIGNOFF)-100mhz \
  -j $(CI_JOBS)
ci.rx7-synth = $(MAKE) --no-print-directory rx7-synth
ci.rx7-place = $(RX7_MAKE) ci-place
ci.rx7-cells = $(RX7_CHECK_CELLS) build/synth/$(TOP).v build/layout/4_global_place.v build/layout/6_detail_place.v \
  build/layout/6_detail_place.def
ci.rx7-floorplan = cd $(RX7) && $(PYTHON) scripts/check_floorplan.py build/layout/6_detail_place.def
ci.rx7-early = signoff run signoff/$(TOP)_rx7.toml -j 4 --early $(RX7_LAYOUT)/6_detail_place.def --out $(RX7_CI_SIGNOFF)-early
ci.rx7-early-100mhz = signoff run signoff/$(TOP)_rx7_100mhz.toml -j 4 --early $(RX7_LAYOUT)/6_detail_place.def \
  --out $(RX7_CI_SIGNOFF)-early-100mhz
ci.rx7-equiv = $(RX7_MAKE) equiv
ci.rx7-xcheck = $(RX7_MAKE) xcheck
ci.rx7-scan-shift = $(RX7_MAKE) scan-shift
ci.rx7-lane-proof = $(MAKE) --no-print-directory rx7-lane-proof-test

-include rx7/bench.mk
include rx7/mutants.mk
include rx7/views.mk
