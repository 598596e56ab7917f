# the time unit against the former one (before commit 78d1f06), in parts. The radix-4 digit identity is
# taken to the product, and the former split products to the whole one, by hand, not by a solver.
TIME_UNIT_DIR := $(FORMAL_DIR)/time_unit
TIME_UNIT_TASKS := rows reduce_depth reduce_tangent finish former window
TIME_UNIT_UNIT ?= rtl/time_unit.sv
TIME_UNIT_STAGES := /stages 9 and 10 over the curve read/,/stage 13 depth partial products/p

.PHONY: time-unit-former time-unit-stages time-unit-proof time-unit-proof-test
time-unit-former:
	@mkdir -p $(TIME_UNIT_DIR)
	{ echo "// generated from rtl/time_unit.sv at commit 78d1f06^ by make time-unit-former, with the module renamed"; \
	  git show 78d1f06^:rtl/time_unit.sv | sed 's/^module time_unit (/module time_unit_former (/'; } \
	  > $(TIME_UNIT_DIR)/time_unit_former.sv
	@cmp $(TIME_UNIT_DIR)/time_unit_former.sv tests/formal/time_unit_former.sv \
	  || { echo "time-unit-former: tests/formal/time_unit_former.sv differs from the former unit"; exit 1; }

# Stages 9 to 12 read only the stage 8 registers, curve_data and their own registers, so where their text is
# the same in both units, equal stage 8 registers give equal z_12, delay_12 and ok_12.
time-unit-stages: time-unit-former
	@sed -n '$(TIME_UNIT_STAGES)' $(TIME_UNIT_UNIT) > $(TIME_UNIT_DIR)/stages_new.sv
	@sed -n '$(TIME_UNIT_STAGES)' tests/formal/time_unit_former.sv > $(TIME_UNIT_DIR)/stages_former.sv
	@test $$(wc -l < $(TIME_UNIT_DIR)/stages_new.sv) -gt 40 || { echo "time-unit-stages: stages 9 to 12 not found"; exit 1; }
	@cmp $(TIME_UNIT_DIR)/stages_new.sv $(TIME_UNIT_DIR)/stages_former.sv \
	  || { echo "time-unit-stages: stages 9 to 12 differ from the former unit"; exit 1; }
	@echo "time-unit-stages: stages 9 to 12 are the former unit's, $$(wc -l < $(TIME_UNIT_DIR)/stages_new.sv) lines"

time-unit-proof: time-unit-stages
	@rm -rf $(TIME_UNIT_DIR)/proof_*
	cd tests/formal && sby -j 4 --prefix $(abspath $(TIME_UNIT_DIR))/proof -f time_unit.sby $(TIME_UNIT_TASKS) \
	  > $(abspath $(TIME_UNIT_DIR))/proof.log 2>&1 || true
	@failed=0; for task in $(TIME_UNIT_TASKS); do \
	  status=$$(cat $(TIME_UNIT_DIR)/proof_$$task/status 2>/dev/null || echo "NO STATUS"); \
	  echo "time-unit-proof: $$task $$status"; \
	  case "$$status" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "time-unit-proof: not every part passed"; exit 1; fi
	@echo "time-unit-proof: every part passed"

# bad inputs: one bit of the last tangent row flipped, which the row lemma must not pass, the stage 8 add
# without the top carry, which the finish lemma must not pass, and a stage 10 register fed from the wrong
# stage, which the text comparison must not pass
time-unit-proof-test: time-unit-former
	@mkdir -p $(TIME_UNIT_DIR)
	sed 's/tangent_rows\[7\] = 39.(-(64.d5461 << 27));/&\n    tangent_rows[7][20] = ~tangent_rows[7][20];/' \
	  rtl/time_unit.sv > $(TIME_UNIT_DIR)/time_unit_bad.sv
	@grep -q 'tangent_rows\[7\]\[20\]' $(TIME_UNIT_DIR)/time_unit_bad.sv || { echo "time-unit-proof-test: no flipped bit"; exit 1; }
	@rm -rf $(TIME_UNIT_DIR)/bad_rows
	@status=0; cd tests/formal && sby -d $(abspath $(TIME_UNIT_DIR))/bad_rows -f time_unit.sby bad_rows \
	  > $(abspath $(TIME_UNIT_DIR))/bad_rows.log 2>&1 || status=$$?; \
	grep -E 'Assert failed|DONE' $(abspath $(TIME_UNIT_DIR))/bad_rows.log | head -5; \
	if [ $$status -eq 0 ] || ! grep -q 'DONE (FAIL' $(abspath $(TIME_UNIT_DIR))/bad_rows.log; then \
	  echo "time-unit-proof-test: the flipped row bit was not caught"; exit 1; fi
	@echo "time-unit-proof-test: the flipped row bit failed the row lemma, as expected"
	sed 's/                       + 29.(tangent_high_7\[31\]);/                       ;/' \
	  rtl/time_unit.sv > $(TIME_UNIT_DIR)/time_unit_bad_finish.sv
	@! grep -q 'tangent_high_7\[31\]' $(TIME_UNIT_DIR)/time_unit_bad_finish.sv || { echo "time-unit-proof-test: no dropped carry"; exit 1; }
	@rm -rf $(TIME_UNIT_DIR)/bad_finish
	@status=0; cd tests/formal && sby -d $(abspath $(TIME_UNIT_DIR))/bad_finish -f time_unit.sby bad_finish \
	  > $(abspath $(TIME_UNIT_DIR))/bad_finish.log 2>&1 || status=$$?; \
	grep -E 'Assert failed|DONE' $(abspath $(TIME_UNIT_DIR))/bad_finish.log | head -5; \
	if [ $$status -eq 0 ] || ! grep -q 'DONE (FAIL' $(abspath $(TIME_UNIT_DIR))/bad_finish.log; then \
	  echo "time-unit-proof-test: the dropped carry was not caught"; exit 1; fi
	@echo "time-unit-proof-test: the dropped carry failed the finish lemma, as expected"
	sed 's/ok_10 <= ok_9;/ok_10 <= ok_8;/' rtl/time_unit.sv > $(TIME_UNIT_DIR)/time_unit_bad_stage.sv
	@grep -q 'ok_10 <= ok_8;' $(TIME_UNIT_DIR)/time_unit_bad_stage.sv || { echo "time-unit-proof-test: no changed stage"; exit 1; }
	@if $(MAKE) --no-print-directory time-unit-stages TIME_UNIT_UNIT=$(TIME_UNIT_DIR)/time_unit_bad_stage.sv; then \
	  echo "time-unit-proof-test: the changed stage 10 was not caught"; exit 1; fi
	@echo "time-unit-proof-test: the changed stage 10 failed the text comparison, as expected"
