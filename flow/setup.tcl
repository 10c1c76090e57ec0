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

# LIBERTY OF ONE CORNER
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach ram $sram_masters {
  lappend lib_files $platform/lib/NLDM/$ram.lib
}
foreach block $partitions {
  lappend lib_files $::env(BUILD)/$block/views/${block}_[string tolower $corner].lib
}

# CELL CHOICE
# Repairs use no flop without a scan twin and no fractional drive. SLVT is allowed; its
# share of the cells is reported after placement against the 28% cap.
# A picture needs the layout only.
if {![info exists ::env(PICTURE)]} {
  foreach lib $lib_files {
    read_liberty $lib
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}
