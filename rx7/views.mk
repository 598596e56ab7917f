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

# the derivative's sign-off holds its views to the part
SIGNOFF_STEPS.$(TOP)_rx7 += views-part
so.$(TOP)_rx7.views-part = $(MAKE) --no-print-directory rx7-views-part
