ifndef LAYOUT_STAMPS
$(error eco/eco.mk needs the variables of flow/flow.mk: include it after that file)
endif

# both parts' sources: patches to copies of release 1.4's rtl/, tb/ and model/ (the refused FIT, and
# cmd_ready low in a core reset)
ECO := build/eco
ECO_DESIGN := eco/design.json
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)

.PHONY: eco-sources eco-synth eco-base eco-base-hash eco-base-test eco-endpoints

# patched copies of rtl/, tb/ and model/
$(ECO)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.v model/*.py) $(ECO_PATCHES))

$(ECO)/rtl/.patched &: $(ECO)/sources.sha
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model
	mkdir -p $(ECO)
	cp -r rtl tb model $(ECO)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	touch $@

eco-sources: $(ECO)/rtl/.patched

# the six-channel part's synthesis and simulations read the patched copy
$(SYNTH_DIR)/synth.sha nrx5 gates: $(ECO)/rtl/.patched

# the patched design through release 1.4's synthesis
eco-synth: $(ECO)/rtl/.patched
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH)

# release 1.5's metal change on release 1.4's hand-off layout (run release-6)
# Neither make signoff nor CI runs it: it runs at commit 44b88fb, where the build is release 1.4's.
# The change is valid only on the base layers that were handed off, so every later stage needs
# a rebuild of release 1.4 equal to it, byte for byte, in its final DEF and netlist.
ECO_BASE_HASH := eco/base.sha256
ECO_BASE_FILES := $(LAYOUT)/final.def $(LAYOUT)/final.v
ECO_BASE_ROOT ?= .

eco-base-hash: $(ECO_BASE_FILES)
	sha256sum $(ECO_BASE_FILES) > $(ECO_BASE_HASH)
	cat $(ECO_BASE_HASH)

$(ECO)/base.ok: $(addprefix $(ECO_BASE_ROOT)/,$(ECO_BASE_FILES)) $(ECO_BASE_HASH)
	@mkdir -p $(ECO)
	@( cd $(ECO_BASE_ROOT) && sha256sum --check --strict $(abspath $(ECO_BASE_HASH)) ) || \
	  { echo "eco-base: the rebuilt layout is not release 1.4's; the ECO does not start"; exit 1; }
	@touch $@

eco-base: $(ECO)/base.ok

# a base with one fill cell moved by one site must stop the ECO
ECO_BASE_TEST := $(ECO)/base-test
eco-base-test: $(ECO_BASE_FILES)
	rm -rf $(ECO_BASE_TEST) && mkdir -p $(ECO_BASE_TEST)/$(LAYOUT)
	cp $(LAYOUT)/final.v $(ECO_BASE_TEST)/$(LAYOUT)/
	awk '!done && $$1 == "-" && $$3 ~ /__fill_1$$/ { for (i = 4; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 460; done = 1; break } } 1' \
	  $(LAYOUT)/final.def > $(ECO_BASE_TEST)/$(LAYOUT)/final.def
	@! cmp -s $(LAYOUT)/final.def $(ECO_BASE_TEST)/$(LAYOUT)/final.def || { echo "eco-base-test: no fill cell was moved"; exit 1; }
	@status=0; $(MAKE) --no-print-directory $(ECO_BASE_TEST)/eco/layout/eco_plan.def ECO=$(ECO_BASE_TEST)/eco \
	  ECO_BASE_ROOT=$(ECO_BASE_TEST) > $(ECO_BASE_TEST)/stage.log 2>&1 || status=$$?; \
	cat $(ECO_BASE_TEST)/stage.log; \
	if [ $$status -eq 0 ] || ! grep -q 'the ECO does not start' $(ECO_BASE_TEST)/stage.log || \
	  [ -e $(ECO_BASE_TEST)/eco/layout/eco_plan.def ]; then \
	  echo "eco-base-test: the ECO stage ran on a changed base"; exit 1; fi; \
	echo "eco-base-test: the changed base stops the ECO stage"

# endpoints: release 1.4's netlist against the patched RTL
# Every compare point that differs is an endpoint of the change; the list, not the RTL, sets the ECO.
# The check reads a copy of the netlist, since a sub-make that names the layout's own file would
# rebuild the layout from the patched synthesis. The check fails, as it must, and the list is
# read only from a run that ended in a difference.
ECO_ENDPOINTS := $(ECO)/endpoints

eco-endpoints: $(ECO)/endpoints.txt

$(ECO)/endpoints.txt: $(ECO)/base.ok $(ECO)/rtl/.patched tools/equiv_points.py
	$(MAKE) --no-print-directory eco-synth
	mkdir -p $(ECO)/base
	cp $(LAYOUT)/final.v $(ECO)/base/$(TOP).v
	-$(MAKE) --no-print-directory equiv DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH) \
	  EQUIV_STAGES=$(ECO_SYNTH)/stages EQUIV_NETLIST=$(ECO)/base/$(TOP).v EQUIV_DIR=$(ECO_ENDPOINTS) \
	  > $(ECO)/endpoints.log 2>&1
	tail -n 3 $(ECO)/endpoints.log
	$(PYTHON) tools/equiv_points.py --log $(ECO_ENDPOINTS)/run.log --reference $(ECO_ENDPOINTS)/in/ref.v --out $@
	@cat $@

# the change on release 1.4's routed and filled layout
ECO_LAYOUT := $(ECO)/layout
ECO_STAMPS := $(ECO_LAYOUT)/stamps
ECO_PLANNED := eco/fit_nets.txt
ECO_ENV = SAFT_BUILD=$(ECO_LAYOUT) SAFT_ECO_BASE=$(LAYOUT)/10_finish.odb SAFT_ECO_ENDPOINTS=$(ECO)/endpoints.txt \
  SAFT_ECO_PLANNED=$(ECO_PLANNED) SAFT_ECO_LEF_DIR=$(LAYOUT)/lef SAFT_ECO_LIB_DIR=$(LAYOUT)/lib \
  SAFT_ECO_BASE_DEF=$(LAYOUT)/final.def

.PHONY: eco-layout eco-gds eco-equiv eco-timing eco-picture eco-views

# $(call eco_step,NAME,COMMAND) runs a stage with its log and adds its run time to times.txt
define eco_step
	@mkdir -p $(ECO_LAYOUT)/logs
	@start=$$(date +%s%N); \
	$(2) > $(ECO_LAYOUT)/logs/$(1).log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(ECO_LAYOUT)/times.txt; \
	echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s, log in $(ECO_LAYOUT)/logs/$(1).log"
endef

# the SRAM views of the base, beside the change's layout
$(ECO_LAYOUT)/lib/.copied: $(ECO)/base.ok
	rm -rf $(ECO_LAYOUT)/lib $(ECO_LAYOUT)/lef
	mkdir -p $(ECO_LAYOUT)
	cp -r $(LAYOUT)/lib $(LAYOUT)/lef $(ECO_LAYOUT)/
	touch $@

# no register is touched, so the scan chains are the base's
$(ECO_LAYOUT)/chains.txt: $(LAYOUT)/chains.txt $(ECO)/base.ok
	mkdir -p $(ECO_LAYOUT)
	cp $< $@

# spares connected by query, the changed nets unrouted
$(ECO_STAMPS)/plan.sha: $(ECO)/base.ok $(ECO)/endpoints.txt FORCE
	$(call stamp,flow/eco_fit.tcl $(BACKEND_SETTINGS) $(LAYOUT)/10_finish.odb $(ECO)/endpoints.txt $(ECO_PLANNED) \
	  $(SC_LIB),$(ECO_ENV))

$(ECO_LAYOUT)/eco_plan.def $(ECO_LAYOUT)/eco_fit.rpt &: $(ECO_STAMPS)/plan.sha
	$(call eco_step,eco_plan,$(ECO_ENV) $(PNR) flow/eco_fit.tcl)
	@sed -n '/^spare /p;/^nets to route/p' $(ECO_LAYOUT)/eco_fit.rpt

# The changed nets are routed on met1 to met3 in a copy in which every other net is special
# wiring, which the router leaves alone, and their wiring is spliced back.
$(ECO_STAMPS)/route.sha: $(ECO_LAYOUT)/eco_plan.def $(ECO_LAYOUT)/lib/.copied FORCE
	$(call stamp,scripts/eco_def.py flow/eco_fit_route.tcl $(LAYOUT_SETTINGS) flow/backend_settings.tcl \
	  $(ECO_LAYOUT)/eco_plan.def $(ECO_PLANNED),$(ECO_ENV))

$(ECO_LAYOUT)/eco_routed.def $(ECO_LAYOUT)/eco_nets.def $(ECO_LAYOUT)/masks.txt &: $(ECO_STAMPS)/route.sha
	grep -v '^#' $(ECO_PLANNED) > $(ECO_LAYOUT)/route_nets.txt
	$(call eco_step,eco_hold,$(PYTHON) scripts/eco_def.py hold --def $(ECO_LAYOUT)/eco_plan.def \
	  --nets $(ECO_LAYOUT)/route_nets.txt --out $(ECO_LAYOUT)/eco_hold.def)
	$(call eco_step,eco_route,$(ECO_ENV) $(PNR) flow/eco_fit_route.tcl)
	$(call eco_step,eco_splice,$(PYTHON) scripts/eco_def.py splice --base $(ECO_LAYOUT)/eco_plan.def \
	  --routed $(ECO_LAYOUT)/eco_routed_scratch.def --nets $(ECO_LAYOUT)/route_nets.txt --out $(ECO_LAYOUT)/eco_routed.def \
	  --nets-out $(ECO_LAYOUT)/eco_nets.def)
	rm -f $(ECO_LAYOUT)/eco_hold.def
	$(PYTHON) scripts/eco_def.py masks --before $(LAYOUT)/final.def --after $(ECO_LAYOUT)/eco_routed.def \
	  --tech-lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef --planned $(ECO_LAYOUT)/route_nets.txt --out $(ECO_LAYOUT)/masks.txt

# checker and antennas against the base, then the final DEF, netlist and database
$(ECO_STAMPS)/finish.sha: $(ECO_LAYOUT)/eco_nets.def FORCE
	$(call stamp,flow/eco_fit_finish.tcl $(BACKEND_SETTINGS) $(ECO_LAYOUT)/eco_nets.def $(ECO_LAYOUT)/eco_plan.def \
	  $(LAYOUT)/10_finish.odb,$(ECO_ENV))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/10_finish.odb &: $(ECO_STAMPS)/finish.sha
	$(call eco_step,eco_base_check,$(ECO_ENV) ECO_FIT_STEP=base $(PNR) flow/eco_fit_finish.tcl)
	$(call eco_step,eco_finish,$(ECO_ENV) $(PNR) flow/eco_fit_finish.tcl)
	@grep '^eco_fit_finish:' $(ECO_LAYOUT)/logs/eco_finish.log
	$(PYTHON) scripts/eco_def.py masks --before $(ECO_LAYOUT)/eco_routed.def --after $(ECO_LAYOUT)/final.def \
	  --tech-lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef --planned /dev/null --out $(ECO_LAYOUT)/encoded.txt
	$(PYTHON) scripts/eco_def.py masks --before $(LAYOUT)/final.def --after $(ECO_LAYOUT)/final.def \
	  --tech-lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef --planned $(ECO_LAYOUT)/route_nets.txt --out $(ECO_LAYOUT)/final_masks.txt

$(ECO_STAMPS)/gds.sha: $(ECO_LAYOUT)/final.def FORCE
	$(call stamp,flow/gds.py $(ECO_LAYOUT)/final.def $(LAYOUT_PLATFORM)/sky130hd.lyt $(GDS_LEFS) $(GDS_LAYOUTS))

$(ECO_LAYOUT)/final.gds: $(ECO_STAMPS)/gds.sha
	$(call eco_step,gds,$(GDS_PYTHON) flow/gds.py --def $(ECO_LAYOUT)/final.def --top $(TOP) \
	  --tech $(LAYOUT_PLATFORM)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach layout,$(GDS_LAYOUTS),--gds $(layout)) --out $@)
	@tail -1 $(ECO_LAYOUT)/logs/gds.log

# the drawn layers that differ from the base's GDS around the change
$(ECO_LAYOUT)/gds_masks.txt: $(ECO_LAYOUT)/final.gds $(LAYOUT)/final.gds $(ECO_LAYOUT)/masks.txt scripts/gds_masks.py
	$(GDS_PYTHON) scripts/gds_masks.py --before $(LAYOUT)/final.gds --after $(ECO_LAYOUT)/final.gds --top $(TOP) \
	  --box $$(awk '$$1 == "window" { print $$2, $$3, $$4, $$5 }' $(ECO_LAYOUT)/masks.txt) --out $@

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/10_finish.odb $(ECO_LAYOUT)/masks.txt $(ECO_LAYOUT)/gds_masks.txt
eco-gds: $(ECO_LAYOUT)/final.gds

# the changed netlist against the patched RTL's synthesis
eco-equiv: $(ECO_LAYOUT)/final.v eco-synth
	mkdir -p $(ECO)/check
	cp $(ECO_LAYOUT)/final.v $(ECO)/check/$(TOP).v
	$(MAKE) --no-print-directory equiv DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH) EQUIV_STAGES=$(ECO_SYNTH)/stages \
	  EQUIV_NETLIST=$(ECO)/check/$(TOP).v EQUIV_DIR=$(ECO)/equiv

# touched endpoints before and after, in both grades, one corner and one layout a session
ECO_GRADES := saft_fit_eco saft_fit_eco_100mhz
# extraction as sign-off extracts, and the clock report that the views read
define eco_clock_corner
$(ECO_LAYOUT)/clock_$(1).spef: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/lib/.copied
	$$(call eco_step,extract_$(1),SAFT_BUILD=$(ECO_LAYOUT) SAFT_EXTRACT_DEF=$(ECO_LAYOUT)/final.def \
	  SAFT_EXTRACT_CORNER=$(1) SAFT_EXTRACT_SPEF=$$@ $$(OPENROAD) flow/extract.tcl)

$(ECO_LAYOUT)/clock_$(1).rpt: $(ECO_LAYOUT)/clock_$(1).spef $(ECO_LAYOUT)/10_finish.odb flow/clock_report.tcl
	$$(call eco_step,clock_$(1),$$(LAYOUT_ENV) SAFT_BUILD=$(ECO_LAYOUT) CLOCK_CORNER=$(1) $$(PNR) flow/clock_report.tcl)
	@grep -E '^  [a-z_]+ +[a-z]+ +[0-9]+ (registers|SRAM clock pins)' $$@
endef
$(foreach corner,slow fast,$(eval $(call eco_clock_corner,$(corner))))

ECO_TIMING_RUNS := $(foreach grade,$(ECO_GRADES),$(foreach corner,slow fast,$(foreach layout,base eco,$(grade):$(corner):$(layout))))
ECO_TIMING_DB.base := $(LAYOUT)/10_finish.odb
ECO_TIMING_DB.eco := $(ECO_LAYOUT)/10_finish.odb

eco-timing: $(ECO_LAYOUT)/eco_timing.rpt
$(ECO_LAYOUT)/eco_timing.rpt: $(ECO_LAYOUT)/10_finish.odb $(ECO_LAYOUT)/clock_slow.spef $(ECO_LAYOUT)/clock_fast.spef \
  $(LAYOUT)/clock_slow.spef $(LAYOUT)/clock_fast.spef flow/eco_fit_timing.tcl
	@rm -f $@.parts
	@for run in $(ECO_TIMING_RUNS); do \
	  IFS=: read grade corner layout <<< "$$run"; \
	  if [ $$layout = base ]; then db=$(ECO_TIMING_DB.base); spef=$(LAYOUT)/clock_$$corner.spef; \
	  else db=$(ECO_TIMING_DB.eco); spef=$(ECO_LAYOUT)/clock_$$corner.spef; fi; \
	  env $(ECO_ENV) $$($(PYTHON) scripts/grade_vars.py signoff/$$grade.toml) ECO_TIMING_DB=$$db ECO_TIMING_CORNER=$$corner \
	    ECO_TIMING_SPEF=$$spef ECO_TIMING_REPORT=$(ECO_LAYOUT)/timing_$${grade}_$${corner}_$$layout.rpt \
	    $(PNR) flow/eco_fit_timing.tcl > $(ECO_LAYOUT)/logs/timing_$${grade}_$${corner}_$$layout.log 2>&1 || \
	    { tail -5 $(ECO_LAYOUT)/logs/timing_$${grade}_$${corner}_$$layout.log; exit 1; }; \
	  sed "s/^/$$grade $$layout /" $(ECO_LAYOUT)/timing_$${grade}_$${corner}_$$layout.rpt >> $@.parts; \
	done
	mv $@.parts $@
	@cat $@

# picture of the change's cells and rerouted nets
$(ECO_LAYOUT)/eco_fit.png: $(ECO_LAYOUT)/final.def flow/eco_fit_picture.tcl $(ECO_PLANNED)
	$(call eco_step,picture,SAFT_BUILD=$(ECO_LAYOUT) SAFT_ECO_PLANNED=$(ECO_PLANNED) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/eco_fit_picture.tcl)
	@grep '^eco_fit_picture:' $(ECO_LAYOUT)/logs/picture.log

eco-picture: $(ECO_LAYOUT)/eco_fit.png

# hand-off views of the changed layout, judged as release 1.4's are
eco-views: eco-layout $(ECO_LAYOUT)/clock_slow.rpt $(ECO_LAYOUT)/clock_fast.rpt $(ECO_LAYOUT)/chains.txt
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(ECO_LAYOUT) VIEWS=$(ECO)/views

# the change's own checks must stop on a met4 wire added to a changed net, on a net rerouted
# outside the plan, on an mcon blockage added to the DEF, on a met1 wire across the cluster's
# neighbours, on a li1 box in the GDS and on a list of differing points that is cut short
ECO_CHECKS_TEST := $(ECO)/checks-test
ECO_MASKS = $(PYTHON) scripts/eco_def.py masks --before $(LAYOUT)/final.def \
  --tech-lef $(LAYOUT_PLATFORM)/lef/sky130_fd_sc_hd.tlef --planned $(ECO_LAYOUT)/route_nets.txt

.PHONY: eco-checks-test
eco-checks-test: $(ECO_LAYOUT)/eco_routed.def $(ECO)/endpoints.txt $(ECO_LAYOUT)/10_finish.odb $(ECO_LAYOUT)/final.gds
	rm -rf $(ECO_CHECKS_TEST) && mkdir -p $(ECO_CHECKS_TEST)
	cp $(ECO_LAYOUT)/base_check.rpt $(ECO_LAYOUT)/eco_plan.odb $(ECO_CHECKS_TEST)/
	awk '!done && $$1 == "-" && $$2 == "eco_fit_take" { on = 1 } on && /^ *NEW met1 / { print "      NEW met4 ( 250000 620000 ) ( * 625000 )"; done = 1; on = 0 } 1' \
	  $(ECO_LAYOUT)/eco_routed.def > $(ECO_CHECKS_TEST)/met4.def
	awk 'FNR == NR { planned[$$1] = 1; next } /^NETS / { nets = 1 } $$1 == "-" { net = $$2 } \
	  nets && !done && $$1 == "NEW" && $$2 == "met1" && !(net in planned) { sub(/\( [0-9]+ /, "( 10 "); done = 1 } 1' \
	  $(ECO_LAYOUT)/route_nets.txt $(ECO_LAYOUT)/eco_routed.def > $(ECO_CHECKS_TEST)/outside.def
	$(GDS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  x1, y1, x2, y2 = (float(v) / layout.dbu for v in sys.argv[3:7]); \
	  layout.cell("$(TOP)").shapes(layout.layer(67, 20)).insert(db.Box(int((x1 + x2) / 2), int((y1 + y2) / 2), \
	  int((x1 + x2) / 2) + 500, int((y1 + y2) / 2) + 170)); layout.write(sys.argv[2])' \
	  $(ECO_LAYOUT)/final.gds $(ECO_CHECKS_TEST)/li1.gds $$(awk '$$1 == "window" { print $$2, $$3, $$4, $$5 }' $(ECO_LAYOUT)/masks.txt)
	awk '!done && $$1 == "-" && $$2 == "eco_fit_take" { on = 1 } on && /^ *NEW met1 / { print "      NEW met1 ( 230000 620670 ) ( 260000 * )"; done = 1; on = 0 } 1' \
	  $(ECO_LAYOUT)/eco_nets.def > $(ECO_CHECKS_TEST)/short.def
	awk '/^BLOCKAGES / { print "BLOCKAGES " $$2 + 1 " ;"; print "    - LAYER mcon RECT ( 1100500 842920 ) ( 1100780 843200 ) ;"; next } 1' \
	  $(ECO_LAYOUT)/final.def > $(ECO_CHECKS_TEST)/blockage.def
	sed 's/\(points that differ, with registers paired by name or behaviour ([0-9]*): [^,]*\),.*/\1 and 2 more/' \
	  $(ECO_ENDPOINTS)/run.log > $(ECO_CHECKS_TEST)/cut_run.log
	@for case in met4 outside blockage short li1 cut; do \
	  case $$case in \
	    met4) command="$(ECO_MASKS) --after $(ECO_CHECKS_TEST)/met4.def --out $(ECO_CHECKS_TEST)/met4.txt"; expected='held masks changed: met4';; \
	    outside) command="$(ECO_MASKS) --after $(ECO_CHECKS_TEST)/outside.def --out $(ECO_CHECKS_TEST)/outside.txt"; \
	      expected='rerouted nets differ from the plan';; \
	    blockage) command="$(ECO_MASKS) --after $(ECO_CHECKS_TEST)/blockage.def --out $(ECO_CHECKS_TEST)/blockage.txt"; \
	      expected='outside its nets the DEF differs';; \
	    short) command="env $(ECO_ENV) SAFT_BUILD=$(ECO_CHECKS_TEST) SAFT_ECO_ROUTED=$(ECO_CHECKS_TEST)/short.def \
	      $(PNR) flow/eco_fit_finish.tcl"; expected='the change adds [1-9][0-9]* checker markers';; \
	    li1) command="$(GDS_PYTHON) scripts/gds_masks.py --before $(LAYOUT)/final.gds --after $(ECO_CHECKS_TEST)/li1.gds \
	      --top $(TOP) --box $$(awk '$$1 == "window" { print $$2, $$3, $$4, $$5 }' $(ECO_LAYOUT)/masks.txt) \
	      --out $(ECO_CHECKS_TEST)/li1.txt"; expected='held layers that differ: li1';; \
	    cut) command="$(PYTHON) tools/equiv_points.py --log $(ECO_CHECKS_TEST)/cut_run.log --reference $(ECO_ENDPOINTS)/in/ref.v \
	      --out $(ECO_CHECKS_TEST)/cut.txt"; expected='cut short';; \
	  esac; \
	  status=0; $$command > $(ECO_CHECKS_TEST)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "$$expected" $(ECO_CHECKS_TEST)/$$case.log; then \
	    cat $(ECO_CHECKS_TEST)/$$case.log; echo "eco-checks-test: the $$case case passed"; exit 1; fi; \
	  echo "eco-checks-test: $$case stopped, $$(tail -n 1 $(ECO_CHECKS_TEST)/$$case.log)"; \
	done

# tables of the specification's section on the change, from its build
ECO_FIGURES ?= doc/eco_figures.rst
ECO_FIGURES_BUILD ?= the build of commit $(shell git describe --always --dirty 2>/dev/null || echo unknown)
ECO_FIGURES_TEST := $(ECO)/figures-test
ECO_FIGURES_INPUTS = $(ECO_LAYOUT)/eco_fit.rpt $(ECO_LAYOUT)/masks.txt $(ECO_LAYOUT)/gds_masks.txt \
  $(ECO_LAYOUT)/eco_timing.rpt $(ECO_LAYOUT)/final.def $(ECO)/endpoints.txt

.PHONY: eco-figures eco-figures-test
eco-figures:
	$(call inputs,$(ECO_FIGURES_INPUTS))
	$(PYTHON) scripts/eco_figures.py --layout $(ECO_LAYOUT) --endpoints $(ECO)/endpoints.txt \
	  --build "$(ECO_FIGURES_BUILD)" --out $(ECO_FIGURES)

# the tables must stop on release 1.4's DEF, where no spare is connected, and on a timing
# report without the 100 MHz grade
eco-figures-test:
	$(call inputs,$(ECO_FIGURES_INPUTS))
	rm -rf $(ECO_FIGURES_TEST) && mkdir -p $(ECO_FIGURES_TEST)/base $(ECO_FIGURES_TEST)/grade
	for name in eco_fit.rpt masks.txt gds_masks.txt eco_timing.rpt; do \
	  ln -s $(abspath $(ECO_LAYOUT))/$$name $(ECO_FIGURES_TEST)/base/$$name; \
	  ln -s $(abspath $(ECO_LAYOUT))/$$name $(ECO_FIGURES_TEST)/grade/$$name; done
	ln -s $(abspath $(LAYOUT))/final.def $(ECO_FIGURES_TEST)/base/final.def
	ln -s $(abspath $(ECO_LAYOUT))/final.def $(ECO_FIGURES_TEST)/grade/final.def
	rm $(ECO_FIGURES_TEST)/grade/eco_timing.rpt
	grep -v '_100mhz ' $(ECO_LAYOUT)/eco_timing.rpt > $(ECO_FIGURES_TEST)/grade/eco_timing.rpt
	@for case in base grade; do \
	  if [ $$case = base ]; then expected='no spare is connected'; else expected='12 timing lines, fewer than 24'; fi; \
	  status=0; $(PYTHON) scripts/eco_figures.py --layout $(ECO_FIGURES_TEST)/$$case --endpoints $(ECO)/endpoints.txt \
	    --build test --out $(ECO_FIGURES_TEST)/$$case.rst > $(ECO_FIGURES_TEST)/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$expected" $(ECO_FIGURES_TEST)/$$case.log; then \
	    cat $(ECO_FIGURES_TEST)/$$case.log; echo "eco-figures-test: the $$case input passed"; exit 1; fi; \
	  echo "eco-figures-test: $$case stopped, $$(cat $(ECO_FIGURES_TEST)/$$case.log)"; \
	done

-include eco/bench.mk
