read_db $::env(HXE_DATABASE)
write_verilog $::env(HXE_VERILOG)
