ifndef LAYOUT_STAMPS
$(error eco/eco.mk needs the variables of flow/flow.mk: include it after that file)
endif

# release 1.1: per-channel trace offsets, as a patch to a copy of the released sources
ECO := build/eco
ECO_DESIGN := eco/design.json
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

.PHONY: eco-sources eco-synth

# patched copies of rtl/ and tb/
$(ECO)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.v) $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH)))

$(ECO)/rtl/.patched $(ECO)/tb/.patched &: $(ECO)/sources.sha
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	patch -d $(ECO) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then patch -d $(ECO) -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH); fi
	touch $(ECO)/rtl/.patched $(ECO)/tb/.patched

eco-sources: $(ECO)/rtl/.patched

# the patched design through the same synthesis
eco-synth: $(ECO)/rtl/.patched
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH)

# the change on the routed database of release 1.0, after its closure stage and before fill
ECO_LAYOUT := $(ECO)/layout
ECO_START := $(LAYOUT)/9_eco.odb
ECO_ENV = SAFT_BUILD=$(ECO_LAYOUT) SAFT_NETLIST=$(ECO_NETLIST) SAFT_SDC=$(LAYOUT_SDC) SAFT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
  SAFT_DONT_USE=$(LAYOUT_DONT_USE) SAFT_ECO_START=$(ECO_START)
ECO_STAMPS := $(ECO_LAYOUT)/stamps

.PHONY: eco-layout eco-gds eco-clock-report eco-picture

# $(call eco_step,NAME,COMMAND) runs a stage with its log and adds its run time to times.txt
define eco_step
	@mkdir -p $(ECO_LAYOUT)/logs
	@start=$$(date +%s%N); \
	$(2) > $(ECO_LAYOUT)/logs/$(1).log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	echo "$(1) $$(( tenths / 10 )).$$(( tenths % 10 )) s" >> $(ECO_LAYOUT)/times.txt; \
	echo "$(1): $$(( tenths / 10 )).$$(( tenths % 10 )) s, log in $(ECO_LAYOUT)/logs/$(1).log"
endef

# run-time views of the SRAMs, as release 1.0 used them
$(ECO_STAMPS)/views.sha: $(LAYOUT_SRAM_LIBS) $(LAYOUT_SRAM_LEFS) FORCE
	$(call stamp,$(LAYOUT_SRAM_LIBS) $(LAYOUT_SRAM_LEFS))

$(ECO_LAYOUT)/lib/.copied: $(ECO_STAMPS)/views.sha
	rm -rf $(ECO_LAYOUT)/lib $(ECO_LAYOUT)/lef
	mkdir -p $(ECO_LAYOUT)/lib $(ECO_LAYOUT)/lef
	cp $(LAYOUT_SRAM_LIBS) $(ECO_LAYOUT)/lib/
	cp $(LAYOUT_SRAM_LEFS) $(ECO_LAYOUT)/lef/
	touch $@

# new registers, decode and refusal, placed, clocked, stitched and routed
$(ECO_STAMPS)/eco_offset.sha: $(ECO_START) $(ECO_LAYOUT)/lib/.copied FORCE
	$(call stamp,flow/eco_offset.tcl $(BACKEND_SETTINGS) $(ECO_START) $(BACKEND_TIMING) $(EXTRACTION),$(ECO_ENV))

$(ECO_LAYOUT)/9_route.odb $(ECO_LAYOUT)/route_check.rpt $(ECO_LAYOUT)/chains.txt $(ECO_LAYOUT)/eco_placed.def \
  $(ECO_LAYOUT)/eco_placed.odb $(ECO_LAYOUT)/eco_offset.rpt &: $(ECO_STAMPS)/eco_offset.sha
	$(call eco_step,eco_offset,$(ECO_ENV) $(PNR) flow/eco_offset.tcl)
	@sed -n '/== routed, extracted wires/,/^    removed/p' $(ECO_LAYOUT)/eco_offset.rpt | grep -v '^    '

# both modes at both corners as placed, before routing
define eco_placed_mode
$(ECO_STAMPS)/eco_placed_$(1).sha: $(ECO_LAYOUT)/eco_placed.odb FORCE
	$$(call stamp,flow/eco_offset_report.tcl $$(BACKEND_SETTINGS) $$(ECO_LAYOUT)/eco_placed.odb $$(BACKEND_TIMING) \
	  $$(LAYOUT_SHIFT_SDC),$$(ECO_ENV) $(1))

$(ECO_LAYOUT)/eco_placed_$(1).rpt: $(ECO_STAMPS)/eco_placed_$(1).sha
	$$(call eco_step,eco_placed_$(1),$$(ECO_ENV) ECO_MODE=$(1) $$(PNR) flow/eco_offset_report.tcl)
	@sed -n '/setup WNS/p' $$@
endef
$(foreach mode,func shift,$(eval $(call eco_placed_mode,$(mode))))

# the closure stage of release 1.0 on the changed database
$(ECO_STAMPS)/9_eco.sha: $(ECO_LAYOUT)/9_route.odb FORCE
	$(call stamp,flow/eco.tcl $(BACKEND_SETTINGS) $(ECO_LAYOUT)/9_route.odb $(ECO_LAYOUT)/route_check.rpt \
	  $(BACKEND_TIMING) $(EXTRACTION),$(ECO_ENV))

$(ECO_LAYOUT)/9_eco.odb $(ECO_LAYOUT)/eco_check.rpt &: $(ECO_STAMPS)/9_eco.sha
	$(call eco_step,9_eco,$(ECO_ENV) $(PNR) flow/eco.tcl)
	@touch $(ECO_LAYOUT)/9_eco.odb $(ECO_LAYOUT)/eco_check.rpt
	@sed -n '/== after the eco/,/^$$/p' $(ECO_LAYOUT)/eco.rpt

# fill, the final DEF and netlist
$(ECO_STAMPS)/10_finish.sha: $(ECO_LAYOUT)/9_eco.odb FORCE
	$(call stamp,flow/finish.tcl $(BACKEND_SETTINGS) $(ECO_LAYOUT)/9_eco.odb $(ECO_LAYOUT)/eco_check.rpt,$(ECO_ENV))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/10_finish.odb &: $(ECO_STAMPS)/10_finish.sha
	$(call eco_step,10_finish,$(ECO_ENV) $(PNR) flow/finish.tcl)

$(ECO_STAMPS)/gds.sha: $(ECO_LAYOUT)/final.def FORCE
	$(call stamp,flow/gds.py $(ECO_LAYOUT)/final.def $(LAYOUT_PLATFORM)/sky130hd.lyt $(GDS_LEFS) $(GDS_LAYOUTS))

$(ECO_LAYOUT)/final.gds: $(ECO_STAMPS)/gds.sha
	$(call eco_step,gds,$(GDS_PYTHON) flow/gds.py --def $(ECO_LAYOUT)/final.def --top $(TOP) \
	  --tech $(LAYOUT_PLATFORM)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach layout,$(GDS_LAYOUTS),--gds $(layout)) --out $@)
	@tail -1 $(ECO_LAYOUT)/logs/gds.log

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/chains.txt $(ECO_LAYOUT)/eco_placed.def \
  $(ECO_LAYOUT)/eco_placed_func.rpt $(ECO_LAYOUT)/eco_placed_shift.rpt
eco-gds: $(ECO_LAYOUT)/final.gds

# clock insertion delay and skew of the changed block, one corner a session
define eco_clock_corner
$(ECO_STAMPS)/clock_$(1).sha: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/10_finish.odb FORCE
	$$(call stamp,flow/extract.tcl flow/clock_report.tcl $$(BACKEND_SETTINGS) $$(ECO_LAYOUT)/final.def \
	  $$(ECO_LAYOUT)/10_finish.odb $$(BACKEND_TIMING) $$(EXTRACTION),$$(ECO_ENV) $(1))

$(ECO_LAYOUT)/clock_$(1).rpt $(ECO_LAYOUT)/clock_$(1).spef &: $(ECO_STAMPS)/clock_$(1).sha
	$$(call eco_step,extract_$(1),SAFT_BUILD=$$(ECO_LAYOUT) SAFT_EXTRACT_DEF=$$(ECO_LAYOUT)/final.def \
	  SAFT_EXTRACT_CORNER=$(1) SAFT_EXTRACT_SPEF=$$(ECO_LAYOUT)/clock_$(1).spef $$(OPENROAD) flow/extract.tcl)
	$$(call eco_step,clock_$(1),$$(ECO_ENV) CLOCK_CORNER=$(1) $$(PNR) flow/clock_report.tcl)
	@grep -E '^  [a-z_]+ +[a-z]+ +[0-9]+ (registers|SRAM clock pins)' $$(ECO_LAYOUT)/clock_$(1).rpt
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call eco_clock_corner,$(corner))))

eco-clock-report: $(foreach corner,$(CLOCK_CORNERS),$(ECO_LAYOUT)/clock_$(corner).rpt)

# picture of the changed region, with the new cells highlighted
$(ECO_STAMPS)/picture.sha: $(ECO_LAYOUT)/final.def FORCE
	$(call stamp,flow/eco_picture.tcl $(LAYOUT_SETTINGS) $(ECO_LAYOUT)/final.def $(LAYOUT_KIT) $(LAYOUT_SRAM_LEFS),$(ECO_LAYOUT))

$(ECO_LAYOUT)/eco_region.png: $(ECO_STAMPS)/picture.sha
	$(call eco_step,picture,SAFT_BUILD=$(ECO_LAYOUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/eco_picture.tcl)
	@grep '^eco_picture:' $(ECO_LAYOUT)/logs/picture.log

eco-picture: $(ECO_LAYOUT)/eco_region.png

# picture of the whole routed block, as release 1.0 draws its own
$(ECO_STAMPS)/routed_picture.sha: $(ECO_LAYOUT)/final.def FORCE
	$(call stamp,flow/finish.tcl $(BACKEND_SETTINGS) $(ECO_LAYOUT)/final.def $(LAYOUT_KIT) $(LAYOUT_SRAM_LEFS),$(ECO_LAYOUT))

$(ECO_LAYOUT)/routed.png: $(ECO_STAMPS)/routed_picture.sha
	$(call eco_step,routed_picture,SAFT_BUILD=$(ECO_LAYOUT) FINISH_STEP=picture QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/finish.tcl)

eco-picture: $(ECO_LAYOUT)/routed.png
