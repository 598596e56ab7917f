# synthesis: $(SYNTH) SCRIPT WORDS
SYNTH_THREADS ?= 4
SYNTH = gatesyn

# place and route: $(PNR) SCRIPT
PNR_THREADS ?= 4
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)

# open tools, for pictures and what the router cannot read
OPENROAD = openroad -exit -no_init -threads $(PNR_THREADS)

# simulation: $(SIM) -f FILES --top TOP
SIM = poppy sim

# equivalence: $(EQCHECK) --config JOB
EQCHECK = eqcheck
