source flow/setup.tcl
read_db $results/$::env(VIEW_STAGE).odb

# CONSTRAINTS OF ONE MODE
# The level's constraints of this mode are read as the flow reads them behind the tree, so
# the port budgets count from the mean clock arrival at the registers.
set mode $::env(MODE)
set ::clock_tree_built [expr {$::env(VIEW_STAGE) eq "final"}]
read_sdc constraints/$level.$mode.sdc

# STAND-ALONE COPY
# The timer writes the constraints as it holds them, with every variable and helper call
# resolved, so the copy reads no other file.
write_sdc -no_timestamp $::env(OUT)
puts "HANDOFF SDC $level $mode: $::env(OUT)"
