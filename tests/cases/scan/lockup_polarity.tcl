# The lockup latch of chain 2, where the top's own segment passes from the
# ring's tree to the core's, becomes a DHLx1, which is open while its clock
# is high and so passes the launched bit at once.
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_2_0]
if { $latch eq "NULL" || ![string match DLL* [[$latch getMaster] getName]] } {
  error "no lockup latch scan_lockup_2_0"
}
$latch swapMaster [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]
puts "[$latch getName] is now a DHLx1"
