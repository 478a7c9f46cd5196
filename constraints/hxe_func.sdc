# CLOCKS
# The functional core period also bounds the crossings and the reset ports.
set functional_period 888.889
create_clock -name core_clk -period $functional_period [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

# MODE
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/hxe_common.sdc
