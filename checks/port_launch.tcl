set platform $::env(PLATFORM_DIR)
set mode func
set corner $::env(CORNER)
set out_file $::env(OUT)
set final [expr {$::env(FINAL) eq "1"}]
set_thread_count $::env(THREADS)

# The clock arrivals at the partitions' registers exist only behind built trees.
if {!$final} {
  puts "LAUNCH FAIL: the top's launch needs the final netlists and extracted parasitics of every level"
  exit 1
}

# SOURCES
# NETLISTS holds level, netlist and parasitics for each level; the top comes last.
set netlists $::env(NETLISTS)
set top [lindex $netlists end-2]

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
puts "LAUNCH partition exceptions: $::partition_sdc::applied applied, $::partition_sdc::skipped on partition ports skipped"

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
puts "LAUNCH parasitics read for $annotated instances and levels"

# A bad input for the check's own test changes what is asked for here, such as the
# instances of a partition.
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "LAUNCH bad input $::env(FAULT)"
  source $::env(FAULT)
}

# PORT BUDGETS
# Each partition's constraints are sourced once more, keeping only the least input delays:
# their clock, their value and the port patterns that they name.
namespace eval ::partition_budget {
  variable found {}
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
                   set_timing_derate set_driving_cell set_load set_output_delay set_input_transition
                   set_max_transition set_max_fanout set_max_capacitance set_max_delay set_min_delay
                   set_false_path set_multicycle_path set_disable_timing source} {
    proc $command {args} {}
  }
  foreach command {get_ports get_cells get_pins get_nets get_clocks get_lib_cells all_inputs all_outputs} {
    proc $command {args} {
      return [lindex $args end]
    }
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  proc set_input_delay {args} {
    variable found
    set clock ""
    set early 0
    set late 0
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock {
          set clock [lindex $args [incr index]]
        }
        -reference_pin {
          incr index
        }
        -min {
          set early 1
        }
        -max {
          set late 1
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            continue
          }
          lappend values $word
        }
      }
    }
    if {$early || !$late} {
      lassign $values delay patterns
      lappend found [list $clock $delay $patterns]
    }
  }
}

set budgets {}
foreach {level netlist spef} $netlists {
  if {$level eq $top} {
    continue
  }
  set ::partition_budget::found {}
  namespace eval ::partition_budget [list ::source constraints/$level.$mode.sdc]
  dict set budgets $level $::partition_budget::found
}

# ARRIVALS
# The early and late arrival at a pin of the rising edge of a clock, or of the data that it
# launches, from report_arrival; nothing where the pin has none.
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  foreach line [split $text \n] {
    if {![regexp {^\s*\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set early [lmap time [list $rise_early $fall_early] {
      if {![string is double -strict $time]} continue
      set time
    }]
    set late [lmap time [list $rise_late $fall_late] {
      if {![string is double -strict $time]} continue
      set time
    }]
    if {[llength $early] && [llength $late]} {
      return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  return {}
}

# Clock sinks of an instance: its rising-edge registers of the clock, without macros and
# clock gates, as the port budgets count them.
proc clock_sinks {inst clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match $inst/* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# The partition's own timing counts its input delays from one register, the one nearest the
# mean, which its hand-off constraints beside its netlist name for each clock.
proc budget_references {netlist mode} {
  set references {}
  set file [file rootname $netlist].$mode.sdc
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $channel
  return $references
}

# Hold paths from report_checks: for each path its endpoint, its slack, the delay of the hold
# buffers on it whose cell name matches the pattern, and those cells. The repairs name their
# hold buffers hold<number>. A path that does not parse gives an error.
proc hold_paths {text pattern} {
  set paths {}
  set starts [lmap range [regexp -all -inline -indices {Startpoint: } $text] {lindex $range 0}]
  lappend starts [string length $text]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set block [string range $text $start [expr {$end - 1}]]
    if {![regexp {Endpoint: (\S+)} $block -> endpoint]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]
        || ![regexp -indices {data arrival time} $block arrival_at]} {
      error "unparsed path report: [string range $block 0 200]"
    }
    set delay 0.0
    set cells {}
    set previous_cell ""
    set points 0
    foreach line [split [string range $block 0 [lindex $arrival_at 0]] \n] {
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> increment arrival pin]} {
        continue
      }
      incr points
      regsub {/[^/]*$} $pin {} cell
      if {$cell eq $previous_cell && [regexp $pattern $cell]} {
        set delay [expr {$delay + $increment}]
        dict set cells $cell 1
      }
      set previous_cell $cell
    }
    if {!$points} {
      error "no data points in the path report to $endpoint"
    }
    lappend paths [list $endpoint $slack $delay [dict keys $cells]]
  }
  return $paths
}

# FIGURES
set lines {}
set failures 0
with_output_to_variable text {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  lappend lines "LAUNCH $mode $corner drivers without parasitics $unannotated"
}

foreach {level netlist spef} $netlists {
  if {$level eq $top} {
    continue
  }
  set references [budget_references $netlist $mode]
  foreach inst [dict get $instances $level] {

    # Pin groups by clock and port base name, in the order of the constraints
    set group_delays {}
    set group_pins {}
    foreach budget [dict get $budgets $level] {
      lassign $budget clock delay patterns
      foreach pattern $patterns {
        set pins [get_pins -quiet $inst/$pattern]
        if {![llength $pins]} {
          lappend lines "LAUNCH $inst $pattern $clock no figure: no pin matches"
          incr failures
          continue
        }
        foreach pin $pins {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          regsub {\[[0-9]+\]$} [get_property $pin name] {} base
          dict set group_delays [list $clock $base] $delay
          dict lappend group_pins [list $clock $base] $pin
        }
      }
    }

    # Mean early clock arrival of the instance's registers, for each clock of its budgets,
    # and the early arrival of the register that the partition's own timing counts from
    set means {}
    foreach clock [lsort -unique [lmap budget [dict get $budgets $level] {lindex $budget 0}]] {
      set early {}
      foreach pin [clock_sinks $inst $clock] {
        set times [rising_arrival $pin $clock]
        if {![llength $times]} {
          lappend lines "LAUNCH $inst $clock no arrival at [get_full_name $pin]"
          incr failures
          continue
        }
        lappend early [lindex $times 0]
      }
      if {![llength $early]} {
        lappend lines "LAUNCH $inst $clock no figure: no register of the clock"
        incr failures
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
      dict set means $clock $mean
      lappend lines [format "LAUNCH %s %s mean clock arrival %.1f ps early, %d registers, earliest %.1f ps, latest %.1f ps" \
        $inst $clock $mean [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

      if {![dict exists $references $clock]} {
        lappend lines "LAUNCH $inst $clock no budget reference in the hand-off constraints of $level"
        incr failures
        continue
      }
      foreach reference [dict keys [dict get $references $clock]] {
        set pin [get_pins -quiet $inst/$reference]
        set times {}
        if {[llength $pin] == 1} {
          set times [rising_arrival $pin $clock]
        }
        if {![llength $times]} {
          lappend lines "LAUNCH $inst $clock no arrival at the budget reference $reference"
          incr failures
          continue
        }
        lappend lines [format "LAUNCH %s %s budget reference %s %.1f ps early, %+.1f ps from the mean" \
          $inst $clock $reference [lindex $times 0] [expr {[lindex $times 0] - $mean}]]
      }
    }

    set own_buffers "^[string map {. \\.} $inst]/hold\[0-9\]+\$"
    dict for {key pins} $group_pins {
      lassign $key clock base
      set delay [dict get $group_delays $key]
      if {![dict exists $means $clock]} {
        lappend lines "LAUNCH $inst $base $clock no figure: no mean clock arrival"
        incr failures
        continue
      }
      set mean [dict get $means $clock]

      # Least launch at the pins
      set least ""
      set under 0
      set missing 0
      foreach pin $pins {
        set times [rising_arrival $pin $clock]
        if {![llength $times]} {
          lappend lines "LAUNCH $inst $base $clock no arrival at [get_full_name $pin]"
          incr missing
          continue
        }
        set launch [expr {[lindex $times 0] - $mean}]
        if {$launch < $delay} {
          incr under
        }
        if {$least eq "" || $launch < $least} {
          set least $launch
          set least_pin $pin
        }
      }
      if {$missing || $least eq ""} {
        lappend lines "LAUNCH $inst $base $clock no figure: $missing of [llength $pins] pins without an arrival"
        incr failures
        continue
      }

      # The top's hold buffers ahead of the pin with the least launch, on its worst hold path
      with_output_to_variable text {
        report_checks -path_delay min -through $least_pin -group_path_count 1 -endpoint_path_count 1 \
          -format full -fields input_pin -digits 3 -no_line_splits
      }
      if {[catch {hold_paths $text {^hold[0-9]+$}} least_paths] || ![llength $least_paths]} {
        lappend lines "LAUNCH $inst $base $clock no figure: no hold path through [get_full_name $least_pin] $least_paths"
        incr failures
        continue
      }
      set least_path [lindex $least_paths 0]
      set top_buffer_delay [lindex $least_path 2]

      # Flat hold of the paths through the pins, the worst one to each endpoint inside the
      # instance, with the partition's own hold buffers on them
      with_output_to_variable text {
        report_checks -path_delay min -through $pins -group_path_count 100000 -endpoint_path_count 1 \
          -format full -fields input_pin -digits 3 -no_line_splits
      }
      set worst ""
      set bare ""
      set endpoints 0
      set buffers {}
      if {[catch {hold_paths $text $own_buffers} paths]} {
        lappend lines "LAUNCH $inst $base $clock no figure: $paths"
        incr failures
        continue
      }
      foreach path $paths {
        lassign $path endpoint slack buffer_delay cells
        if {![string match $inst/* $endpoint]} {
          continue
        }
        incr endpoints
        foreach cell $cells {
          dict set buffers $cell 1
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_endpoint [string range $endpoint [string length $inst/] end]
          set worst_buffer_delay $buffer_delay
        }
        if {$bare eq "" || $slack - $buffer_delay < $bare} {
          set bare [expr {$slack - $buffer_delay}]
        }
      }
      if {$worst eq ""} {
        lappend lines "LAUNCH $inst $base $clock no figure: no hold path through the pins to an endpoint in $inst"
        incr failures
        continue
      }

      # The report's worst slack must be the timer's own at the same endpoint
      set check [lindex [find_timing_paths -path_delay min -through $pins -sort_by_slack -group_path_count 1 \
                           -endpoint_path_count 1] 0]
      if {$check eq "" || ([string match $inst/* [get_full_name [get_property $check endpoint]]]
                           && abs([get_property $check slack] - $worst) > 0.01)} {
        lappend lines "LAUNCH $inst $base $clock no figure: the path report gives $worst ps, the timer another worst slack"
        incr failures
        continue
      }

      lappend lines [format "LAUNCH %s %s %s min %.1f ps at %s, %d pins, budget %s ps, %d under budget, top hold buffers %.1f ps, worst flat hold %.1f ps at %s" \
        $inst $base $clock $least [get_property $least_pin name] [llength $pins] $delay $under $top_buffer_delay \
        $worst $worst_endpoint]
      lappend lines [format "LAUNCH %s %s %s partition hold buffers %d on the paths to %d endpoints, %.1f ps on the worst, least slack without them %.1f ps" \
        $inst $base $clock [dict size $buffers] $endpoints $worst_buffer_delay $bare]
    }
  }
}

if {$failures} {
  lappend lines "LAUNCH FAIL: $failures figures or queries missing"
} else {
  lappend lines "LAUNCH PASS"
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
  exit 1
}
