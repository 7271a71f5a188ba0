source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
load_stage place
read_constraints
set_dont_use $dont_use_cells

# The platform's clock wire is 51 ohm/um; the tree is routed on M4 to M6,
# which have 12 to 20.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$max_routing_layer

# CLOCK NETS
# At the top the clock pin feeds a clock mux, and the tree starts at the
# mux's output.
set block [ord::get_db_block]
proc clock_root { net } {
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
      break
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    set net $output
  }
  return $net
}
set root_net [clock_root [[$block findBTerm $clock_port] getNet]]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set clock_nets [list $root_net]
foreach gate $gates {
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}

# Any other net that clocks registers directly, such as the ring's, gets a
# tree of the tree builder's own.
set other_roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK} } {
      set net [$iterm getNet]
      if { $net ne "NULL" && $net ni $clock_nets && $net ni $other_roots } {
        lappend other_roots $net
      }
    }
  }
}
foreach net $other_roots {
  puts "clock root of its own: [$net getName] ([llength [$net getITerms]] pins)"
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before
# the registers. Their clock pins leave the tree here and join the register
# tree of their gate afterwards, with the registers that shared the net.
set macro_clocks {}
foreach net $clock_nets {
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] } {
      lappend registers $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] && [$master getName] ni $blocks } {
      lappend macro_clocks [list $iterm $registers]
      $iterm disconnect
    }
  }
}

# TRUNK
# The partition's clock enters at the middle of the east edge and runs
# along the horizontal centre line to taps about every 25 um. At the top it
# rises through the east column: one branch feeds a tap beside each
# partition's clk pin, the other runs up the column's centre line to taps
# about every 25 um. Each trunk is a binary tree of buffers on its line, so
# its taps see the same number of buffers and nearly the same wire, and
# every register tap drives a local tree built by the tree builder below.
set dbu [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set die [$block getDieArea]
set trunk_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A buffer that would fall on a macro moves to the nearer side of it, along
# its trunk's line.
proc clear_of_macros { x y axis { clearance_um 2.0 } } {
  set clearance [ord::microns_to_dbu $clearance_um]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
         $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance } {
      if { $axis eq "x" } {
        if { $x - [$box xMin] < [$box xMax] - $x } {
          return [clear_of_macros [expr { [$box xMin] - $clearance }] $y $axis $clearance_um]
        }
        return [clear_of_macros [expr { [$box xMax] + $clearance }] $y $axis $clearance_um]
      }
      if { $y - [$box yMin] < [$box yMax] - $y } {
        return [clear_of_macros $x [expr { [$box yMin] - $clearance }] $axis $clearance_um]
      }
      return [clear_of_macros $x [expr { [$box yMax] + $clearance }] $axis $clearance_um]
    }
  }
  return [expr { $axis eq "x" ? $x : $y }]
}

proc place_buffer { name master x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient R0
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net named exactly like an instance makes its SPEF nodes read as that
# instance's pins, so the nets take a suffix.
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# A tap buffer on the trunk's line drives the given pins.
proc place_tap { name position line axis pins } {
  if { $axis eq "x" } {
    set buffer [place_buffer $name $::trunk_cell $position $line]
  } else {
    set buffer [place_buffer $name $::trunk_cell $line $position]
  }
  set net [clock_net $name]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $position [$net getName]]
}

# Pairs of inputs are joined by a buffer midway between them, up to one root.
# An input left without a partner gets a buffer of its own, so every tap
# keeps the same depth. Inputs are {pin position} along the line.
proc join_trunk { inputs prefix line axis } {
  set level 0
  while { [llength $inputs] > 1 } {
    set joined {}
    set index 0
    foreach { left right } $inputs {
      set pair [list $left]
      if { $right ne "" } {
        lappend pair $right
      }
      set position [expr { ([lindex $pair 0 1] + [lindex $pair end 1]) / 2 }]
      if { $axis eq "x" } {
        set buffer [place_buffer ${prefix}_${level}_$index $::trunk_cell [clear_of_macros $position $line x] $line]
      } else {
        set buffer [place_buffer ${prefix}_${level}_$index $::trunk_cell $line [clear_of_macros $line $position y]]
      }
      set net [clock_net ${prefix}_${level}_$index]
      [$buffer findITerm Y] connect $net
      foreach input $pair {
        [lindex $input 0] connect $net
      }
      lappend joined [list [$buffer findITerm A] $position]
      incr index
    }
    set inputs $joined
    incr level
  }
  return [lindex $inputs 0 0]
}

# Register taps every 25 um along the line, and every sink on the root net
# moves to the nearest of them. Returns the taps' inputs.
proc register_taps { sinks low high line axis } {
  set count [expr { max(1, round(double($high - $low) / [ord::microns_to_dbu 25.0])) }]
  set pitch [expr { double($high - $low) / $count }]
  set taps {}
  for { set index 0 } { $index < $count } { incr index } {
    set position [expr { round($low + ($index + 0.5) * $pitch) }]
    if { $axis eq "x" } {
      lappend taps [list $index [clear_of_macros $position $::centre_line x]]
    } else {
      lappend taps [list $index [clear_of_macros $line $position y]]
    }
  }
  set groups {}
  foreach iterm $sinks {
    set location [[$iterm getInst] getLocation]
    set coordinate [lindex $location [expr { $axis eq "x" ? 0 : 1 }]]
    set nearest ""
    foreach tap $taps {
      set distance [expr { abs([lindex $tap 1] - $coordinate) }]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest [lindex $tap 0]
        set nearest_distance $distance
      }
    }
    dict lappend groups $nearest $iterm
  }
  set inputs {}
  foreach tap $taps {
    lassign $tap index position
    if { ![dict exists $groups $index] } {
      continue
    }
    set tap_input [place_tap clock_tap_$index $position $line $axis [dict get $groups $index]]
    lappend ::tap_nets [lindex $tap_input 2]
    lappend inputs [lrange $tap_input 0 1]
  }
  puts "clock trunk: [llength $inputs] taps at a pitch of [format %.2f [expr { $pitch / [ord::microns_to_dbu 1.0] }]] um"
  return $inputs
}

set tap_nets {}
set partition_pins {}
set register_sinks {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [[[$iterm getInst] getMaster] getName] in $blocks } {
    lappend partition_pins $iterm
  } else {
    lappend register_sinks $iterm
  }
}

if { [llength $blocks] == 0 } {
  # Partition: the centre line, entered from the east edge
  set centre_line [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set trunk_inputs [register_taps $register_sinks [$core xMin] [$core xMax] $centre_line x]
  set register_root [join_trunk $trunk_inputs clock_trunk $centre_line x]
  set entry_x [expr { [$core xMax] - [ord::microns_to_dbu 1.0] }]
  set entry [place_buffer clock_entry $trunk_cell $entry_x $centre_line]
  [$entry findITerm A] connect $root_net
  set net [clock_net clock_entry]
  [$entry findITerm Y] connect $net
  $register_root connect $net
} else {
  # Top: the column east of the partitions, entered at the clock mux
  set column_west 0
  foreach iterm $partition_pins {
    set column_west [expr { max($column_west, [[[$iterm getInst] getBBox] xMax]) }]
  }
  set column_line [expr { ($column_west + [$core xMax]) / 2 }]
  set centre_line $column_line
  set trunk_inputs [register_taps $register_sinks [$core yMin] [$core yMax] $column_line y]
  set register_root [join_trunk $trunk_inputs clock_trunk $column_line y]

  set partition_line [expr { $column_west + [ord::microns_to_dbu 2.0] }]
  set partition_inputs {}
  foreach iterm [lsort -command { apply { { a b } {
      expr { [lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1] } } } } $partition_pins] {
    set box [$iterm getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set tap_input [place_tap clock_tap_[[$iterm getInst] getName] $y $partition_line y [list $iterm]]
    lappend partition_inputs [lrange $tap_input 0 1]
  }
  set partition_root [join_trunk $partition_inputs clock_partition_trunk $partition_line y]

  set driver [[$root_net getFirstOutput] getInst]
  lassign [$driver getLocation] entry_x entry_y
  set entry [place_buffer clock_entry $trunk_cell $entry_x [expr { $entry_y + [ord::microns_to_dbu 2.0] }]]
  [$entry findITerm A] connect $root_net
  set net [clock_net clock_entry]
  [$entry findITerm Y] connect $net
  $register_root connect $net
  $partition_root connect $net
}
require_supplies
detailed_placement

# LOCAL TREES
# Listed nets get trees: the taps and every gated net below them. The trunk
# above them is left as placed.
set tree_nets $tap_nets
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach net $other_roots {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin gets a buffer of its own beside the nearest of the
# registers it shared a net with. The buffer copies the one that drives that
# register's leaf net and hangs on the same parent net, so the SRAM keeps the
# registers' latency while its pin load stays off their leaf net, whose slew
# it had raised above the limit. A leaf net that a clock gate or a trunk tap
# drives keeps its driver: the buffer then hangs on the leaf net itself.
set macro_index 0
foreach entry $macro_clocks {
  lassign $entry pin registers
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach register $registers {
    lassign [[$register getInst] getLocation] register_x register_y
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest [$register getNet]
      set nearest_register $register
      set nearest_distance $distance
    }
  }
  set leaf_driver [[$nearest getFirstOutput] getInst]
  set leaf_master [$leaf_driver getMaster]
  if { [string match BUF* [$leaf_master getName]] && ![string match clock_tap_* [$leaf_driver getName]] } {
    set parent [[$leaf_driver findITerm A] getNet]
  } else {
    set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set parent $nearest
  }
  lassign [[$nearest_register getInst] getLocation] register_x register_y
  set buffer [place_buffer clock_macro_$macro_index $leaf_master $register_x $register_y]
  set net [clock_net clock_macro_$macro_index]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr macro_index
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$buffer getName] ([$leaf_master getName]) from [$parent getName]"
}

# CLOCK CELLS BESIDE MACROS
# Rows beside a macro reach their first via to M5 up to 4 um from its halo,
# and the tree's BUFx12s there, on those rail ends, read the partition's
# worst static drop. Clock cells within the level's clearance of a macro's
# side move out to it, and the legalizer below places them.
if { [info exists clock_macro_clearance] } {
  set moved 0
  foreach inst [$block getInsts] {
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set drives_clock 1
      }
    }
    if { !$drives_clock } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set clear_x [clear_of_macros $x $y x $clock_macro_clearance]
    if { $clear_x != $x } {
      $inst setLocation [expr { [$box xMin] + $clear_x - $x }] [$box yMin]
      incr moved
    }
  }
  puts "clock cells moved clear of macros: $moved"
}

# LATENCY BALANCE
# The tree builder does not balance the trees behind clock gates against
# each other or against the ungated registers of a tap, which left 210 ps of
# skew. Sinks are grouped by tap and gate, and every group whose mean
# latency at the slow corner is short of the latest group's gets delay
# buffers where its branch leaves the tap net, one round at a time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_latency { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set latest [expr { max($latest, [[$paths next] arrival]) }]
  }
  $paths finish
  return [expr { $latest * 1e12 }]
}

# Nets on the way from a tap to a clock gate are shared between groups.
set gate_paths {}
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  while { 1 } {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if { [string match clock_tap_* [$driver getName]] } {
      break
    }
    dict set gate_paths [$net getName] 1
    set iterm [$driver findITerm A]
  }
}

# A sink's group and the group's own pin: the clock gate's input, or for
# ungated registers the top of their branch below every shared net.
proc branch_of { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    set output [$net getFirstOutput]
    if { $output eq "NULL" } {
      return {}
    }
    set driver [$output getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [list [$driver getName] [$driver findITerm CLK]]
    }
    if { [string match clock_tap_* [$driver getName]] || [dict exists $::gate_paths [$net getName]] } {
      set tap $driver
      while { ![string match clock_tap_* [$tap getName]] } {
        set tap [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
      }
      return [list [$tap getName] $iterm]
    }
    # The ring's tree ends at its clock mux, and is not balanced.
    set iterm [$driver findITerm A]
    if { $iterm eq "NULL" } {
      return {}
    }
  }
}

set clock_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal] &&
         ([string match SDFH* [$master getName]] || [string match DLL* [$master getName]] || [$master isBlock]) } {
      lappend clock_sinks $iterm
    }
  }
}

# A delay buffer goes in front of the given pins, next to the first of them.
proc insert_delay { pins name } {
  set source [[lindex $pins 0] getNet]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set buffer [place_buffer $name [[ord::get_db] findMaster $::delay_cell] $x $y]
  set net [clock_net $name]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

set delay_cell BUFx2_ASAP7_75t_L
set delay_step 20.0
set delay_index 0

# PARTITION INSERTION DELAY
# A partition's registers are clocked later than its clk pin by its own
# tree. Its views give their mean late latency at the slow corner, and the
# top's registers are balanced to that, first by a chain of delay buffers
# ahead of the register trunk, then group by group below. The latest of its
# registers, which the views also give, came 14 ps after their mean, so the
# top's port budgets counted from a later edge than the partitions' did.
set insertion 0.0
if { [llength $blocks] > 0 } {
  set view [open [block_view [lindex $blocks 0] [lindex $blocks 0]_ss.clock]]
  set text [read $view]
  close $view
  if { ![regexp {register_latency_ps ([0-9.]+)} $text -> insertion] } {
    error "no register latency in the partition's slow view"
  }
  sta::worst_slack -max
  set partition_latencies {}
  set register_latencies {}
  foreach iterm $clock_sinks {
    if { [branch_of $iterm] eq "" } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] in $blocks } {
      lappend partition_latencies [expr { [rise_latency $iterm] + $insertion }]
    } else {
      lappend register_latencies [rise_latency $iterm]
    }
  }
  set partition_mean [expr { [tcl::mathop::+ {*}$partition_latencies] / [llength $partition_latencies] }]
  set register_mean [expr { [tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies] }]
  set chain [expr { max(0, int(0.8 * ($partition_mean - $register_mean) / $delay_step)) }]
  for { set index 0 } { $index < $chain } { incr index } {
    insert_delay [list $register_root] clock_delay_$delay_index
    incr delay_index
  }
  puts [format "partition insertion %.1f ps: partitions at %.1f ps, registers at %.1f ps, %d chain buffers" \
    $insertion $partition_mean $register_mean $chain]
  estimate_parasitics -placement
}

set target ""
for { set round 0 } { $round < 40 } { incr round } {
  sta::worst_slack -max
  set groups {}
  foreach iterm $clock_sinks {
    set branch [branch_of $iterm]
    if { $branch eq "" } {
      continue
    }
    lassign $branch key root
    set latency [rise_latency $iterm]
    if { [[[$iterm getInst] getMaster] getName] in $blocks } {
      set latency [expr { $latency + $insertion }]
    }
    dict lappend groups $key [list $latency $root]
  }
  set means {}
  dict for {key members} $groups {
    set total 0.0
    foreach member $members {
      set total [expr { $total + [lindex $member 0] }]
    }
    dict set means $key [expr { $total / [llength $members] }]
  }
  # The target stays at the first round's latest group, and a group is
  # left alone within 60% of a buffer's delay of it, so no round overshoots
  # and raises the target for the rest.
  if { $target eq "" } {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set inserted 0
  dict for {key members} $groups {
    set deficit [expr { $target - [dict get $means $key] }]
    if { $deficit < 0.6 * $delay_step } {
      continue
    }
    set roots {}
    foreach member $members {
      set root [lindex $member 1]
      set net [[$root getNet] getName]
      if { ![dict exists $roots $net] || $root ni [dict get $roots $net] } {
        dict lappend roots $net $root
      }
    }
    set count [expr { max(1, int(0.7 * $deficit / $delay_step)) }]
    for { set index 0 } { $index < $count } { incr index } {
      dict for {net pins} $roots {
        insert_delay $pins clock_delay_$delay_index
        incr delay_index
        incr inserted
      }
    }
  }
  puts [format "latency balance round %d: target %.1f ps, spread %.1f ps, %d buffers" \
    $round $target [expr { $target - [tcl::mathfunc::min {*}[dict values $means]] }] $inserted]
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}

# RING TREE BALANCE
# In shift mode scan_clk clocks the ring's tree and the core's, and the
# ring's registers, about 390 ps ahead of the core's, pulled the mean arrival
# that the symbol inputs count from 21 ps (FF) to 34 ps (SS) early. A chain
# of delay buffers behind the ring's clock mux brings the ring tree's mean
# latency behind its mux to the core tree's behind its own. Both ring_clk
# crossings and the ring ports count from the ring's own registers, so they
# move with it.
proc on_tree { iterm root } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq $root } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
    if { $iterm eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
  }
}

proc mean_latency { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [rise_latency $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

set ring_chain 0
if { [llength $blocks] > 0 } {
  foreach ring_root $other_roots {
    set ring_pins {}
    set core_pins {}
    foreach iterm $clock_sinks {
      if { [[[$iterm getInst] getMaster] getName] in $blocks } {
        continue
      }
      if { [on_tree $iterm $ring_root] } {
        lappend ring_pins $iterm
      } elseif { [branch_of $iterm] ne "" } {
        lappend core_pins $iterm
      }
    }
    if { [llength $ring_pins] == 0 } {
      continue
    }
    set ring_mux [$ring_root getFirstOutput]
    set core_mux [$root_net getFirstOutput]
    set step $delay_step
    set last_mean ""
    set last_chain 0
    for { set round 0 } { $round < 6 } { incr round } {
      sta::worst_slack -max
      set ring_mean [expr { [mean_latency $ring_pins] - [rise_latency $ring_mux] }]
      set core_mean [expr { [mean_latency $core_pins] - [rise_latency $core_mux] }]
      set deficit [expr { $core_mean - $ring_mean }]
      puts [format "ring tree balance round %d: [$ring_root getName] %.1f ps, core %.1f ps behind their muxes, %d chain buffers" \
        $round $ring_mean $core_mean $ring_chain]
      if { $last_mean ne "" && $ring_chain > $last_chain } {
        set step [expr { ($ring_mean - $last_mean) / ($ring_chain - $last_chain) }]
      }
      if { $deficit < 0.6 * $step } {
        break
      }
      set last_mean $ring_mean
      set last_chain $ring_chain
      set count [expr { max(1, round($deficit / $step)) }]
      for { set index 0 } { $index < $count } { incr index } {
        set loads {}
        foreach iterm [$ring_root getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
        insert_delay $loads clock_delay_$delay_index
        incr delay_index
        incr ring_chain
      }
      estimate_parasitics -placement
    }
  }
}
detailed_placement

# TIMING REPAIR
# Port budgets follow the mean clock arrival once the tree is built, so the
# constraints are read again, on the tree's estimated wires. They reset the
# clock wire to the platform's figure, which is set again after them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

require_constrained
require_supplies

write_db $out/cts.odb

# REPORTS
# The latency span takes in the early and late derates of one corner.
set clock_report ""
set clock_lines {}
foreach corner $corners {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
  set corner_report [sta::redirect_string_end]
  append clock_report $corner_report
  if { [regexp {rise -> rise.*?(-?[0-9.]+)\s+(-?[0-9.]+) latency\s+(-?[0-9.]+) skew} $corner_report -> early late skew] } {
    lappend clock_lines "clock_latency_ps_$corner $early $late" "clock_skew_ps_$corner $skew"
  }
}
set file [open $out/cts_clock.rpt w]
puts $file $clock_report
close $file

set clock_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      incr clock_buffers
    }
  }
}
set extra [list {*}$clock_lines "clock_buffers $clock_buffers" "ring_chain_buffers $ring_chain"]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $out/cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format summary >> $out/cts_paths.rpt
source flow/report.tcl
stage_report cts $extra
