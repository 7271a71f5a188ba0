# Chains are cut from one serpentine walk over the placed scan flops, in
# bands of rows, so neighbours in a chain are neighbours on the die. Before
# placement the walk follows the netlist, and global placement stitches again.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      $scan_input disconnect
    }
  }
}
set band [ord::microns_to_dbu 2.7]
set walk {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  set key [expr { $row % 2 ? -$x : $x }]
  lappend walk [list $row $key $inst]
}
set walk [lsort -integer -index 1 $walk]
set walk [lsort -integer -index 0 $walk]

set count [llength $walk]
set length [expr { ($count + $scan_chains - 1) / $scan_chains }]

# Port buffers, once inserted, stay at the ends of the chains.
proc port_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [port_buffer $previous]
  if { $buffer ne "" && [llength [$previous getITerms]] == 1 } {
    set previous [[$buffer findITerm Y] getNet]
  }
  foreach entry [lrange $walk [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # A partition's chain ends at its scan_out port, whose tie-low from the
  # RTL goes at the first stitch. The top's own segment ends at the first
  # partition's scan_in pin, and the partitions carry the chain on.
  if { $scan_tail eq "" } {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [port_buffer [$port getNet]]
    if { $buffer ne "" } {
      set pin [$buffer findITerm A]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $previous
    } else {
      set old [$port getNet]
      $port disconnect
      $port connect $previous
    }
  } else {
    set pin [[$block findInst [lindex $scan_tail 0]] findITerm "[lindex $scan_tail 1]\[$chain\]"]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $previous
  }
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if { [string match TIE* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1 } {
      odb::dbInst_destroy $driver
    }
  }
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }
}
puts "scan chains: $scan_chains of up to $length flops ($count in all)"
