source flow/setup.tcl
read_db $results/route.odb

# FILL
# Plain filler cells only: decap cells added after routing can break spacing to wires.
filler_placement $filler_masters
global_connect
check_placement

write_db $results/fill.odb
write_def $results/fill.def
