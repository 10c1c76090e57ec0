set block [ord::get_db_block]

# The scan flop that a net feeds, through buffers and inverters
proc next_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set through ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[regexp {^(BUF|INV)} [$master getName]] && [$iterm isInputSignal]} {
        set through [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net $through
  }
  return ""
}

proc tenth_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index < 10} {incr index} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# LINKS OF CHAINS 0 AND 1 SWAPPED
# The tenth flop of each chain takes the other chain's ninth flop as its scan input, so each
# chain's head ends in the other chain's tail.
set first [[tenth_flop 0] findITerm SI]
set second [[tenth_flop 1] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "bad input: scan inputs of [[$first getInst] getName] and [[$second getInst] getName] swapped"
