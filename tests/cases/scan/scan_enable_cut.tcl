# The 50th flop of chain 5, counted from scan_out, gets its scan enable from a
# tie-low cell, so it captures its functional input while the others shift.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set position 0
while { $position < 50 } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "chain 5 ends after $position flops"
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
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$driver findITerm SE] disconnect
[$driver findITerm SE] connect $low
puts "scan enable of [$driver getName] tied low"
