ifndef RX7
$(error rx7/mutants.mk needs the variables of rx7/rx7.mk: include it at the end of that file)
endif

# seed-2 mutant 24 of the derivative, the sums ring's phase without its reset, in the copy's four-state
# simulation. The two-state benches start the phase at a value that the ring follows, so only an
# unknown start tells the mutant from the design: its fit must not end.
RX7_MUTANT24 := build/mutant24

.PHONY: rx7-mutant24-xcheck
rx7-mutant24-xcheck: $(RX7)/.patched
	@rm -rf $(RX7)/$(RX7_MUTANT24) && mkdir -p $(RX7)/$(RX7_MUTANT24)
	@cp -r $(RX7)/rtl $(RX7)/$(RX7_MUTANT24)/
	@perl -0777 -pi -e "s/if \(reset\) begin(\n\s+phase <= 4'd0;)/if (1'b0) begin\1/ or die 'no phase reset'" \
	  $(RX7)/$(RX7_MUTANT24)/rtl/fit_sums.sv
	@status=0; $(RX7_MAKE) xcheck XCHECK_RTL=$(RX7_MUTANT24)/rtl XCHECK_DIR=$(RX7_MUTANT24)/xcheck \
	  > $(RX7)/$(RX7_MUTANT24)/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^XCHECK FAIL' $(RX7)/$(RX7_MUTANT24)/xcheck/xcheck.log; then \
	  tail -n 3 $(RX7)/$(RX7_MUTANT24)/run.log; echo "rx7-mutant24-xcheck: mutant 24 passed the four-state simulation"; exit 1; fi; \
	echo "rx7-mutant24-xcheck: mutant 24 caught, $$(grep -m1 '^XCHECK FAIL' $(RX7)/$(RX7_MUTANT24)/xcheck/xcheck.log)"

# seed-2 mutants proved unable to reach a result on their own modules: 15 on the curve table, 102 on
# the fit unit. Each control marks the design's own state and must fail. A task without a pass line,
# an undecided one among them, fails the target.
RX7_MUTANT_PROOFS := mutant15:proof mutant15:control fit_survivors:mutant102 fit_survivors:control102
RX7_MUTANT_PROOF_BUDGET_S ?= 600

.PHONY: rx7-mutant-proofs
rx7-mutant-proofs: $(RX7)/.patched
	@mkdir -p $(FORMAL_DIR)
	@for job in $(RX7_MUTANT_PROOFS); do \
	  IFS=: read -r file task <<< "$$job"; log=$(abspath $(FORMAL_DIR))/rx7_$${file}_$$task.log; \
	  rm -rf $(FORMAL_DIR)/rx7_$${file}_$$task; start=$$(date +%s); \
	  ( cd tests/formal && timeout $(RX7_MUTANT_PROOF_BUDGET_S) sby -f $$file.sby -d $(abspath $(FORMAL_DIR))/rx7_$${file}_$$task $$task ) \
	    > $$log 2>&1 || true; \
	  verdict=$$(grep -o 'DONE ([A-Z]*' $$log | tail -1 | sed 's/DONE (//'); \
	  case $$task in proof|mutant*) expected=PASS;; *) expected=FAIL;; esac; \
	  echo "rx7-mutant-proofs: $$file $$task: $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, $$expected expected"; \
	  [ "$$verdict" = "$$expected" ] || exit 1; \
	done

# the seed-2 survivors' own checks
SIGNOFF_STEPS.$(TOP)_rx7 += mutant24-xcheck fifo-probe fit-probe mutant-proofs
so.$(TOP)_rx7.mutant24-xcheck = $(MAKE) --no-print-directory rx7-mutant24-xcheck
so.$(TOP)_rx7.fifo-probe = $(MAKE) --no-print-directory rx7-fifo-probe
so.$(TOP)_rx7.fit-probe = $(MAKE) --no-print-directory rx7-fit-probe
so.$(TOP)_rx7.mutant-proofs = $(MAKE) --no-print-directory rx7-mutant-proofs
