# equivalence: the last netlist of the flow against the RTL
EQUIV_NETLIST ?= build/layout/4_global_place.v
EQUIV_DIR ?= build/equiv/run
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_REMOVED := scan_out
EQUIV_CONSTANTS := scan_en=0 test_mode=0

.PHONY: equiv equiv-final-test

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in
# the real folder behind build/ and reads everything from in/ below it
equiv: $(NETLIST) $(EQUIV_NETLIST) $(SRAM_LIBS)
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(PYTHON) tools/equiv_job.py --folder $(EQUIV_DIR) --design $(DESIGN) --netlist $(EQUIV_NETLIST) \
	  --hints $(EQUIV_STAGES) $(foreach lib,$(SC_LIB) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove $(port)) $(foreach pin,$(EQUIV_CONSTANTS),--const $(pin)) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SC_LIB) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@start=$$(date +%s); status=0; \
	( cd -P $(EQUIV_DIR) && $(EQCHECK) --config job.yaml ) > $(EQUIV_DIR)/run.log 2>&1 || status=$$?; \
	tail -n 15 $(EQUIV_DIR)/run.log; \
	echo "equiv: eqcheck exit $$status after $$(( $$(date +%s) - start )) s on $(EQUIV_NETLIST)"; \
	exit $$status

# hand-off check with an inverted output
EQUIV_TEST_SOURCE ?= $(VIEWS)/$(TOP).v
EQUIV_TEST_DIR ?= build/equiv/inverted_output
EQUIV_TEST_PORT := stat_busy

# VIEWS is set after this file is read, so the source is tested in the recipe and is not a prerequisite.
# An undecided answer (exit 2) fails equiv as well, so only the NOT-EQUIVALENT verdict at the port passes.
equiv-final-test:
	@test -f $(EQUIV_TEST_SOURCE) || { echo "equiv-final-test: $(EQUIV_TEST_SOURCE) is missing"; exit 1; }
	rm -rf $(EQUIV_TEST_DIR)
	mkdir -p $(EQUIV_TEST_DIR)

	# port driven through an inverter
	sed -e 's/($(EQUIV_TEST_PORT))/($(EQUIV_TEST_PORT)_inverted)/g' \
	  -e 's/^ *output $(EQUIV_TEST_PORT);$$/&\n wire $(EQUIV_TEST_PORT)_inverted;/' \
	  -e '/^endmodule/i sky130_fd_sc_hd__inv_1 inverted_output (.A($(EQUIV_TEST_PORT)_inverted), .Y($(EQUIV_TEST_PORT)));' \
	  $(EQUIV_TEST_SOURCE) > $(EQUIV_TEST_DIR)/$(TOP).v
	@test $$(grep -c '($(EQUIV_TEST_PORT)_inverted)' $(EQUIV_TEST_DIR)/$(TOP).v) -ge 2 || \
	  { echo "equiv-final-test: no driver of $(EQUIV_TEST_PORT) was moved"; exit 1; }

	@status=0; $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_TEST_DIR)/$(TOP).v EQUIV_DIR=$(EQUIV_TEST_DIR)/run \
	  > $(EQUIV_TEST_DIR)/equiv.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then tail -n 3 $(EQUIV_TEST_DIR)/equiv.log; echo "equiv-final-test: the inverted $(EQUIV_TEST_PORT) passed"; exit 1; fi; \
	seconds=$$(sed -n 's/^equiv: eqcheck exit 1 after \([0-9]*\) s .*/\1/p' $(EQUIV_TEST_DIR)/equiv.log); \
	if [ -z "$$seconds" ] || ! grep -qs 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_TEST_DIR)/run/run.log || \
	  ! grep -qs 'Found difference for PO: $(EQUIV_TEST_PORT) ' $(EQUIV_TEST_DIR)/run/run.log; then \
	  tail -n 12 $(EQUIV_TEST_DIR)/equiv.log; \
	  echo "equiv-final-test: no difference was found at $(EQUIV_TEST_PORT), see $(EQUIV_TEST_DIR)/equiv.log"; exit 1; \
	fi; \
	echo "equiv-final-test: eqcheck found the inverted $(EQUIV_TEST_PORT) not equivalent (exit 1) in $$seconds s"
