# The shift mode with the scan_en port's timing cut, so that no scan-enable pin gets an arrival.
source constraints/hxe_shift.sdc
set_disable_timing [get_ports scan_en]
