set db [ord::get_db]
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

# CHAIN 0 CUT AT ITS TENTH FLOP
# Its scan input is taken off the chain and tied low.
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set index 0} {$index < 10} {incr index} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_cut_tie]
set low [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L] connect $low
set si [$flop findITerm SI]
$si disconnect
$si connect $low
puts "bad input: scan input of [$flop getName] tied low"
