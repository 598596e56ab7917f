# equivalence: the last netlist of the flow against the RTL
EQUIV_NETLIST ?= build/layout/4_global_place.v
EQUIV_DIR ?= build/equiv/run
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_REMOVED := scan_out
EQUIV_CONSTANTS := scan_en=0 test_mode=0

.PHONY: equiv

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
