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
set block [ord::get_db_block]
set root_net [[$block findBTerm $clock_port] getNet]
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
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend macro_clocks [list $iterm $registers]
      $iterm disconnect
    }
  }
}

# TRUNK
# The clock enters at the middle of the east edge and runs along the
# horizontal centre line to taps about every 25 um. The trunk is a binary
# tree of buffers on that line, so every tap sees the same number of
# buffers and nearly the same wire. Each tap drives a local tree built by
# the tree builder below.
set dbu [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set tap_count [expr { max(1, round(double([$core dx]) / $dbu / 25.0)) }]
set tap_pitch [expr { double([$core dx]) / $tap_count }]
set trunk_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A tap that would fall on a macro moves to the nearer side of it.
proc clear_of_macros { x y } {
  set clearance [ord::microns_to_dbu 2.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
         $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance } {
      if { $x - [$box xMin] < [$box xMax] - $x } {
        return [clear_of_macros [expr { [$box xMin] - $clearance }] $y]
      }
      return [clear_of_macros [expr { [$box xMax] + $clearance }] $y]
    }
  }
  return $x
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

set taps {}
for { set index 0 } { $index < $tap_count } { incr index } {
  set x [expr { round([$core xMin] + ($index + 0.5) * $tap_pitch) }]
  lappend taps [list $index [clear_of_macros $x $centre_y]]
}

# Every register and clock gate on the root net moves to the nearest tap.
set sinks {}
foreach iterm [$root_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach tap $taps {
    set distance [expr { abs([lindex $tap 1] - $x) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest [lindex $tap 0]
      set nearest_distance $distance
    }
  }
  dict lappend sinks $nearest $iterm
}

set tap_nets {}
set trunk_inputs {}
foreach tap $taps {
  lassign $tap index x
  if { ![dict exists $sinks $index] } {
    continue
  }
  set buffer [place_buffer clock_tap_$index $trunk_cell $x $centre_y]
  set net [clock_net clock_tap_$index]
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $sinks $index] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  lappend trunk_inputs [list [$buffer findITerm A] $x]
}
puts "clock trunk: [llength $tap_nets] taps at a pitch of [format %.2f [expr { $tap_pitch / $dbu }]] um"

# Pairs of inputs are joined by a buffer midway between them, up to one root.
# An input left without a partner gets a buffer of its own, so every tap
# keeps the same depth.
set level 0
while { [llength $trunk_inputs] > 1 } {
  set joined {}
  set index 0
  foreach { left right } $trunk_inputs {
    set pair [list $left]
    if { $right ne "" } {
      lappend pair $right
    }
    set x [expr { ([lindex $pair 0 1] + [lindex $pair end 1]) / 2 }]
    set buffer [place_buffer clock_trunk_${level}_$index $trunk_cell [clear_of_macros $x $centre_y] $centre_y]
    set net [clock_net clock_trunk_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach input $pair {
      [lindex $input 0] connect $net
    }
    lappend joined [list [$buffer findITerm A] $x]
    incr index
  }
  set trunk_inputs $joined
  incr level
}

# The entry buffer sits at the clock pin and drives the trunk's root.
set entry_x [expr { [$core xMax] - [ord::microns_to_dbu 1.0] }]
set entry [place_buffer clock_entry $trunk_cell $entry_x $centre_y]
[$entry findITerm A] connect $root_net
set net [clock_net clock_entry]
[$entry findITerm Y] connect $net
[lindex $trunk_inputs 0 0] connect $net
require_supplies
detailed_placement

# LOCAL TREES
# Listed nets get trees: the taps and every gated net below them. The trunk
# above them is left as placed.
set tree_nets $tap_nets
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin joins the tree net that drives the nearest of the
# registers it shared a net with.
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
      set nearest_distance $distance
    }
  }
  $pin connect $nearest
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$nearest getName]"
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
    set driver [[$net getFirstOutput] getInst]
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
    set iterm [$driver findITerm A]
  }
}

set clock_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal] &&
         ([string match SDFH* [$master getName]] || [$master isBlock]) } {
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
set delay_index 0
set delay_step 20.0
set target ""
for { set round 0 } { $round < 40 } { incr round } {
  sta::worst_slack -max
  set groups {}
  foreach iterm $clock_sinks {
    lassign [branch_of $iterm] key root
    dict lappend groups $key [list [rise_latency $iterm] $root]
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
detailed_placement

# TIMING REPAIR
# Port budgets follow the mean clock arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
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
set extra [list {*}$clock_lines "clock_buffers $clock_buffers"]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $out/cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format summary >> $out/cts_paths.rpt
source flow/report.tcl
stage_report cts $extra
