# Chain 3 loses the scan input of its 100th flop counted from scan_out.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set position 0
while { $position < 100 } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "chain 3 ends after $position flops"
  }
  set master [[$driver getMaster] getName]
  if { [string match SDF* $master] } {
    incr position
    set net [[$driver findITerm SI] getNet]
  } elseif { [string match DLL* $master] } {
    set net [[$driver findITerm D] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
[$driver findITerm SI] disconnect
puts "scan input of [$driver getName] left open"
