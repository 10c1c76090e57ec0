read_db $::env(RESULTS)/$::env(STAGE).odb
write_verilog $::env(RESULTS)/$::env(STAGE).v
