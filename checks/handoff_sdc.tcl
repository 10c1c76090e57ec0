set faults 0

proc fault {file number text} {
  global faults
  puts "HANDOFF SDC $file:$number: $text"
  incr faults
}

if {$argc != 1} {
  puts "HANDOFF SDC FAIL: usage: tclsh checks/handoff_sdc.tcl FILE"
  exit 1
}
set file [lindex $argv 0]
if {![file isfile $file] || [file size $file] == 0} {
  puts "HANDOFF SDC FAIL $file: no such file, or empty"
  exit 1
}
set channel [open $file]
set text [read $channel]
close $channel

# LINES
# Comments are searched too: a path in a comment still names this machine.
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {(^|[;\[\{])\s*source(\s|$)} $line]} {
    fault $file $number "sources a file"
  }
  if {[regexp {/work([/\s\"'\}\];]|$)} $line]} {
    fault $file $number "names the path /work"
  }
  if {[regexp {/var/cache} $line]} {
    fault $file $number "names the path /var/cache"
  }
  if {[regexp {\$(::)?env\M|\$\{(::)?env\}} $line]} {
    fault $file $number "reads the environment"
  }
  if {[regexp {(^|[\s\{\[\"'=:,;])~?/[A-Za-z0-9_.]} $line]} {
    fault $file $number "names an absolute path"
  }
}

# COMMANDS
# The file is run in a safe interpreter in which every SDC command does nothing, so a
# variable that the file does not set, or a procedure that is not SDC, stops it.
set interpreter [interp create -safe]
interp eval $interpreter {
  proc unknown {command args} {
    if {![regexp {^(all|create|current|get|group|remove|reset|set)_} $command]} {
      error "calls $command, which is not an SDC command"
    }
    return ""
  }
}
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[catch {interp eval $interpreter $command} message]} {
    fault $file $first "does not run alone: $message"
  }
  set command ""
}
if {$command ne ""} {
  fault $file $first "command not complete at the end of the file"
}
interp delete $interpreter

if {![regexp -line {^\s*create_clock\s} $text]} {
  fault $file - "creates no clock"
}

# RESULT
if {$faults == 0} {
  puts "HANDOFF SDC PASS $file"
  exit 0
}
puts "HANDOFF SDC FAIL $file: $faults faults"
exit 1
