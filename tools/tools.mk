# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_THREADS = 8

# PLACE AND ROUTE
ROUTER = laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)

# SIMULATION
SIMULATOR = poppy sim

# EQUIVALENCE
EQUIVALENCE = python3 tools/eqcheck.py --threads 4 --budget 1200
