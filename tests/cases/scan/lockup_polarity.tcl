# The lockup latch in front of u_sc1 on chain 2 becomes a DHLx1, which is open
# while its clock is high and so passes the launched bit at once.
set block [ord::get_db_block]
set latch ""
set net [[[$block findInst u_sc1] findITerm "scan_in\[2\]"] getNet]
foreach iterm [$net getITerms] {
  if { [$iterm isOutputSignal] } {
    set latch [$iterm getInst]
  }
}
if { $latch eq "" || ![string match DLL* [[$latch getMaster] getName]] } {
  error "no lockup latch drives u_sc1/scan_in\[2\]"
}
$latch swapMaster [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]
puts "[$latch getName] is now a DHLx1"
