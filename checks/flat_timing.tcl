set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set final [expr {$::env(FINAL) eq "1"}]
set_thread_count $::env(THREADS)

# SOURCES
# NETLISTS holds level, netlist and parasitics for each level; the top comes last.
set netlists $::env(NETLISTS)
set top [lindex $netlists end-2]
set path_count 5

# CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set rams {fakeram_256x64 fakeram7_64x256}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}

set upper [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${upper}_nldm_${date}.lib*] {
      read_liberty $lib
    }
  }
}
foreach ram $rams {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# FLAT DESIGN
# The partitions' netlists define their modules, so the top links through them, with no
# abstract in between.
foreach {level netlist spef} $netlists {
  read_verilog $netlist
}
link_design -hier $top

# Partition instances of the top's netlist
set top_netlist [lindex $netlists end-1]
set channel [open $top_netlist]
set instances {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> module inst] && $module in $netlists && $module ne $top} {
    dict lappend instances $module $inst
  }
}
close $channel

# CONSTRAINTS
# The top's constraints name ports only, so they hold for the flat design. Behind a built
# tree the clocks are propagated and the port budgets count from the mean clock arrival.
if {$final} {
  set ::clock_tree_built 1
}
read_sdc constraints/$top.$mode.sdc
if {$final} {
  set_propagated_clock [all_clocks]
}

# PARTITION EXCEPTIONS
# Each partition's own constraints hold its exceptions (the clock crossing in the tracker),
# which the top's constraints leave to the partition. They are sourced once for each
# instance, with the partition's cells looked up inside that instance. Its clocks, loads,
# derates and port budgets are the top's business and are skipped, and so is any exception
# that names the partition's ports, since the top's constraints time those paths.
namespace eval ::partition_sdc {
  variable inst ""
  variable skipped 0
  variable applied 0
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
                   set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
                   set_input_transition set_max_transition set_max_fanout set_max_capacitance
                   source at_mean_arrival} {
    proc $command {args} {}
  }
  proc get_ports {args} {
    return {}
  }
  foreach command {get_cells get_pins get_nets} {
    proc $command {args} [string map [list COMMAND $command] {
      variable inst
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      ::COMMAND {*}$options [lmap pattern $patterns {string cat $inst / $pattern}]
    }]
  }
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
    proc $command {args} [string map [list COMMAND $command] {
      variable skipped
      variable applied
      foreach option [lrange $args 0 end-1] value [lrange $args 1 end] {
        if {$option in {-from -to -through} && [llength $value] == 0} {
          incr skipped
          return
        }
      }
      ::COMMAND {*}$args
      incr applied
    }]
  }
}

foreach {level netlist spef} $netlists {
  if {$level eq $top} {
    continue
  }
  foreach inst [dict get $instances $level] {
    set ::partition_sdc::inst $inst
    namespace eval ::partition_sdc [list ::source constraints/$level.$mode.sdc]
  }
}
puts "FLAT partition exceptions: $::partition_sdc::applied applied, $::partition_sdc::skipped on partition ports skipped"

# The SRAMs have a typical view only, so they take a 10% derate, as at their own level.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# PARASITICS
# Each partition's file is read once for each of its instances.
set annotated 0
foreach {level netlist spef} $netlists {
  if {$spef eq "-"} {
    continue
  }
  if {$level eq $top} {
    read_spef $spef
    incr annotated
    continue
  }
  foreach inst [dict get $instances $level] {
    read_spef -path $inst $spef
    incr annotated
  }
}
puts "FLAT parasitics read for $annotated instances and levels"

# A bad input for the check's own test changes the timing here, in a scope of its own.
proc apply_fault {file} {
  source $file
}
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "FLAT bad input $::env(FAULT)"
  apply_fault $::env(FAULT)
}

# FIGURES
# The owner of a pin is the partition instance it lies in, or the top.
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_bank[0-9]+|u_tracker)/} $name -> inst]} {
    return $inst
  }
  return top
}

set lines {}
with_output_to_variable text {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  lappend lines "FLAT $mode $corner UNANNOTATED $unannotated"
}
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  lappend lines [format "FLAT %s %s %s WNS %.1f TNS %.1f" $mode $corner $side $worst $total]

  set crossing 0
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5000 -endpoint_path_count 1] {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    if {[owner $from] eq [owner $to]} {
      continue
    }
    lappend lines [format "FLAT %s %s %s PATH %.1f %s %s" $mode $corner $side [get_property $path slack] \
      [get_full_name $from] [get_full_name $to]]
    if {[incr crossing] == $path_count} {
      break
    }
  }
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
