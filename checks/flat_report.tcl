set figure_files [lassign $argv out_file sources top]
set final_netlists [expr {[lindex $sources 0] eq "final"}]

set rows {}
set paths {}
set notes {}
set misses {}
foreach file $figure_files {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^FLAT (\S+) (\S+) (setup|hold) WNS (\S+) TNS (\S+)$} $line -> mode corner side wns tns]} {
      dict set rows "$mode $corner" $side [list $wns $tns]
      if {$wns < 0} {
        lappend misses "$side WNS $wns ps in $mode at [string toupper $corner]"
      }
    } elseif {[regexp {^FLAT (\S+) (\S+) (setup|hold) PATH (\S+) (\S+) (\S+)$} $line -> mode corner side slack from to]} {
      lappend paths [list $mode $corner $side $slack $from $to]
    } elseif {[regexp {^FLAT (\S+) (\S+) UNANNOTATED (\d+)$} $line -> mode corner count]} {
      dict set notes "$mode $corner" $count
    }
  }
  close $channel
}
if {[dict size $rows] != [llength $figure_files]} {
  puts "FLAT FAIL: [llength $figure_files] sessions, figures of [dict size $rows]"
  exit 1
}

proc table {header widths rows} {
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set text [list $rule]
  set format [join [lmap width $widths {string cat %- $width s}] " "]
  lappend text [string trimright [format $format {*}$header]] $rule
  foreach row $rows {
    lappend text [string trimright [format $format {*}$row]]
  }
  lappend text $rule
  return [join $text \n]
}

# RECORD
set text {}
lappend text "Flat timing of $top" [string repeat = [string length "Flat timing of $top"]] ""
if {$final_netlists} {
  lappend text "The top was linked with the final netlists of every level, each read with the parasitics\
extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast\
corners with propagated clocks, the top's constraints and each partition's own exceptions."
} else {
  lappend text "Not every level has its final netlist and extracted parasitics yet. The top was linked with the\
placed netlists of every level, with wires estimated from each level's placement and ideal clocks, and timed in every\
mode at the slow and fast corners with the top's constraints and each partition's own exceptions. This is not\
sign-off."
}
lappend text ""

lappend text "Results" "-------" ""
set table_rows {}
foreach key [lsort [dict keys $rows]] {
  lassign $key mode corner
  lassign [dict get $rows $key setup] setup_wns setup_tns
  lassign [dict get $rows $key hold] hold_wns hold_tns
  lappend table_rows [list $mode [string toupper $corner] $setup_wns $setup_tns $hold_wns $hold_tns]
}
lappend text [table {Mode Corner "Setup WNS (ps)" "Setup TNS (ps)" "Hold WNS (ps)" "Hold TNS (ps)"} \
  {6 6 14 14 14 14} $table_rows] ""
set unread [lmap {key count} $notes {if {$count == 0} continue; string cat "$count in $key"}]
if {[llength $unread] > 0} {
  lappend text "Drivers without parasitics: [join $unread {, }]." ""
}

lappend text "Worst paths across partition boundaries" "---------------------------------------" ""
lappend text "The worst endpoints whose path starts in one level and ends in another." ""
foreach key [lsort [dict keys $rows]] {
  lassign $key mode corner
  foreach side {setup hold} {
    set table_rows [lmap path $paths {
      lassign $path path_mode path_corner path_side slack from to
      if {$path_mode ne $mode || $path_corner ne $corner || $path_side ne $side} continue
      list $slack "``$from``" "``$to``"
    }]
    if {[llength $table_rows] == 0} {
      continue
    }
    set title "[string totitle $side], $mode, [string toupper $corner]"
    lappend text $title [string repeat ~ [string length $title]] ""
    set widths [list 10 [tcl::mathfunc::max {*}[lmap row $table_rows {string length [lindex $row 1]}]] \
      [tcl::mathfunc::max {*}[lmap row $table_rows {string length [lindex $row 2]}]]]
    lappend text [table {"Slack (ps)" Startpoint Endpoint} $widths $table_rows] ""
  }
}

# VERDICT
if {[llength $misses] > 0} {
  set verdict "FLAT FAIL $top: [join $misses {; }][expr {$final_netlists ? {} : { (placed netlists, not sign-off)}}]"
} elseif {!$final_netlists} {
  set verdict "FLAT NOT SIGN-OFF $top: timing met on the placed netlists"
} else {
  set verdict "FLAT PASS $top"
}
lappend text "Verdict: $verdict"
set channel [open $out_file w]
puts $channel [join $text \n]
close $channel
puts $verdict
exit [expr {[string match "FLAT PASS*" $verdict] ? 0 : 1}]
