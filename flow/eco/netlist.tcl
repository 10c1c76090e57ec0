# SYNTHESIZED NETLISTS
# A flat netlist of the synthesis is read into global arrays under a tag: each instance's
# master and pins, each net's driver and loads, and the register that each flop holds, from
# the synthesis's register record. Names of escaped instances are given as the database
# keeps them, with their brackets escaped.
proc database_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
    set name [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc cell_class {master} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {} class
  return $class
}

# Kind of a master: macro, gate (clock gates), register, buffer or logic
proc master_kind {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name in the database's libraries"
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $master_name]} {
    return gate
  }
  if {[$master isSequential]} {
    return register
  }
  if {[cell_class $master_name] eq "BUF"} {
    return buffer
  }
  return logic
}

proc pin_direction {master_name pin} {
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "master $master_name has no pin $pin"
  }
  return [$mterm getIoType]
}

proc read_netlist {tag file registers} {
  upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver ${tag}_loads loads \
    ${tag}_source source ${tag}_instance instance ${tag}_inputs inputs ${tag}_outputs outputs
  array unset master
  array unset pins
  array unset driver
  array unset loads
  array unset source
  array unset instance
  set inputs {}
  set outputs {}

  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text

  foreach statement [split $text {;}] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
      if {$range eq ""} {
        set bits [list $name]
      } else {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      lappend ${direction}s {*}$bits
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body] || $cell eq "assign"} {
      error "$file: a statement that this reader does not take: [string range $statement 0 100]"
    }
    set name [database_name $name]
    set master($name) $cell
    set connections {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {[string index $expression 0] eq "\{"} {
        set nets [lmap net [split [string trim $expression "{} "] ,] {string trim $net}]
        set width [llength $nets]
        foreach net $nets {
          incr width -1
          lappend connections "$pin\[$width\]" $net
        }
      } elseif {$expression ne ""} {
        lappend connections $pin $expression
      }
    }
    set pins($name) $connections
    foreach {pin net} $connections {
      if {[pin_direction $cell $pin] eq "OUTPUT"} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }

  # Register record: source register, fate, instance
  set handle [open $registers]
  foreach line [split [read $handle] \n] {
    if {[string index $line 0] eq "#" || $line eq ""} {
      continue
    }
    lassign [split $line \t] register fate inst
    if {$fate eq "kept"} {
      set inst [database_name "\\$inst"]
      set source($inst) $register
      set instance($register) $inst
    }
  }
  close $handle
}

proc pin_net {tag inst pin} {
  upvar #0 ${tag}_pins pins
  foreach {name net} $pins($inst) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# The driver of a net, past any buffers
proc logic_driver {tag net} {
  upvar #0 ${tag}_driver driver ${tag}_master master
  while {[info exists driver($net)]} {
    lassign $driver($net) inst pin
    if {[master_kind $master($inst)] ne "buffer"} {
      return [list $inst $pin $net]
    }
    set net [pin_net $tag $inst A]
  }
  return [list "" "" $net]
}

# The loads of a net, past any buffers
proc logic_loads {tag net} {
  upvar #0 ${tag}_loads loads ${tag}_master master ${tag}_outputs outputs
  set found {}
  if {$net in $outputs} {
    lappend found [list port $net]
  }
  if {![info exists loads($net)]} {
    return $found
  }
  foreach load $loads($net) {
    lassign $load inst pin
    if {[master_kind $master($inst)] eq "buffer"} {
      lappend found {*}[logic_loads $tag [pin_net $tag $inst Y]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# SIMULATED VALUES
# Every net gets the values that it takes over the same random words on the ports, the
# register outputs and the macro outputs, evaluated 1,024 cases at once from each cell's
# function, which its class gives. Two nets with the same words compute, almost surely, the
# same function; the equivalence check after layout proves the result.
set simulation_width 1024
set simulation_mask [expr {(1 << $simulation_width) - 1}]
expr {srand(20261221)}

proc leaf_value {key} {
  global leaf_values simulation_width
  if {![info exists leaf_values($key)]} {
    set value 0
    for {set bit 0} {$bit < $simulation_width} {incr bit 30} {
      set value [expr {($value << 30) | int(rand() * (1 << 30))}]
    }
    set leaf_values($key) [expr {$value & $::simulation_mask}]
  }
  return $leaf_values($key)
}

proc cell_value {class pin inputs} {
  set mask $::simulation_mask
  switch -regexp -matchvar match -- $class {
    {^TIELO$} {
      return 0
    }
    {^TIEHI$} {
      return $mask
    }
    {^(BUF|INV)$} {
      set value [dict get $inputs A]
      return [expr {$class eq "INV" ? $value ^ $mask : $value}]
    }
    {^(AND|NAND|OR|NOR|XOR|XNOR)\d+$} {
      set base [lindex $match 1]
      set operation [dict get {AND & NAND & OR | NOR | XOR ^ XNOR ^} $base]
      set value [lindex $inputs 1]
      foreach {input word} [lrange $inputs 2 end] {
        set value [expr "\$value $operation \$word"]
      }
      return [expr {$base in {NAND NOR XNOR} ? $value ^ $mask : $value}]
    }
    {^(AO|OA|AOI|OAI)\d+$} {
      # Inputs grouped by letter: AO sums the products of its groups, OA multiplies their sums.
      set groups [dict create]
      foreach {input word} $inputs {
        dict lappend groups [string index $input 0] $word
      }
      set sum_of_products [string match AO* $class]
      set value [expr {$sum_of_products ? 0 : $mask}]
      dict for {letter words} $groups {
        set inner [expr {$sum_of_products ? $mask : 0}]
        foreach word $words {
          set inner [expr {$sum_of_products ? $inner & $word : $inner | $word}]
        }
        set value [expr {$sum_of_products ? $value | $inner : $value & $inner}]
      }
      return [expr {[regexp {^(AOI|OAI)} $class] ? $value ^ $mask : $value}]
    }
    {^(FA|MAJ|MAJI)$} {
      set a [dict get $inputs A]
      set b [dict get $inputs B]
      set c [dict get $inputs [expr {[dict exists $inputs CI] ? "CI" : "C"}]]
      set majority [expr {($a & $b) | ($a & $c) | ($b & $c)}]
      if {$class eq "MAJ"} {
        return $majority
      }
      if {$class eq "MAJI" || $pin eq "CON"} {
        return [expr {$majority ^ $mask}]
      }
      return [expr {$a ^ $b ^ $c ^ $mask}]
    }
  }
  error "no function known for cell class $class"
}

proc net_value {tag net} {
  upvar #0 ${tag}_value known ${tag}_driver driver ${tag}_master master ${tag}_pins pins \
    ${tag}_source source ${tag}_inputs inputs
  if {[info exists known($net)]} {
    return $known($net)
  }
  if {$net in $inputs} {
    set known($net) [leaf_value "port $net"]
    return $known($net)
  }
  if {![info exists driver($net)]} {
    error "net $net of netlist $tag has no driver"
  }
  lassign $driver($net) inst pin
  set cell $master($inst)
  switch [master_kind $cell] {
    register {
      set known($net) [leaf_value "register [expr {[info exists source($inst)] ? $source($inst) : $inst}] $pin"]
    }
    macro -
    gate {
      set known($net) [leaf_value "instance $inst $pin"]
    }
    default {
      set words {}
      foreach {input input_net} $pins($inst) {
        if {[pin_direction $cell $input] ne "OUTPUT"} {
          lappend words $input [net_value $tag $input_net]
        }
      }
      set known($net) [cell_value [cell_class $cell] $pin $words]
    }
  }
  return $known($net)
}

# ENDPOINTS
# Every register and clock-gate input but the clock, every macro input but the clock, and
# every output port, each with its net.
proc netlist_endpoints {tag} {
  upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_source source ${tag}_outputs outputs
  set endpoints [dict create]
  foreach inst [array names master] {
    set cell $master($inst)
    set kind [master_kind $cell]
    if {$kind ni {register macro gate}} {
      continue
    }
    foreach {pin net} $pins($inst) {
      set mterm [[[ord::get_db] findMaster $cell] findMTerm $pin]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] eq "CLOCK" || $pin in {CLK clk}} {
        continue
      }
      if {$kind eq "register"} {
        dict set endpoints [list register [expr {[info exists source($inst)] ? $source($inst) : $inst}] $pin] $net
      } else {
        dict set endpoints [list instance $inst $pin] $net
      }
    }
  }
  foreach port $outputs {
    dict set endpoints [list port $port] $port
  }
  return $endpoints
}
