# Tool commands

# Synthesis: $(SYNTH) TOP OUT_DIR SDC FILE_LIST BLACKBOXES THREADS
SYNTH = gatesyn tools/synth.tcl

# Place and route: $(PNR) LOG SCRIPT
PNR = laypnr -exit -no_splash -threads $(THREADS) -log

# Simulation: $(SIM) -f FILES.f --top TB --seed N
SIM = poppy sim

# Equivalence: $(EQUIV) JOB
EQUIV = eqcheck --config
