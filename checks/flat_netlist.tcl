set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# PLACED LEVEL
# Until the flow writes final netlists, each level's placed database stands in: its netlist,
# and its wires estimated from the placement at the slow corner.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] {
      read_liberty $lib
    }
  }
}
foreach ram $sram_masters {
  read_liberty $platform/lib/NLDM/$ram.lib
}
foreach partition $partitions {
  read_liberty $::env(BUILD)/$partition/views/${partition}_ss.lib
}
read_db $::env(ODB)
read_sdc constraints/$level.func.sdc

write_verilog $out_dir/$level.v

source $platform/setRC.tcl
set_wire_rc -signal -layers $wire_layers_signal
set_wire_rc -clock -layer $wire_layer_clock
estimate_parasitics -placement -spef_file $out_dir/$level.spef
puts "FLAT $level netlist and estimated parasitics from $::env(ODB)"
