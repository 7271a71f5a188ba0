# Each clock tree's scan flops are cut into the chains from one serpentine
# walk, in bands of rows, so neighbours in a chain are neighbours on the die.
# A chain takes one segment of every tree, and a lockup latch wherever it
# passes from one tree to another. A partition's chain ends in a latch on
# its own tree, so the partition pins keep their links from the RTL. Before
# placement the walk follows the netlist, and global placement stitches
# again with the same latches.
set block [ord::get_db_block]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A tree is named by the net at its root, past buffers and clock gates.
proc clock_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return $net
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

# SCAN FLOPS
set flops {}
set tree_flops [dict create]
set tree_nets [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      $scan_input disconnect
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend tree_flops [$root getName] $inst
    dict set tree_nets [$root getName] $root
  }
}

# LOCKUP LATCHES OF AN EARLIER STITCH
# Each one leaves its chain, its loads go back to its input net, and it
# waits under its name to be used again.
set spare_latches [dict create]
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set latched [[$inst findITerm Q] getNet]
  foreach pin {D CLK Q} {
    if { [[$inst findITerm $pin] getNet] ne "NULL" } {
      [$inst findITerm $pin] disconnect
    }
  }
  if { $latched ne "NULL" } {
    foreach iterm [$latched getITerms] {
      $iterm disconnect
      $iterm connect $data
    }
    foreach bterm [$latched getBTerms] {
      $bterm disconnect
      $bterm connect $data
    }
    odb::dbNet_destroy $latched
  }
  dict set spare_latches [$inst getName] $inst
}

# WALK
set band [ord::microns_to_dbu 2.7]
set walks [dict create]
dict for {tree members} $tree_flops {
  set walk {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend walk [list $row $key $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  dict set walks $tree [lmap entry $walk { lindex $entry 2 }]
}

# A partition's clock is the one of its pins that sits on a tree of flops.
proc block_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] } {
      set root [clock_root $net]
      if { [dict exists $::tree_nets [$root getName]] } {
        return $root
      }
    }
  }
  error "no clock tree reaches [$inst getName]"
}

# At the top the segment of the tree that clocks the partitions goes last,
# so scan_out leaves a register of the tree that the port budgets count
# from. The first segment needs no latch in front: the last partition's end
# latch opens at the falling edge and holds its bit for half a shift period
# against whichever tree the segment is on.
set tree_order [lsort [dict keys $walks]]
if { $scan_head ne "" } {
  set head_tree [[block_clock [$block findInst [lindex $scan_head 0]]] getName]
  set other_trees [lsearch -all -inline -exact -not $tree_order $head_tree]
  set tree_order [concat $other_trees [lsearch -all -inline -exact $tree_order $head_tree]]
}

# A DLLx1 is open while its clock is low. Clocked from the launching side,
# it holds the launched bit through the high phase, so the next tree may
# capture up to half a shift period late.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latch_count 0
set placed [expr { [llength $flops] > 0 && [[lindex $flops 0] isPlaced] }]

proc lockup { chain number data clock source } {
  set name scan_lockup_${chain}_$number
  if { [dict exists $::spare_latches $name] } {
    set latch [dict get $::spare_latches $name]
    dict unset ::spare_latches $name
  } else {
    set latch [odb::dbInst_create $::block $::latch_master $name]
  }
  set latched [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $latched
  if { $::placed } {
    set core [$::block getCoreArea]
    lassign $source x y
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$::latch_master getWidth]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$::latch_master getHeight]) }]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  incr ::latch_count
  return $latched
}

# A synchronizer's first stage that ends a chain, before a latch, a
# partition or scan_out, drives more than the second stage in functional
# mode, and the crossing check rejects it. Both wrappers name it meta.
proc synchronizer_stage { inst } {
  return [regexp {\.meta(\[\d+\])?\$} [$inst getName]]
}

proc end_off_synchronizer { segment } {
  set last [expr { [llength $segment] - 1 }]
  while { $last >= 0 && [synchronizer_stage [lindex $segment $last]] } {
    incr last -1
  }
  if { $last < 0 } {
    error "scan segment of only synchronizer stages: [[lindex $segment 0] getName]"
  }
  return [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]
}

# Port buffers, once inserted, stay at the ends of the chains.
proc port_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set longest 0
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  # A partition's chain starts at its scan_in port. The top's own segment
  # starts at the last partition's scan_out pin, and the top's scan_in
  # keeps its link to the first partition.
  if { $scan_head eq "" } {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [port_buffer $previous]
    if { $buffer ne "" && [llength [$previous getITerms]] == 1 } {
      set previous [[$buffer findITerm Y] getNet]
    }
  } else {
    set partition [$block findInst [lindex $scan_head 0]]
    set previous [[$partition findITerm "[lindex $scan_head 1]\[$chain\]"] getNet]
  }

  # TREE SEGMENTS
  set launch_tree ""
  set number 0
  set flop_count 0
  foreach tree $tree_order {
    set members [dict get $walks $tree]
    set length [expr { ([llength $members] + $scan_chains - 1) / $scan_chains }]
    set segment [lrange $members [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
    if { [llength $segment] == 0 } {
      continue
    }
    set segment [end_off_synchronizer $segment]
    if { $launch_tree ne "" } {
      set previous [lockup $chain $number $previous [dict get $tree_nets $launch_tree] $launch_place]
      incr number
    }
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] eq "NULL" } {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set previous [$output getNet]
    }
    set launch_tree $tree
    set launch_place [[lindex $segment end] getLocation]
    incr flop_count [llength $segment]
  }
  set longest [expr { max($longest, $flop_count) }]

  # END LATCH
  # A partition ends the chain in a latch on its tree, beside scan_out, so
  # the next partition or the top's first register can take the pin
  # directly whatever the skew between the trees.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_end_lockup && $launch_tree ne "" } {
    set place $launch_place
    if { [llength [$port getBPins]] > 0 } {
      set box [$port getBBox]
      set place [list [$box xMin] [$box yMin]]
    }
    set previous [lockup $chain $number $previous [dict get $tree_nets $launch_tree] $place]
    incr number
  }

  # The chain ends at the scan_out port, whose net from the RTL goes at the
  # first stitch: a partition's tie-low, or at the top the link from the
  # last partition, which now starts the top's own segment.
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
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if { [string match TIE* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1 } {
      odb::dbInst_destroy $driver
    }
  }
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  } elseif { [$old getName] eq [$port getName] } {
    # The link keeps the port's name from the RTL, which a written netlist
    # would read as the port itself.
    $old rename scan_head_$chain
  }
}

dict for {name latch} $spare_latches {
  odb::dbInst_destroy $latch
}
puts "scan chains: $scan_chains of up to $longest flops ([llength $flops] in all), $latch_count lockup latches"
