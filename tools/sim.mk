# simulation checks: the RTL from an unknown start, and the scan shift of the placed netlist
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_DIR ?= build/verify
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED)

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_LIBRARY = -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -nospecify
SIM_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
QUIET_SRAMS := $(foreach sram,$(SIM_SRAMS),$(SIM_DIR)/sram/$(sram).v)

.PHONY: xcheck scan-shift

# the kit's SRAM models print every access unless VERBOSE is 0
$(QUIET_SRAMS): $(SIM_DIR)/sram/%.v: $(SRAM_MODELS)/%.v
	@mkdir -p $(@D)
	grep -q 'parameter VERBOSE = 1 ;' $< || { echo "sim: no VERBOSE parameter in $<"; exit 1; }
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# four-state RTL from power-up, with the clock gate and reset mux from the kit's models
XCHECK_RTL ?= rtl
XCHECK_TB ?= tb/xcheck_tb.sv
XCHECK_DIR ?= $(SIM_DIR)/xcheck
XCHECK_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(RTL_FILES))

xcheck: $(QUIET_SRAMS)
	@test -n "$(RTL_FILES)" || { echo "xcheck: $(DESIGN) lists no files"; exit 1; }
	@for file in $(XCHECK_FILES) $(XCHECK_TB) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v; do \
	  test -f $$file || { echo "xcheck: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) $(QUIET_SRAMS) $(XCHECK_TB) > $(XCHECK_DIR)/files.f
	@start=$$(date +%s); status=0; \
	$(SIM) -f $(XCHECK_DIR)/files.f $(CELL_LIBRARY) -DUNIT_DELAY= $(SIM_OPTIONS) --top xcheck_tb \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	grep -h '^XCHECK' $(XCHECK_DIR)/xcheck.log || true; \
	echo "xcheck: exit $$status after $$(( $$(date +%s) - start )) s, log in $(XCHECK_DIR)/xcheck.log"; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# scan shift on the placed and stitched netlist
# The layout's files are copied first, because the flow may rewrite them during the run. A netlist
# that is older than the DEF, or a DEF older than the chain list, is stale: the netlist beside the
# DEF is then written from the DEF, while a stale DEF or a stale SCAN_NETLIST stops the run. A unit
# delay on the kit's flops keeps the shift clear of races through the zero-delay clock tree.
SCAN_LAYOUT ?= build/layout
SCAN_DEF ?= $(SCAN_LAYOUT)/6_detail_place.def
SCAN_CHAINS ?= $(SCAN_LAYOUT)/chains.txt
SCAN_NETLIST ?=
SCAN_TB ?= tb/scan_shift_tb.sv
SCAN_DIR ?= $(SIM_DIR)/scan
SCAN_BESIDE = $(SCAN_DEF:.def=.v)
SCAN_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SIM_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)

scan-shift: PNR_THREADS = $(SIM_THREADS)
scan-shift: $(QUIET_SRAMS)
	@for file in $(SCAN_DEF) $(SCAN_CHAINS) $(SCAN_LEFS) $(SCAN_TB) \
	    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SCAN_NETLIST); do \
	  test -f $$file || { echo "scan-shift: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(SCAN_DIR)/input && mkdir -p $(SCAN_DIR)/input
	@cp -p $(SCAN_DEF) $(SCAN_DIR)/input/layout.def
	@cp -p $(SCAN_CHAINS) $(SCAN_DIR)/input/chains.txt
	@if [ -n "$(SCAN_NETLIST)" ]; then cp -p $(SCAN_NETLIST) $(SCAN_DIR)/input/layout.v; \
	elif [ -f $(SCAN_BESIDE) ]; then cp -p $(SCAN_BESIDE) $(SCAN_DIR)/input/layout.v; fi
	@if [ $(SCAN_DIR)/input/chains.txt -nt $(SCAN_DIR)/input/layout.def ]; then \
	  echo "scan-shift: $(SCAN_DEF) is older than $(SCAN_CHAINS)"; exit 1; \
	fi
	@if [ -n "$(SCAN_NETLIST)" ] && [ $(SCAN_DIR)/input/layout.def -nt $(SCAN_DIR)/input/layout.v ]; then \
	  echo "scan-shift: $(SCAN_NETLIST) is older than $(SCAN_DEF)"; exit 1; \
	fi
	@rm -f $(SCAN_DIR)/chain_lengths.hex
	@awk 'NR == 1 && /^#/ { next } \
	  NF != 4 || $$1 !~ /^[0-8]$$/ || $$2 != count[$$1] { print "scan-shift: chains.txt line " NR ": " $$0; bad = 1; exit } \
	  { count[$$1]++ } \
	  END { if (bad) exit 1; for (k = 0; k < 9; k++) { if (!count[k]) { print "scan-shift: chain " k " is empty"; exit 1 } \
	    printf "%x\n", count[k] > "$(SCAN_DIR)/chain_lengths.hex"; lengths = lengths " " count[k] } \
	    print "scan-shift: chain lengths" lengths " from $(SCAN_CHAINS)" }' $(SCAN_DIR)/input/chains.txt
	@if [ -n "$(SCAN_NETLIST)" ]; then \
	  cp -p $(SCAN_DIR)/input/layout.v $(SCAN_DIR)/saft.v; echo "scan-shift: netlist $(SCAN_NETLIST)"; \
	elif [ -f $(SCAN_DIR)/input/layout.v ] && ! [ $(SCAN_DIR)/input/layout.def -nt $(SCAN_DIR)/input/layout.v ]; then \
	  cp -p $(SCAN_DIR)/input/layout.v $(SCAN_DIR)/saft.v; echo "scan-shift: netlist $(SCAN_BESIDE)"; \
	else \
	  { $(foreach lef,$(SCAN_LEFS),echo "read_lef $(lef)";) \
	    echo "read_def $(SCAN_DIR)/input/layout.def"; echo "write_verilog $(SCAN_DIR)/saft.v"; } > $(SCAN_DIR)/netlist.tcl; \
	  $(PNR) $(SCAN_DIR)/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }; \
	  echo "scan-shift: netlist written from $(SCAN_DEF)"; \
	fi
	@start=$$(date +%s); status=0; \
	$(SIM) $(SCAN_DIR)/saft.v $(QUIET_SRAMS) $(SCAN_TB) $(CELL_LIBRARY) -DUNIT_DELAY=#1 $(SIM_OPTIONS) \
	  --top scan_shift_tb +lengths=$(SCAN_DIR)/chain_lengths.hex > $(SCAN_DIR)/scan_shift.log 2>&1 || status=$$?; \
	grep -h '^chain\|^SCAN' $(SCAN_DIR)/scan_shift.log | head -60 || true; \
	echo "scan-shift: exit $$status after $$(( $$(date +%s) - start )) s, log in $(SCAN_DIR)/scan_shift.log"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# the bench at N_RX = 5, which sign-off builds only at 6: an OFFSET to channel 5 is refused
NRX5_DIR := $(SIM_DIR)/nrx5
SIM_BENCH = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' $(DESIGN))
NRX5_BENCH = $(SIM_BENCH)
.PHONY: nrx5

nrx5: $(QUIET_SRAMS)
	@mkdir -p $(NRX5_DIR)
	sed 's/^  saft dut (/  saft #(.N_RX(5)) dut (/' $(NRX5_BENCH) > $(NRX5_DIR)/saft_tb.sv
	@grep -q 'saft #(.N_RX(5)) dut (' $(NRX5_DIR)/saft_tb.sv || { echo "nrx5: no saft instance in $(NRX5_BENCH)"; exit 1; }
	@printf '%s\n' $(RTL_FILES) $(QUIET_SRAMS) tb/sky130_fd_sc_hd__sdlclkp_4.v tb/sky130_fd_sc_hd__mux2_2.v \
	  $(NRX5_DIR)/saft_tb.sv > $(NRX5_DIR)/files.f
	@status=0; $(SIM) -f $(NRX5_DIR)/files.f $(SIM_OPTIONS) --top saft_tb +test=offset_nrx5 \
	  > $(NRX5_DIR)/sim.log 2>&1 || status=$$?; \
	grep -h '^BENCH' $(NRX5_DIR)/sim.log || true; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(NRX5_DIR)/sim.log

# the same case at N_RX = 6, where channel 5 is taken, must fail
.PHONY: nrx5-test
nrx5-test: nrx5
	@sed 's/saft #(.N_RX(5)) dut (/saft dut (/' $(NRX5_DIR)/saft_tb.sv > $(NRX5_DIR)/saft_tb_6.sv
	@sed 's|$(NRX5_DIR)/saft_tb.sv|$(NRX5_DIR)/saft_tb_6.sv|' $(NRX5_DIR)/files.f > $(NRX5_DIR)/files_6.f
	@status=0; $(SIM) -f $(NRX5_DIR)/files_6.f $(SIM_OPTIONS) --top saft_tb +test=offset_nrx5 \
	  > $(NRX5_DIR)/sim_6.log 2>&1 || status=$$?; \
	grep -h '^BENCH' $(NRX5_DIR)/sim_6.log || true; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(NRX5_DIR)/sim_6.log; then echo "nrx5-test: the N_RX = 6 design passed"; exit 1; fi; \
	echo "nrx5-test: the N_RX = 6 design failed the case as expected"

# the clock-gate cases, a bench run beside the twelve of sign-off's bench
GATES_DIR := $(SIM_DIR)/gates
.PHONY: gates
gates: $(QUIET_SRAMS)
	@mkdir -p $(GATES_DIR)
	@printf '%s\n' $(RTL_FILES) $(QUIET_SRAMS) tb/sky130_fd_sc_hd__sdlclkp_4.v tb/sky130_fd_sc_hd__mux2_2.v \
	  $(SIM_BENCH) > $(GATES_DIR)/files.f
	@status=0; $(SIM) -f $(GATES_DIR)/files.f $(SIM_OPTIONS) --top saft_tb +test=gates \
	  > $(GATES_DIR)/sim.log 2>&1 || status=$$?; \
	grep -h '^BENCH\|^FIGURE' $(GATES_DIR)/sim.log || true; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(GATES_DIR)/sim.log

# release 1.5: the runs that eco/cases changes, on the patched design from random register
# states (two-state, seeds 1 to 3), since sign-off's bench starts from zeros
ECO_RANDOM_DIR := $(SIM_DIR)/eco-random
ECO_RANDOM_SEEDS := 1 2 3
.PHONY: eco-random-start
eco-random-start: $(QUIET_SRAMS) build/eco/rtl/.patched
	@mkdir -p $(ECO_RANDOM_DIR)
	@printf '%s\n' $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("eco/design.json"))["files"]))') \
	  $(QUIET_SRAMS) tb/sky130_fd_sc_hd__sdlclkp_4.v tb/sky130_fd_sc_hd__mux2_2.v build/eco/tb/saft_tb.sv \
	  > $(ECO_RANDOM_DIR)/files.f
	@failed=0; runs=0; \
	for ops in eco/cases/*.ops.hex; do \
	  run=$$(basename $$ops .ops.hex); \
	  if [[ $$run =~ ^(.*)_([0-9]+)$$ ]]; then args="+test=$${BASH_REMATCH[1]} +seed=$${BASH_REMATCH[2]}"; else args="+test=$$run"; fi; \
	  for seed in $(ECO_RANDOM_SEEDS); do \
	    runs=$$((runs + 1)); log=$(ECO_RANDOM_DIR)/$$run.$$seed.log; status=0; \
	    $(SIM) -f $(ECO_RANDOM_DIR)/files.f $(SIM_OPTIONS) --two-state=random:$$seed --two-state-module saft \
	      --top saft_tb $$args +cases=eco/cases > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "eco-random-start: $$run from random state $$seed passed"; \
	    else failed=$$((failed + 1)); echo "eco-random-start: $$run from random state $$seed failed, log in $$log"; \
	      grep -m1 'BENCH FAIL' $$log || tail -n 3 $$log; fi; \
	  done; \
	done; \
	echo "eco-random-start: $$runs runs, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# release 1.6: the derivative's reset runs from random register states (two-state, seeds 1 to 3),
# since sign-off's bench starts from zeros
RX7_RANDOM_DIR := build/rx7-bench/random
RX7_RANDOM_RUNS ?= bank3_reset reset_min channel6
RX7_RANDOM_SEEDS ?= 1 2 3
.PHONY: rx7-random-start
rx7-random-start: $(QUIET_SRAMS) build/rx7/.patched
	@mkdir -p $(RX7_RANDOM_DIR)
	@printf '%s\n' $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("rx7/design.json"))["files"]))') \
	  $(QUIET_SRAMS) tb/sky130_fd_sc_hd__sdlclkp_4.v tb/sky130_fd_sc_hd__mux2_2.v build/rx7/tb/saft_tb.sv \
	  > $(RX7_RANDOM_DIR)/files.f
	@failed=0; runs=0; \
	for run in $(RX7_RANDOM_RUNS); do \
	  if [[ $$run =~ ^(.*)_([0-9]+)$$ ]]; then args="+test=$${BASH_REMATCH[1]} +seed=$${BASH_REMATCH[2]}"; else args="+test=$$run"; fi; \
	  for seed in $(RX7_RANDOM_SEEDS); do \
	    runs=$$((runs + 1)); log=$(RX7_RANDOM_DIR)/$$run.$$seed.log; status=0; \
	    $(SIM) -f $(RX7_RANDOM_DIR)/files.f $(SIM_OPTIONS) --two-state=random:$$seed --two-state-module saft \
	      --top saft_tb $$args +cases=tests/cases/rx7 $(RX7_RANDOM_PLUSARGS) > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "rx7-random-start: $$run from random state $$seed passed"; \
	    else failed=$$((failed + 1)); echo "rx7-random-start: $$run from random state $$seed failed, log in $$log"; \
	      grep -m1 'BENCH FAIL' $$log || tail -n 3 $$log; fi; \
	  done; \
	done; \
	echo "rx7-random-start: $$runs runs, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# time-zero state of the runs from random register states
# The runs' own command is repeated for 32 seeds, the runs' seeds among them, and stopped at time zero
# with every variable dumped. Every register bit that synthesis reads from the RTL must be known in
# every dump and seen at 0 and at 1, so one constant bit in 32 random starts is a failure. The kit
# cells' models are read as boxes, because a clock gate's latch is open while its clock is low, as it
# is at time zero, and holds its enable there rather than a start value. A run stopped by its time
# limit exits 1, so its status line, not its exit, tells it from a failed run.
RANDOM_CHECK_SEEDS ?= $(shell seq 1 32)
RANDOM_CHECK_START ?= --two-state=random:$$seed --two-state-module saft
RANDOM_CHECK_SRAMS = $(QUIET_SRAMS)
RANDOM_CHECK_CELLS := tb/sky130_fd_sc_hd__sdlclkp_4.v tb/sky130_fd_sc_hd__mux2_2.v

# $(call random_start_check,NAME,DESIGN,BENCH,ARGUMENTS,DIR)
define random_start_check
	@rm -rf $(5) && mkdir -p $(5)
	@printf '%s\n' $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))') \
	  $(QUIET_SRAMS) $(RANDOM_CHECK_CELLS) $(3) > $(5)/files.f
	@yosys -q -l $(5)/registers.log -p "read_verilog -sv -lib $(RANDOM_CHECK_SRAMS) $(RANDOM_CHECK_CELLS); \
	  read_slang --top saft --ignore-assertions $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))'); \
	  hierarchy -top saft; proc; flatten; opt_clean; write_json $(5)/registers.json" \
	  || { tail -5 $(5)/registers.log; echo "$(1): the RTL was not read"; exit 1; }
	@for seed in $(RANDOM_CHECK_SEEDS); do \
	  status=0; $(SIM) -f $(5)/files.f $(SIM_OPTIONS) $(RANDOM_CHECK_START) --top saft_tb $(4) \
	    -vcd $(5)/start_$$seed.vcd +vcd_arrays -timeout 1 --status $(5)/start_$$seed.status --status-ended \
	    > $(5)/start_$$seed.log 2>&1 || status=$$?; \
	  if [ $$status -gt 1 ] || ! grep -q '^timeout ' $(5)/start_$$seed.status; then \
	    tail -3 $(5)/start_$$seed.log; echo "$(1): start $$seed ended with exit $$status, not at the time limit"; exit 1; fi; \
	done
	@status=0; $(PYTHON) scripts/random_start.py --netlist $(5)/registers.json --scope saft_tb.dut --label $(1) \
	  $(foreach seed,$(RANDOM_CHECK_SEEDS),$(5)/start_$(seed).vcd) > $(5)/check.log 2>&1 || status=$$?; \
	  grep -v 'vcd: [0-9]* register bits known' $(5)/check.log | tail -3; \
	  echo "$(1): $$(grep -c 'register bits known at time zero' $(5)/check.log) dumps read, log in $(5)/check.log"; \
	  test $$status -eq 0
	$(if $(RANDOM_CHECK_KEEP),,@rm -f $(5)/start_*.vcd)
endef

.PHONY: rx7-random-start-check eco-random-start-check
RX7_RANDOM_CHECK_DIR := build/rx7-bench/random-check
rx7-random-start-check: $(QUIET_SRAMS) build/rx7/.patched
	$(call random_start_check,rx7-random-start-check,rx7/design.json,build/rx7/tb/saft_tb.sv,\
	  +test=$(firstword $(RX7_RANDOM_RUNS)) +cases=tests/cases/rx7,$(RX7_RANDOM_CHECK_DIR))

ECO_RANDOM_CHECK_DIR := $(SIM_DIR)/eco-random-check
eco-random-start-check: $(QUIET_SRAMS) build/eco/rtl/.patched
	$(call random_start_check,eco-random-start-check,eco/design.json,build/eco/tb/saft_tb.sv,\
	  +test=fit +cases=eco/cases,$(ECO_RANDOM_CHECK_DIR))

# the check must stop on starts without the random state, which leave every register unknown, and
# on a dump cut short. Two starts alone fail the check, so the dumps of the second case are kept and
# only the verdict on the cut one is read.
# $(call random_start_check_test,NAME,DIR VARIABLE,DIR)
define random_start_check_test
	@mkdir -p $(3)
	@status=0; $(MAKE) --no-print-directory $(1) RANDOM_CHECK_START= RANDOM_CHECK_SEEDS='1 2' \
	  $(2)=$(3)/four-state > $(3)/four-state.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'unknown at time zero' $(3)/four-state.log; then \
	  cat $(3)/four-state.log; echo "$(1)-test: starts without the random state passed"; exit 1; fi
	@echo "$(1)-test: four-state starts stopped, $$(grep -m1 -o 'start_1.vcd: .*' $(3)/four-state.log)"
	@$(MAKE) --no-print-directory $(1) RANDOM_CHECK_SEEDS='1 2' RANDOM_CHECK_KEEP=1 $(2)=$(3)/cut \
	  > $(3)/two-starts.log 2>&1 || true
	@lines=$$(wc -l < $(3)/cut/start_2.vcd); head -n $$(( lines / 2 )) $(3)/cut/start_2.vcd > $(3)/cut/cut.vcd
	@status=0; $(PYTHON) scripts/random_start.py --netlist $(3)/cut/registers.json --scope saft_tb.dut \
	  $(3)/cut/start_1.vcd $(3)/cut/cut.vcd > $(3)/cut.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'cut.vcd: ' $(3)/cut.log; then \
	  cat $(3)/cut.log; echo "$(1)-test: a dump cut short passed"; exit 1; fi
	@echo "$(1)-test: a dump cut short stopped, $$(tail -n 1 $(3)/cut.log)"
	@rm -f $(3)/cut/*.vcd
endef

.PHONY: rx7-random-start-check-test eco-random-start-check-test
rx7-random-start-check-test: $(QUIET_SRAMS) build/rx7/.patched
	$(call random_start_check_test,rx7-random-start-check,RX7_RANDOM_CHECK_DIR,$(RX7_RANDOM_CHECK_DIR)-test)

eco-random-start-check-test: $(QUIET_SRAMS) build/eco/rtl/.patched
	$(call random_start_check_test,eco-random-start-check,ECO_RANDOM_CHECK_DIR,$(ECO_RANDOM_CHECK_DIR)-test)

# seed-2 mutant 13 of the derivative: the FIFO alone at the 2:1 ratio of both grades over the adc_clk
# phase in steps of 0.5 ns and at the phases where the edges meet, and with adc_clk 0.04% fast and
# slow over 20,000 cycles, which sweeps every phase, pushing at every adc_clk edge. No run may hold more than 4 words as the write side
# sees them, or raise the mutant's full flag. The control at adc_clk 8 ns must raise it.
FIFO_PROBE_DIR := build/rx7-bench/fifo-probe
FIFO_PROBE_FILES = build/rx7/rtl/sync_cell.sv build/rx7/rtl/clock_gate.sv tb/sky130_fd_sc_hd__sdlclkp_4.v \
  build/rx7/rtl/sample_fifo.sv tests/probes/fifo_full_probe.sv
FIFO_PROBE_RUNS := $(foreach phase,$(shell seq 0 500 24500) 6250 18750,12500:25000:$(phase):2000) \
  $(foreach phase,$(shell seq 0 500 19500),10000:20000:$(phase):2000) \
  12500:25010:0:20000 12500:24990:0:20000 10000:20008:0:20000 10000:19992:0:20000
FIFO_PROBE_CONTROL := 12500:8000:0:2000

.PHONY: rx7-fifo-probe
rx7-fifo-probe: build/rx7/.patched
	@rm -rf $(FIFO_PROBE_DIR) && mkdir -p $(FIFO_PROBE_DIR)
	@for run in $(FIFO_PROBE_RUNS) control:$(FIFO_PROBE_CONTROL); do \
	  IFS=: read -r kind core adc phase cycles <<< "$$( [[ $$run == control:* ]] && echo $$run || echo run:$$run )"; \
	  log=$(FIFO_PROBE_DIR)/$${kind}_$${core}_$${adc}_$${phase}.log; \
	  $(SIM) $(FIFO_PROBE_FILES) --threads 1 --build-threads 1 --timescale 1ns/1ps --top fifo_full_probe \
	    +core_ps=$$core +adc_ps=$$adc +phase_ps=$$phase +cycles=$$cycles > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep '^PROBE' $$log >> $(FIFO_PROBE_DIR)/$$kind.txt || { tail -3 $$log; echo "rx7-fifo-probe: no result in $$log"; exit 1; }; \
	done
	@$(PYTHON) -c 'import re, sys; \
	  rows = [re.search(r"at most (\d+) held, full (\d+), mutant full alone (\d+)", line) for line in open(sys.argv[1])]; \
	  control = [re.search(r"mutant full alone (\d+)", line) for line in open(sys.argv[2])]; \
	  assert rows and all(rows) and control and all(control), "unread probe line"; \
	  held = max(int(row[1]) for row in rows); flags = sum(int(row[2]) + int(row[3]) for row in rows); \
	  print(f"rx7-fifo-probe: {len(rows)} runs, at most {held} words held, {flags} cycles with a full flag; control {control[0][1]} cycles with the mutant flag alone"); \
	  sys.exit(0 if held <= 4 and flags == 0 and int(control[0][1]) > 0 else 1)' \
	  $(FIFO_PROBE_DIR)/run.txt $(FIFO_PROBE_DIR)/control.txt

# seed-2 mutants 15, 91, 93, 102 and 107 of the derivative: every run of its bench with the probe's
# shadows, each of which stops the run where a result would read state that its mutant changes, and
# the fit run once more with the shadows marking the design's own state, which must stop it
FIT_PROBE_DIR := build/rx7-bench/fit-probe

.PHONY: rx7-fit-probe
rx7-fit-probe: $(QUIET_SRAMS) build/rx7/.patched
	@rm -rf $(FIT_PROBE_DIR) && mkdir -p $(FIT_PROBE_DIR)
	@printf '%s\n' $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("rx7/design.json"))["files"]))') \
	  $(QUIET_SRAMS) tb/sky130_fd_sc_hd__sdlclkp_4.v tb/sky130_fd_sc_hd__mux2_2.v build/rx7/tb/saft_tb.sv \
	  tests/probes/fit_mutant_probe.sv > $(FIT_PROBE_DIR)/files.f
	@$(PYTHON) -c 'import json, tomllib; \
	  runs = json.load(open("rx7/design.json"))["bench"]["plusargs"]; \
	  runs += [args for bench in tomllib.load(open("signoff/saft_rx7.toml", "rb"))["extra_bench"] for args in bench["plusargs"]]; \
	  print("\n".join(runs))' > $(FIT_PROBE_DIR)/runs.txt
	@failed=0; runs=0; while read -r args; do \
	  runs=$$((runs + 1)); log=$(FIT_PROBE_DIR)/run_$$runs.log; status=0; \
	  $(SIM) -f $(FIT_PROBE_DIR)/files.f $(SIM_OPTIONS) --top fit_mutant_probe $$args +period_ns=12.5 > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^PROBE' $$log; then \
	    echo "rx7-fit-probe: $$args: $$(grep '^PROBE' $$log | sed 's/^PROBE //')"; \
	  else failed=$$((failed + 1)); echo "rx7-fit-probe: $$args failed with exit $$status, log in $$log"; \
	    grep -m3 'mutant [0-9]*:\|BENCH FAIL' $$log || tail -n 3 $$log; fi; \
	done < $(FIT_PROBE_DIR)/runs.txt; \
	echo "rx7-fit-probe: $$runs runs, $$failed failed"; \
	test $$runs -eq 15 && test $$failed -eq 0
	@status=0; $(SIM) -f $(FIT_PROBE_DIR)/files.f $(SIM_OPTIONS) --top fit_mutant_probe +test=fit +cases=tests/cases/rx7 \
	  +period_ns=12.5 +control > $(FIT_PROBE_DIR)/control.log 2>&1 || status=$$?; \
	for mutant in 15 93 102 107; do \
	  if [ $$status -eq 0 ] || ! grep -q "ERROR: .*mutant $$mutant: " $(FIT_PROBE_DIR)/control.log; then \
	    echo "rx7-fit-probe: the control run passed the shadow of mutant $$mutant"; exit 1; fi; \
	done; \
	echo "rx7-fit-probe: the control run stopped on the shadows of 15, 93, 102 and 107, exit $$status"
