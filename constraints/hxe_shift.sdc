# CLOCKS
# The crossings and the reset ports keep the bound of the functional core period.
set functional_period 888.889
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/hxe_common.sdc
