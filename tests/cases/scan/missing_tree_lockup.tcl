# The lockup latch of chain 0, where the top's own segment passes from the
# ring's tree to the core's, is bypassed and removed.
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0_0]
if { $latch eq "NULL" } {
  error "scan_lockup_0_0 not found"
}
set data [[$latch findITerm D] getNet]
set latched [[$latch findITerm Q] getNet]
foreach iterm [$latched getITerms] {
  if { [$iterm getInst] ne $latch } {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $latched
puts "scan_lockup_0_0 bypassed"
