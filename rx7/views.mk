ifndef RX7_LAYOUT
$(error rx7/views.mk needs the variables of rx7/rx7.mk: include it from that file)
endif

# the derivative's hand-off views, written by the copy's own rules
# The copy's make takes the layout's products as old (-o), so that writing the views never starts
# synthesis, placement or routing again and the views are always of the layout as it stands.
RX7_VIEWS := $(RX7)/build/views
RX7_LAYOUT_KEPT := final.def final.gds final.v 10_finish.odb chains.txt \
  $(foreach sram,$(SRAMS),lib/$(sram)_TT_1p8V_25C.lib lef/$(sram).lef)
RX7_VIEWS_MAKE = $(RX7_MAKE) $(foreach file,$(RX7_LAYOUT_KEPT),-o build/layout/$(file))
RX7_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RX7_GRADES := 80mhz 100mhz
RX7_MODES := func shift

# seven channels of 12 bits, four curve copies and four trace banks
RX7_SAMPLE_BITS := 84
RX7_MACROS := $(foreach bank,0 1 2 3,u_curve$(bank).u_macro=sky130_sram_1kbyte_1rw1r_32x256_8) \
  $(foreach bank,0 1 2 3,u_trace$(bank).u_macro=sky130_sram_2kbyte_1rw1r_32x512_8)

# $(call rx7_part_views,FOLDER)
rx7_part_views = $(PYTHON) scripts/part_views.py --views $(1) --top $(TOP) --bus smp_data=$(RX7_SAMPLE_BITS) \
  $(addprefix --macro ,$(RX7_MACROS)) --macro-prefix sky130_sram_ --corners $(RX7_CORNERS) --grades $(RX7_GRADES) \
  --modes $(RX7_MODES) --notch-pins $(RX7_NOTCH_PINS)

.PHONY: rx7-views rx7-views-part rx7-views-part-test
rx7-views: $(RX7)/.patched
	$(RX7_VIEWS_MAKE) views
	@$(MAKE) --no-print-directory rx7-views-part

# every view must be of the seven-channel part with its eight macros
rx7-views-part:
	@mkdir -p $(RX7_VIEWS)/checks
	@$(call rx7_part_views,$(RX7_VIEWS)) > $(RX7_VIEWS)/checks/part.rpt || \
	  { cat $(RX7_VIEWS)/checks/part.rpt; echo "rx7-views-part: the views are not all the derivative's"; exit 1; }
	@tail -n 1 $(RX7_VIEWS)/checks/part.rpt

# a trace bank of the wrong size, a six-channel sample bus and a missing view must each fail the check
RX7_PART_TEST := $(RX7)/build/views-part-test
rx7-views-part-test:
	@rm -rf $(RX7_PART_TEST) && mkdir -p $(RX7_PART_TEST)/views
	@for file in $(RX7_VIEWS)/*; do ln -s $(abspath $$file) $(RX7_PART_TEST)/views/; done
	@rm $(RX7_PART_TEST)/views/$(TOP).v $(RX7_PART_TEST)/views/$(TOP)_ss_100C_1v60.lib \
	  $(RX7_PART_TEST)/views/$(TOP)_100mhz_shift.sdc
	@sed 's/^ *sky130_sram_2kbyte_1rw1r_32x512_8 \(\\u_trace3\.u_macro \)/ sky130_sram_1kbyte_1rw1r_32x256_8 \1/' \
	  $(RX7_VIEWS)/$(TOP).v > $(RX7_PART_TEST)/views/$(TOP).v
	@awk '/type \("smp_data"\)/ { bus = 1 } bus && /bit_width/ { sub(/[0-9]+/, "72"); bus = 0 } 1' \
	  $(RX7_VIEWS)/$(TOP)_ss_100C_1v60.lib > $(RX7_PART_TEST)/views/$(TOP)_ss_100C_1v60.lib
	@! cmp -s $(RX7_VIEWS)/$(TOP).v $(RX7_PART_TEST)/views/$(TOP).v || { echo "rx7-views-part-test: no bank was changed"; exit 1; }
	@! cmp -s $(RX7_VIEWS)/$(TOP)_ss_100C_1v60.lib $(RX7_PART_TEST)/views/$(TOP)_ss_100C_1v60.lib || \
	  { echo "rx7-views-part-test: no bus was narrowed"; exit 1; }
	@status=0; $(call rx7_part_views,$(RX7_PART_TEST)/views) > $(RX7_PART_TEST)/part.rpt 2>&1 || status=$$?; \
	grep FAIL $(RX7_PART_TEST)/part.rpt || true; \
	if [ $$status -ne 1 ]; then cat $(RX7_PART_TEST)/part.rpt; echo "rx7-views-part-test: expected exit 1, got $$status"; exit 1; fi; \
	for expected in 'FAIL  all 17 views present' 'FAIL  $(TOP).v: macro instances' \
	    'FAIL  $(TOP)_ss_100C_1v60.lib: bus type smp_data'; do \
	  grep -q -F "$$expected" $(RX7_PART_TEST)/part.rpt || { echo "rx7-views-part-test: no '$$expected'"; exit 1; }; \
	done
	@echo "rx7-views-part-test: the changed bank, the narrow bus and the missing view all failed the check"

# the derivative's chip view, committed as the six-channel part's is and written again from each layout
RX7_ABSTRACT := abstract/$(TOP)_rx7.lef
RX7_ABSTRACT_VIEW := abstract/$(TOP)_rx7_pins.lef
RX7_ABSTRACT_LAYERS := li1 met1 met2 met3 met4
RX7_ABSTRACT_DIR := $(RX7)/build/abstract

# $(call rx7_abstract,OUT)
rx7_abstract = $(PYTHON) flow/views_lef.py --abstract $(RX7_VIEWS)/abstract.lef --def $(RX7_LAYOUT)/final.def \
  --layers $(RX7_ABSTRACT_LAYERS) --out $(1)

.PHONY: rx7-abstract rx7-abstract-check rx7-abstract-test
rx7-abstract: $(RX7)/.patched
	$(RX7_VIEWS_MAKE) build/views/abstract.lef
	$(call rx7_abstract,$(RX7_ABSTRACT))
	$(PYTHON) scripts/abstract_view.py --lef $(RX7_ABSTRACT) --out $(RX7_ABSTRACT_VIEW)

# the committed abstract must be the current layout's, and the pins view the view of that abstract
rx7-abstract-check: $(RX7)/.patched
	@$(RX7_VIEWS_MAKE) build/views/abstract.lef > /dev/null
	@mkdir -p $(RX7_ABSTRACT_DIR)
	@$(call rx7_abstract,$(RX7_ABSTRACT_DIR)/$(TOP)_rx7.lef)
	@cmp $(RX7_ABSTRACT) $(RX7_ABSTRACT_DIR)/$(TOP)_rx7.lef || \
	  { echo "rx7-abstract-check: $(RX7_ABSTRACT) is not the abstract of $(RX7_LAYOUT), run make rx7-abstract"; exit 1; }
	@$(PYTHON) scripts/abstract_view.py --lef $(RX7_ABSTRACT) --out $(RX7_ABSTRACT_DIR)/$(TOP)_rx7_pins.lef
	@cmp $(RX7_ABSTRACT_VIEW) $(RX7_ABSTRACT_DIR)/$(TOP)_rx7_pins.lef || \
	  { echo "rx7-abstract-check: $(RX7_ABSTRACT_VIEW) is not the view of $(RX7_ABSTRACT), run make rx7-abstract"; exit 1; }
	@echo "rx7-abstract-check: $(RX7_ABSTRACT) is the layout's abstract and $(RX7_ABSTRACT_VIEW) its view"

# an abstract with one pin moved by a site, and a pins view with one pin's layer changed, must each fail
RX7_ABSTRACT_TEST := $(RX7)/build/abstract-test
rx7-abstract-test:
	@rm -rf $(RX7_ABSTRACT_TEST) && mkdir -p $(RX7_ABSTRACT_TEST)
	@awk '!done && /^    PORT/ { port = 1 } port && !done && /RECT/ { $$2 = sprintf("%.2f", $$2 + 0.46); \
	  $$4 = sprintf("%.2f", $$4 + 0.46); done = 1; $$0 = "        " $$0 } 1' $(RX7_ABSTRACT) > $(RX7_ABSTRACT_TEST)/moved.lef
	@awk '!done && /^      LAYER met2 ;/ { sub(/met2/, "met3"); done = 1 } 1' $(RX7_ABSTRACT_VIEW) \
	  > $(RX7_ABSTRACT_TEST)/layer_pins.lef
	@for case in moved layer_pins; do \
	  if [ $$case = moved ]; then files="RX7_ABSTRACT=$(RX7_ABSTRACT_TEST)/moved.lef"; expected="is not the abstract of"; \
	    source=$(RX7_ABSTRACT); \
	  else files="RX7_ABSTRACT_VIEW=$(RX7_ABSTRACT_TEST)/layer_pins.lef"; expected="is not the view of"; \
	    source=$(RX7_ABSTRACT_VIEW); fi; \
	  ! cmp -s $$source $(RX7_ABSTRACT_TEST)/$$case.lef || { echo "rx7-abstract-test: $$case.lef is unchanged"; exit 1; }; \
	  status=0; $(MAKE) --no-print-directory rx7-abstract-check $$files > $(RX7_ABSTRACT_TEST)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "$$expected" $(RX7_ABSTRACT_TEST)/$$case.log; then \
	    cat $(RX7_ABSTRACT_TEST)/$$case.log; echo "rx7-abstract-test: $$case.lef passed or failed for another reason"; exit 1; fi; \
	  echo "rx7-abstract-test: $$case.lef stopped the check: $$(grep "$$expected" $(RX7_ABSTRACT_TEST)/$$case.log)"; \
	done

# the derivative's released views
# Sign-off checks that the views it judges are the ones handed off. GDS and SPEF are read without their write dates.
RX7_VIEWS_HASH := rx7/views.sha256
RX7_VIEWS_FILES := $(RX7_LAYOUT)/final.def $(addprefix $(RX7_VIEWS)/,$(TOP).gds $(TOP).lef $(TOP)_pins.lef $(TOP).v \
  $(TOP).pg.v $(foreach corner,$(RX7_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(foreach grade,$(RX7_GRADES),$(foreach mode,$(RX7_MODES),$(TOP)_$(grade)_$(mode).sdc)) \
  $(TOP)_notch_pins.txt $(TOP)_cells.rst $(TOP)_scan_chains.txt)
RX7_VIEWS_ROOT ?= .

.PHONY: rx7-views-hash rx7-views-check rx7-views-test
rx7-views-hash: rx7-views
	$(VIEWS_DIGEST) write --out $(RX7_VIEWS_HASH) --comment "generated by scripts/views_digest.py with make rx7-views-hash" \
	  $(RX7_VIEWS_FILES)

rx7-views-check:
	$(VIEWS_DIGEST) --root $(RX7_VIEWS_ROOT) check $(RX7_VIEWS_HASH) || \
	  { echo "rx7-views-check: the views are not the derivative's released ones"; exit 1; }

# a Liberty view with one value changed and a GDS with one text changed must each stop the check,
# and a SPEF that differs only in its date must pass
RX7_VIEWS_TEST := $(RX7)/build/views-test
RX7_TEST_LIB := $(RX7_VIEWS)/$(TOP)_ss_100C_1v60.lib
RX7_TEST_GDS := $(RX7_VIEWS)/$(TOP).gds
RX7_TEST_SPEF := $(RX7_VIEWS)/$(TOP)_tt_025C_1v80.spef
rx7-views-test:
	rm -rf $(RX7_VIEWS_TEST) && mkdir -p $(RX7_VIEWS_TEST)/liberty $(RX7_VIEWS_TEST)/gds $(RX7_VIEWS_TEST)/date
	for file in $(RX7_VIEWS_FILES); do for case in liberty gds date; do \
	  mkdir -p $(RX7_VIEWS_TEST)/$$case/$$(dirname $$file) && ln -s $(abspath $$file) $(RX7_VIEWS_TEST)/$$case/$$file; done; done
	rm $(RX7_VIEWS_TEST)/liberty/$(RX7_TEST_LIB)
	awk '!done && /values\("[0-9]/ { sub(/values\("/, "values(\"1"); done = 1 } 1' $(RX7_TEST_LIB) \
	  > $(RX7_VIEWS_TEST)/liberty/$(RX7_TEST_LIB)
	rm $(RX7_VIEWS_TEST)/gds/$(RX7_TEST_GDS)
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.find(b"smp_data[83]"); \
	  assert at > 0; data[at] = ord("t"); open(sys.argv[2], "wb").write(data)' \
	  $(RX7_TEST_GDS) $(RX7_VIEWS_TEST)/gds/$(RX7_TEST_GDS)
	rm $(RX7_VIEWS_TEST)/date/$(RX7_TEST_SPEF)
	sed '0,/^\*DATE /s/^\*DATE .*/*DATE "00:00:00 Monday January 1, 2029"/' $(RX7_TEST_SPEF) \
	  > $(RX7_VIEWS_TEST)/date/$(RX7_TEST_SPEF)
	@! cmp -s $(RX7_TEST_SPEF) $(RX7_VIEWS_TEST)/date/$(RX7_TEST_SPEF) || { echo "rx7-views-test: the SPEF date is unchanged"; exit 1; }
	@for case in liberty gds; do \
	  status=0; $(MAKE) --no-print-directory rx7-views-check RX7_VIEWS_ROOT=$(RX7_VIEWS_TEST)/$$case \
	    > $(RX7_VIEWS_TEST)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q FAILED $(RX7_VIEWS_TEST)/$$case.log; then \
	    cat $(RX7_VIEWS_TEST)/$$case.log; echo "rx7-views-test: the changed $$case view passed"; exit 1; fi; \
	  echo "rx7-views-test: changed $$case view stopped the check at $$(grep FAILED $(RX7_VIEWS_TEST)/$$case.log)"; \
	done
	@$(MAKE) --no-print-directory rx7-views-check RX7_VIEWS_ROOT=$(RX7_VIEWS_TEST)/date > $(RX7_VIEWS_TEST)/date.log 2>&1 || \
	  { cat $(RX7_VIEWS_TEST)/date.log; echo "rx7-views-test: a SPEF that differs only in its date failed"; exit 1; }
	@echo "rx7-views-test: a SPEF that differs only in its date passed, as it must"

# the derivative's sign-off holds its views to the part, the committed chip view to the layout and
# the views to the digest
SIGNOFF_STEPS.$(TOP)_rx7 += views-part abstract-check views-check views-test
so.$(TOP)_rx7.views-part = $(MAKE) --no-print-directory rx7-views-part
so.$(TOP)_rx7.abstract-check = $(MAKE) --no-print-directory rx7-abstract-check
so.$(TOP)_rx7.views-check = $(MAKE) --no-print-directory rx7-views-check
so.$(TOP)_rx7.views-test = $(MAKE) --no-print-directory rx7-views-test
