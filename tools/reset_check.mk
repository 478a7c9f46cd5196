# RESET CHECK
# Four states from the start, so every register is unknown until reset reaches it. The cell models run
# without their timing, and files given as a library only supply the modules that the design names.
RESET_CHECK = poppy sim --top reset_check_tb --seed 1 --threads 4 -nospecify
reset_check_library = $(foreach file,$(1),-v $(file))
