# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_THREADS = 8

# PLACE AND ROUTE
ROUTER = laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)
# Options of the router's own, which the layout stages add to OpenROAD's commands.
ROUTER_HOOK = tools/router_hook.tcl

# SIMULATION
SIMULATOR = poppy sim

# EQUIVALENCE
EQUIVALENCE = python3 tools/eqcheck.py --threads 4 --budget 1200
EQUIVALENCE_FILES = tools/eqcheck.py

# STAGE LOG FAULTS
# Messages of the router's timer that mean a constraint matched nothing or did nothing; a stage whose log
# holds one fails.
CONSTRAINT_FAULTS = STA-036[0-9]|STA-0471

# BENCH AT ANOTHER SIZE
# The bench and tests/cases/hxe_tb_size.sv are both tops, and the parameter option sets NUM_CMUL in each.
# Files given as a library only supply the cells that the design names.
BENCH_SIZE_SIMULATOR = $(SIMULATOR) --top hxe_tb --top hxe_tb_size --seed 1 --threads 4 --timescale 1ns/1ps
bench_size_parameter = -GNUM_CMUL=$(1)
bench_size_library = $(foreach file,$(1),-v $(file))

# LOCKSTEP SIMULATION
# Release 1.4's RTL and the power-recovered level's side by side (lp/lockstep.mk); the top is named per run, and
# the cell models are given as a library.
LOCKSTEP_SIMULATOR = $(SIMULATOR) --seed 1 --threads 4 --timescale 1ns/1ps
lockstep_top = --top $(1)
lockstep_library = $(foreach file,$(1),-v $(file))

# IDLE POWER
# A final netlist runs from X under tests/idle_power_tb.sv (lp/idle.mk), with the cell models without their
# timing and given as a library. The dump of $dumpvars names escaped instances without their backslash, which
# is how OpenROAD's read_vcd finds them.
IDLE_SIMULATOR = $(SIMULATOR) --top idle_power_tb --seed 1 --threads 4 -nospecify
idle_library = $(foreach file,$(1),-v $(file))
