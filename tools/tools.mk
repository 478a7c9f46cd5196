# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_THREADS = 8

# PLACE AND ROUTE
ROUTER = laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)

# SIMULATION
SIMULATOR = poppy sim

# EQUIVALENCE
EQUIVALENCE = python3 tools/eqcheck.py --threads 4 --budget 1200
EQUIVALENCE_FILES = tools/eqcheck.py

# STAGE LOG FAULTS
# Messages of the router's timer that mean a constraint matched nothing or did nothing; a stage whose log
# holds one fails.
CONSTRAINT_FAULTS = STA-036[0-9]|STA-0471
