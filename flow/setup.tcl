# RUN
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# TECHNOLOGY AND CELLS
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $sram_masters {
  lappend lef_files $platform/lef/$ram.lef
}
foreach block $partitions {
  lappend lef_files $::env(BUILD)/$block/views/$block.lef
}

# LIBERTY BY CORNER
# A session reads one corner (CORNER), or several for repair (CORNERS, such as "ss ff"),
# each under its own name.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [string tolower $corner]}]
proc corner_libs {corner} {
  global platform sram_masters partitions
  set upper [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${upper}_nldm_${date}.lib*]
    }
  }
  foreach ram $sram_masters {
    lappend files $platform/lib/NLDM/$ram.lib
  }
  foreach block $partitions {
    lappend files $::env(BUILD)/$block/views/${block}_$corner.lib
  }
  return $files
}

# CELL CHOICE
# Repairs use no flop without a scan twin. The fractional-drive cells (xp) are allowed, so
# that sizing can take a cell on a path with slack down below x1 and hold repair takes the
# delay cells (HB1xp67 and up, 20% smaller than BUFx2). Synthesis still maps without them:
# a bank netlist mapped with them was 100 um2 smaller but took twice the setup repair in the
# layout and ended no smaller. SLVT is allowed; its share of the cells is reported after
# placement against the 28% cap.
# A picture needs the layout only.
if {![info exists ::env(PICTURE)]} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
      foreach lib [corner_libs $name] {
        read_liberty -corner $name $lib
      }
    }
  } else {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
  }
  set_dont_use {*x1p*_ASAP7* DFFHQx4*}
  if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
  }
}

# REPAIR TRADE-OFF
# Where a level's settings give repair_area_per_period, the repairs may spend that many
# percent of the area for one percent of the period. It applies to a loaded design, so each
# stage that repairs calls this after reading its checkpoint.
proc set_repair_tradeoff {} {
  global repair_area_per_period
  if {[info exists repair_area_per_period]} {
    set_opt_config -area_per_period $repair_area_per_period
  }
}

# CONSTRAINTS OF THE LAYOUT
# The layout is timed with scan_en and scan_mode free, so that the shift paths through
# the scan inputs get hold repair beside the functional ones; sign-off times each mode
# with its own case analysis. The copy leaves out only those two lines.
proc read_flow_sdc {} {
  global results
  set sdc_in [open $::env(SDC)]
  set lines [split [read $sdc_in] \n]
  close $sdc_in
  set sdc_out [open $results/flow.sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_(en|mode)\]} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_out
  read_sdc $results/flow.sdc
}

# WIRES
# Signal wires are estimated on the layers that carry most of them, the clock on the
# layer of its tree.
proc set_flow_wires {} {
  global platform wire_layers_signal wire_layer_clock
  source $platform/setRC.tcl
  set_wire_rc -signal -layers $wire_layers_signal
  set_wire_rc -clock -layer $wire_layer_clock
}
