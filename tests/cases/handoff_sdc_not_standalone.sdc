# CLOCKS
create_clock -name tx_clk -period 909 [get_ports tx_clk]

# PORT BUDGETS
# The helper and the build folder of one machine, and a variable that only the helper sets
source /opt/signoff/sdc.tcl
read_sdc /work/main/constraints/rtb_bank.func.sdc
read_sdc /var/cache/calne-rtb/build/rtb_bank/flow.sdc
set_load [expr {$::env(PORT_LOAD) + 0}] [all_outputs]
set_input_delay {*}$outside -max 682 [get_ports wr_valid]
