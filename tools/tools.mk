# synthesis: $(SYNTH) SCRIPT WORDS
SYNTH_THREADS ?= 4
SYNTH = gatesyn
# high effort left run grade-1 one failing endpoint fewer at 10 ns and 1.5% less cell area than medium;
# max effort and four tries gave the same netlist
SYNTH_EFFORT ?= high

# place and route: $(PNR) SCRIPT
PNR_THREADS ?= 4
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
# settings of the router's own that setup repair on the placement takes (runs area-1, rtl-1 and
# rx7-close-3). Both parts take them since the cell list lost the mixed-polarity AND-OR gates: without
# them the six-channel placement came to 48.95% of the free L area (run r17-place-1).
PNR_PLACE_REPAIR ?= tools/place_repair.tcl

# open tools, for pictures and what the router cannot read
OPENROAD = openroad -exit -no_init -threads $(PNR_THREADS)

# simulation: $(SIM) -f FILES --top TOP
SIM = poppy sim

# equivalence: $(EQCHECK) --config JOB
EQCHECK = eqcheck
