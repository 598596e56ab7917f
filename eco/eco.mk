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
