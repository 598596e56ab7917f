ifndef ECO
$(error eco/xcheck.mk needs the variables of eco/eco.mk: include it after that file)
endif

# release 1.5's four-state simulation: the patched RTL with a patched copy of the four-state bench,
# which expects a FIT without pairs to be refused
ECO_XCHECK := $(ECO)/xcheck
ECO_XCHECK_TB := $(ECO_XCHECK)/tb/xcheck_tb.sv
ECO_XCHECK_DIR := $(SIM_DIR)/eco-xcheck

.PHONY: eco-xcheck eco-xcheck-test

$(ECO_XCHECK_TB): tb/xcheck_tb.sv eco/xcheck.patch
	rm -rf $(ECO_XCHECK)/tb
	mkdir -p $(ECO_XCHECK)/tb
	cp tb/xcheck_tb.sv $(ECO_XCHECK)/tb/
	patch -d $(ECO_XCHECK) -p1 --no-backup-if-mismatch --quiet < eco/xcheck.patch || \
	  { echo "eco-xcheck: eco/xcheck.patch does not apply"; exit 1; }

eco-xcheck: $(ECO)/rtl/.patched $(ECO_XCHECK_TB)
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO)/rtl XCHECK_TB=$(ECO_XCHECK_TB) XCHECK_DIR=$(ECO_XCHECK_DIR)

# release 1.4's RTL (design.json) under the patched bench, and the patched RTL under the unpatched
# bench, must both fail, and at the FIT without pairs
ECO_XCHECK_TEST := $(SIM_DIR)/eco-xcheck-test
ECO_XCHECK_EXPECTED := XCHECK FAIL: FIT without pairs

eco-xcheck-test: $(ECO)/rtl/.patched $(ECO_XCHECK_TB)
	@mkdir -p $(ECO_XCHECK_TEST)
	@for case in base unpatched; do \
	  if [ $$case = base ]; then design=design.json; bench=$(ECO_XCHECK_TB); else design=$(ECO_DESIGN); bench=tb/xcheck_tb.sv; fi; \
	  status=0; $(MAKE) --no-print-directory xcheck DESIGN=$$design XCHECK_TB=$$bench XCHECK_DIR=$(ECO_XCHECK_TEST)/$$case \
	    > $(ECO_XCHECK_TEST)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^$(ECO_XCHECK_EXPECTED)' $(ECO_XCHECK_TEST)/$$case/xcheck.log; then \
	    tail -n 5 $(ECO_XCHECK_TEST)/$$case.log; echo "eco-xcheck-test: the $$case case did not fail at the FIT without pairs"; exit 1; fi; \
	  echo "eco-xcheck-test: $$case case stopped, $$(grep -m1 '^XCHECK FAIL' $(ECO_XCHECK_TEST)/$$case/xcheck.log)"; \
	done
