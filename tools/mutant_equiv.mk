# equivalence of one sign-off mutant with the design, after reset
MUTANT ?= 20
MUTANT_RECORD ?= build/signoff/$(TOP)/mutants/mutants.csv
MUTANT_DIR ?= build/mutants/$(MUTANT)
MUTANT_THREADS ?= 3
MUTANT_BUDGET_S ?= 1200
MUTANT_REMOVED := scan_out
MUTANT_CONSTANTS := scan_en=0 test_mode=0

# every reset must be held for 8 core_clk cycles
MUTANT_RESET_CYCLES := 8

MUTANT_LIBS = $(foreach lib,$(SC_LIB) $(SRAM_LIBS),--lib $(lib))

.PHONY: mutant-equiv

# The mutant's netlist is proved twice: equal to the mutant's own RTL register by register, which shows that
# synthesis kept the change, and equal to the design at its ports from reset on, with registers free.
mutant-equiv:
	@for file in $(MUTANT_RECORD) $(SC_LIB) $(SRAM_LIBS) $(DONT_USE); do \
	  test -f $$file || { echo "mutant-equiv: $$file is missing"; exit 1; }; \
	done
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/link/in $(MUTANT_DIR)/design/in
	$(PYTHON) tools/mutant_rtl.py --record $(MUTANT_RECORD) --number $(MUTANT) --design $(DESIGN) --out $(MUTANT_DIR)/rtl
	$(SYNTH) tools/synth.tcl top $(TOP) files $(MUTANT_DIR)/rtl/files.txt inc "$(RTL_INCLUDES)" sdc constraints/func.sdc \
	  dont_use $(DONT_USE) macro_libs "$(SRAM_LIBS)" macro_lefs "$(SRAM_LEFS)" threads $(MUTANT_THREADS) out $(MUTANT_DIR)/synth \
	  > $(MUTANT_DIR)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/synth.log; exit 1; }

	# mutant netlist against the mutant RTL
	$(PYTHON) tools/equiv_job.py --folder $(MUTANT_DIR)/link --design $(DESIGN) --netlist $(MUTANT_DIR)/synth/$(TOP).v \
	  --hints $(MUTANT_DIR)/synth/stages $(MUTANT_LIBS) $(foreach port,$(MUTANT_REMOVED),--remove $(port)) \
	  $(foreach pin,$(MUTANT_CONSTANTS),--const $(pin)) --threads $(MUTANT_THREADS) --budget $(MUTANT_BUDGET_S)
	$(SYNTH) ref --top $(TOP) $(MUTANT_LIBS) $(foreach port,$(MUTANT_REMOVED),--remove-port $(port)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) -o $(MUTANT_DIR)/link/in/ref.v $$(cat $(MUTANT_DIR)/rtl/files.txt) \
	  > $(MUTANT_DIR)/link/ref.log 2>&1 || { cat $(MUTANT_DIR)/link/ref.log; exit 1; }

	# mutant netlist against the design RTL
	$(PYTHON) tools/mutant_job.py --folder $(MUTANT_DIR)/design --design $(DESIGN) --netlist $(MUTANT_DIR)/synth/$(TOP).v \
	  --hints $(MUTANT_DIR)/synth/stages $(MUTANT_LIBS) $(foreach port,$(MUTANT_REMOVED),--remove $(port)) \
	  $(foreach pin,$(MUTANT_CONSTANTS),--const $(pin)) --reset-cycles $(MUTANT_RESET_CYCLES) \
	  --threads $(MUTANT_THREADS) --budget $(MUTANT_BUDGET_S)
	$(SYNTH) ref --top $(TOP) $(MUTANT_LIBS) $(foreach port,$(MUTANT_REMOVED),--remove-port $(port)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) -o $(MUTANT_DIR)/design/in/ref.v $(RTL_FILES) \
	  > $(MUTANT_DIR)/design/ref.log 2>&1 || { cat $(MUTANT_DIR)/design/ref.log; exit 1; }

	# both must exit 0
	@status=0; for check in link design; do \
	  start=$$(date +%s); result=0; \
	  ( cd -P $(MUTANT_DIR)/$$check && $(EQCHECK) --config job.yaml ) > $(MUTANT_DIR)/$$check/run.log 2>&1 || result=$$?; \
	  grep -h 'Verdict\|diagnosis\|difference for' $(MUTANT_DIR)/$$check/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  echo "mutant-equiv: mutant $(MUTANT), $$check: eqcheck exit $$result after $$(( $$(date +%s) - start )) s"; \
	  test $$result -eq 0 || status=1; \
	done; \
	exit $$status
