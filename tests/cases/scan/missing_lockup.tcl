# The end latch of chain 0, between the partition's last flop and its
# scan_out port, is bypassed and removed.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set latch ""
while { $latch eq "" } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "scan_out\[0\] has no driver"
  }
  set master [[$driver getMaster] getName]
  if { [string match DLL* $master] } {
    set latch $driver
  } elseif { [string match BUF* $master] } {
    set net [[$driver findITerm A] getNet]
  } else {
    error "scan_out\[0\] leaves [$driver getName] ($master), not an end latch"
  }
}
set data [[$latch findITerm D] getNet]
set latched [[$latch findITerm Q] getNet]
foreach iterm [$latched getITerms] {
  if { [$iterm getInst] ne $latch } {
    $iterm disconnect
    $iterm connect $data
  }
}
foreach bterm [$latched getBTerms] {
  $bterm disconnect
  $bterm connect $data
}
set name [$latch getName]
odb::dbInst_destroy $latch
odb::dbNet_destroy $latched
puts "$name bypassed"
