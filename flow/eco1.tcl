source flow/load.tcl
source flow/eco1_lib.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
set patched_netlist $out/synth.v
if { [info exists ::env(ECO1_NETLIST)] } {
  set patched_netlist $::env(ECO1_NETLIST)
}
load_stage start
set block [ord::get_db_block]
set ::clock_tree_built 1
interp recursionlimit {} 50000

# TIMING OF THE START DATABASE
read_extracted_timing $out/start.spef
set slack_lines [corner_slack_lines start]

# CELL CLASSES
# Drive strength and threshold flavor are dropped, so a resized or swapped
# cell keeps its function name (NAND2xp5_ASAP7_75t_L and NAND2x2_ASAP7_75t_SL
# are both NAND2).
proc cell_function { master } {
  set stem [regsub {_ASAP7_75t_\w+$} $master ""]
  if { [regexp {^(.*?)x[0-9p]*$} $stem -> function] } {
    return $function
  }
  return $stem
}

proc function_kind { function } {
  switch -regexp -- $function {
    {^(BUF|HB[0-9])$} { return buffer }
    {^(DFF|SDF)} { return register }
    {^ICG} { return clock_gate }
    {^DLL|^DHL} { return latch }
    {^TIE} { return tie }
    {^(TAPCELL|FILLER|DECAP)} { return physical }
    default { return gate }
  }
}

# Pins of one class may be swapped without changing the function. For the
# symmetric gates that is every input, for the others each letter group
# (A1 and A2 of an AO21).
proc pin_class { function pin } {
  if { [regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*I?$} $function] } {
    return in
  }
  return [regsub {[0-9]+$} $pin ""]
}

# A register goes by its name without the cell suffix that synthesis adds.
proc register_base { name } {
  regsub {\$_\w+_$} $name "" base
  return $base
}

# The bus of a register bit, for registers that moved within a packed set
proc register_bus { base } {
  if { [regexp {^(.*)\\\[(\d+)\\\]$} $base -> bus index] } {
    return [list $bus $index]
  }
  if { [regexp {^_\d+_$} $base] } {
    return [list unnamed -1]
  }
  return [list $base -1]
}

proc odb_name { name } {
  if { [string index $name 0] eq "\\" } {
    set name [string range $name 1 end]
  }
  return [string map {[ \\[ ] \\]} [string trim $name]]
}

proc net_name { name } {
  set name [string trim $name]
  if { [regexp {^\\(\S+) (\[\d+\])$} $name -> vector bit] } {
    return $vector$bit
  }
  if { [string index $name 0] eq "\\" } {
    set name [string range $name 1 end]
  }
  return $name
}

# PATCHED NETLIST
# The synthesized netlist is flat and structural: port declarations, scalar
# wires and one instance per statement. Bus pins of the partitions are
# connected by concatenations, most significant bit first.
set channel [open $patched_netlist]
set lines [split [read $channel] \n]
close $channel
array set port_width {}
array set port_direction {}
foreach line $lines {
  if { [regexp {^  (input|output|wire) (?:\[(\d+):(\d+)\] )?(\S+|\\\S+ );$} $line -> direction msb lsb name] } {
    set name [net_name $name]
    if { $direction ne "wire" } {
      set port_direction($name) $direction
    }
    if { $msb ne "" } {
      set port_width($name) [list $msb $lsb]
    }
  }
}

proc expand_expression { expression } {
  set expression [string trim $expression]
  if { [regexp {^\{(.*)\}$} $expression -> items] } {
    set bits {}
    foreach item [regexp -all -inline {\\\S+ (?:\[\d+\])?|[^\s,]+} $items] {
      lappend bits [net_name $item]
    }
    return $bits
  }
  set name [net_name $expression]
  if { [info exists ::port_width($name)] } {
    lassign $::port_width($name) msb lsb
    set bits {}
    for { set bit $msb } { $bit >= $lsb } { incr bit -1 } {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

namespace eval P {}
set P::cells {}
set inst ""
foreach line $lines {
  if { $inst eq "" } {
    if { [regexp {^  (\w+) (\\\S+ |\S+) \($} $line -> master name] } {
      set inst [odb_name $name]
      set master_object [[ord::get_db] findMaster $master]
      if { $master_object eq "NULL" } {
        error "eco1: no master $master for $inst in $patched_netlist"
      }
      set P::master($inst) $master
      set P::kind($inst) [expr { [$master_object isBlock] ? "block" : [function_kind [cell_function $master]] }]
      set P::inputs($inst) {}
      set P::outputs($inst) {}
      lappend P::cells $inst
    }
    continue
  }
  if { [string match "  );" $line] } {
    set inst ""
    continue
  }
  if { ![regexp {^    \.(\w+)\((.*)\),?$} $line -> pin expression] } {
    error "eco1: unread line in $inst: $line"
  }
  set bits [expand_expression $expression]
  set count [llength $bits]
  set index [expr { $count - 1 }]
  foreach bit $bits {
    set pin_name [expr { $count > 1 || [$master_object findMTerm $pin] eq "NULL" ? "$pin\[$index\]" : $pin }]
    incr index -1
    set mterm [$master_object findMTerm $pin_name]
    if { $mterm eq "NULL" } {
      error "eco1: $master has no pin $pin_name ($inst)"
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      lappend P::outputs($inst) $pin_name $bit
      set P::driver($bit) [list $inst $pin_name]
    } elseif { [$mterm getSigType] ni {POWER GROUND} } {
      lappend P::inputs($inst) $pin_name $bit
      lappend P::loads($bit) [list $inst $pin_name]
    }
  }
}
unset lines
foreach name [array names port_direction] {
  foreach bit [expand_expression $name] {
    if { $port_direction($name) eq "input" } {
      set P::driver($bit) [list PORT $bit]
    } else {
      lappend P::loads($bit) [list PORT $bit]
    }
  }
}
puts "eco1: patched netlist $patched_netlist, [llength $P::cells] cells"

# ROUTED DATABASE
# The same tables for the database, whose nets go by name.
namespace eval D {}
set D::cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr { [$master isBlock] ? "block" : [function_kind [cell_function [$master getName]]] }]
  if { $kind eq "physical" } {
    continue
  }
  set name [$inst getName]
  set D::master($name) [$master getName]
  set D::kind($name) $kind
  set D::inputs($name) {}
  set D::outputs($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      lappend D::outputs($name) $pin [$net getName]
      set D::driver([$net getName]) [list $name $pin]
    } else {
      lappend D::inputs($name) $pin [$net getName]
    }
  }
  lappend D::cells $name
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$bterm getIoType] eq "INPUT" } {
    set D::driver([$net getName]) [list PORT [$bterm getName]]
  }
}
puts "eco1: routed database, [llength $D::cells] cells besides fill and taps"

# SUPPORT
# The registers, ports and partition or macro pins that a net depends on,
# through every combinational cell. A register, clock gate or latch ends
# the search, so the support of a register input is its fan-in cone's edge.
proc boundary { side net } {
  if { ![info exists ${side}::driver($net)] } {
    return "none"
  }
  lassign [set ${side}::driver($net)] inst pin
  if { $inst eq "PORT" } {
    return "port:$pin"
  }
  switch [set ${side}::kind($inst)] {
    register { return "reg:[register_base $inst]" }
    block { return "pin:$inst/$pin" }
    clock_gate - latch { return "cell:$inst" }
    tie { return "tie:[cell_function [set ${side}::master($inst)]]" }
  }
  return ""
}

proc support { side net } {
  if { [info exists ${side}::support($net)] } {
    return [set ${side}::support($net)]
  }
  set edge [boundary $side $net]
  if { $edge ne "" } {
    set result [list $edge]
  } else {
    set inst [lindex [set ${side}::driver($net)] 0]
    set result {}
    foreach {pin input} [set ${side}::inputs($inst)] {
      lappend result {*}[support $side $input]
    }
    set result [lsort -unique $result]
  }
  set ${side}::support($net) $result
  return $result
}

proc pin_net { side inst pin } {
  foreach {name net} [set ${side}::inputs($inst)] {
    if { $name eq $pin } {
      return $net
    }
  }
  return ""
}

# REGISTER MATCH
# Registers are matched by name. A packed configuration or status set that
# gains a field moves the bits above it, so the database's
# u_config_crossing.held_config[42] holds the patched netlist's
# held_config[46]. Registers whose support differs from their namesake's
# are therefore matched again by their support: a bit of the same bus whose
# fan-in reads the same registers, ports and pins (its own output counted
# as itself). Bits of one bus with equal support are paired in index
# order. The rest keep their names if the database's namesake is free, and
# a register without a partner is new.
array set P::register {}
array set D::register {}
foreach inst $P::cells {
  if { $P::kind($inst) eq "register" } {
    set P::register([register_base $inst]) $inst
  }
}
foreach inst $D::cells {
  if { $D::kind($inst) eq "register" } {
    set D::register([register_base $inst]) $inst
  }
}

proc register_support { side base } {
  set inst [set ${side}::register($base)]
  set tokens {}
  foreach token [support $side [pin_net $side $inst D]] {
    lappend tokens [expr { $token eq "reg:$base" ? "self" : $token }]
  }
  return $tokens
}

# Patched support in the database's names, or "" while a register in it
# has no partner yet
proc translated_support { base } {
  set tokens {}
  foreach token [register_support P $base] {
    if { [regexp {^reg:(.*)$} $token -> name] } {
      if { ![info exists ::match($name)] } {
        return ""
      }
      set token "reg:$::match($name)"
    }
    lappend tokens $token
  }
  return [lsort $tokens]
}

array set match {}
array set claimed {}
set unsettled {}
foreach base [lsort [array names P::register]] {
  if { [info exists D::register($base)] } {
    set match($base) $base
    set claimed($base) $base
  } else {
    lappend unsettled $base
  }
}
# A pair stands only while the patched support, in the database's names,
# equals the partner's. A register that reads an unsettled one is unsettled
# too, since a shifted bus looks consistent bit by bit under its old names.
while { 1 } {
  set suspects {}
  foreach base [array names match] {
    set tokens [translated_support $base]
    if { $tokens eq "" || $tokens ne [lsort [register_support D $match($base)]] } {
      lappend suspects $base
    }
  }
  if { [llength $suspects] == 0 } {
    break
  }
  foreach base $suspects {
    unset claimed($match($base))
    unset match($base)
    lappend unsettled $base
  }
}
set grown {}
foreach base $unsettled {
  if { ![info exists D::register($base)] } {
    lappend grown [lindex [register_bus $base] 0]
  }
}
set grown [lsort -unique $grown]

proc index_order { a b } {
  return [expr { [lindex [register_bus $a] 1] - [lindex [register_bus $b] 1] }]
}

# Bits of one bus with equal support, paired in index order. Where the
# patched bus has more of them, the new bits are those left out of the
# pairing with the least index shift (a field inserted below a bit moves it
# up by the field's width).
proc pair_in_order { bases partners } {
  set bases [lsort -command index_order $bases]
  set partners [lsort -command index_order $partners]
  set count [llength $bases]
  set partner_count [llength $partners]
  if { $partner_count > $count } {
    return {}
  }
  set cost(0,0) 0
  for { set i 1 } { $i <= $count } { incr i } {
    set cost($i,0) 0
  }
  for { set j 1 } { $j <= $partner_count } { incr j } {
    set cost(0,$j) inf
  }
  for { set i 1 } { $i <= $count } { incr i } {
    for { set j 1 } { $j <= $partner_count } { incr j } {
      set shift [expr { abs([lindex [register_bus [lindex $bases [expr {$i - 1}]]] 1] \
                            - [lindex [register_bus [lindex $partners [expr {$j - 1}]]] 1]) }]
      set paired [expr { $cost([expr {$i - 1}],[expr {$j - 1}]) eq "inf" ? "inf" : $cost([expr {$i - 1}],[expr {$j - 1}]) + $shift }]
      set skipped $cost([expr {$i - 1}],$j)
      if { $paired ne "inf" && ($skipped eq "inf" || $paired <= $skipped) } {
        set cost($i,$j) $paired
        set choice($i,$j) pair
      } else {
        set cost($i,$j) $skipped
        set choice($i,$j) skip
      }
    }
  }
  set pairs {}
  set i $count
  set j $partner_count
  while { $j > 0 } {
    if { $choice($i,$j) eq "pair" } {
      lappend pairs [lindex $bases [expr {$i - 1}]] [lindex $partners [expr {$j - 1}]]
      incr j -1
    }
    incr i -1
  }
  return $pairs
}

set fallback_done 0
while { 1 } {
  set progress 0
  set patched_keys {}
  foreach base $unsettled {
    set tokens [translated_support $base]
    if { $tokens ne "" } {
      dict lappend patched_keys [list [lindex [register_bus $base] 0] $tokens] $base
    }
  }
  set database_keys {}
  foreach base [array names D::register] {
    if { ![info exists claimed($base)] } {
      dict lappend database_keys [list [lindex [register_bus $base] 0] [lsort [register_support D $base]]] $base
    }
  }
  dict for {key bases} $patched_keys {
    if { ![dict exists $database_keys $key] } {
      continue
    }
    foreach {base partner} [pair_in_order $bases [dict get $database_keys $key]] {
      set match($base) $partner
      set claimed($partner) $base
      set unsettled [lsearch -all -inline -exact -not $unsettled $base]
      incr progress
    }
  }
  if { $progress > 0 } {
    continue
  }
  # Changed registers of a bus that did not grow keep their names, so the
  # registers that read them can be settled in the next turn.
  foreach base $unsettled {
    if { [lindex [register_bus $base] 0] ni $grown && [info exists D::register($base)] && ![info exists claimed($base)] } {
      set match($base) $base
      set claimed($base) $base
      set unsettled [lsearch -all -inline -exact -not $unsettled $base]
      incr progress
    }
  }
  if { $progress == 0 } {
    break
  }
}
foreach base $unsettled {
  if { [info exists D::register($base)] && ![info exists claimed($base)] } {
    set match($base) $base
    set claimed($base) $base
    set unsettled [lsearch -all -inline -exact -not $unsettled $base]
  }
}
set new_registers [lsort $unsettled]
set renamed {}
set changed_registers {}
foreach base [lsort [array names match]] {
  if { $match($base) ne $base } {
    lappend renamed $base
  }
  if { [translated_support $base] ne [lsort [register_support D $match($base)]] } {
    lappend changed_registers $base
  }
}
set removed_registers {}
foreach base [array names D::register] {
  if { ![info exists claimed($base)] } {
    lappend removed_registers $base
  }
}
puts "eco1: registers [array size match] matched, [llength $renamed] renamed, [llength $changed_registers] changed,\
  [llength $new_registers] new, [llength $removed_registers] without a partner"
foreach base $new_registers {
  puts "eco1: new register $base"
}
foreach base $changed_registers {
  puts "eco1: changed register $base"
}
foreach base $removed_registers {
  puts "eco1: register without partner $base"
}
if { [llength $removed_registers] > 0 } {
  error "eco1: [llength $removed_registers] registers of the database have no partner in the patched netlist"
}

# OTHER ENDPOINTS
# Partition, macro and clock gate inputs and the output ports are compared
# by support as well. The scan outputs are left out: the chains are
# stitched after synthesis.
proc translate { tokens } {
  set result {}
  foreach token $tokens {
    if { [regexp {^reg:(.*)$} $token -> name] } {
      if { ![info exists ::match($name)] } {
        set token "new:$name"
      } else {
        set token "reg:$::match($name)"
      }
    }
    lappend result $token
  }
  return [lsort $result]
}

set changed_pins {}
foreach inst $P::cells {
  if { $P::kind($inst) ni {block clock_gate} } {
    continue
  }
  foreach {pin net} $P::inputs($inst) {
    set database_net [pin_net D $inst $pin]
    if { $database_net eq "" || [translate [support P $net]] ne [lsort [support D $database_net]] } {
      lappend changed_pins [list $inst $pin $net]
    }
  }
}
set changed_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "OUTPUT" || [string match scan_out* $name] } {
    continue
  }
  set database_net [[$bterm getNet] getName]
  if { ![info exists P::driver($name)] || [translate [support P $name]] ne [lsort [support D $database_net]] } {
    lappend changed_ports [list $name $name]
  }
}
puts "eco1: [llength $changed_pins] partition, macro or clock gate pins and [llength $changed_ports] output ports changed"
foreach item [concat $changed_pins $changed_ports] {
  puts "eco1: changed endpoint $item"
}

# EDITS
# The router takes the database as it stands before any cell or net
# changes, and routes again only the nets whose wires are destroyed below.
routing_layers
global_route -start_incremental
set db [ord::get_db]
set cell_count 0
set net_count 0
set added_cells {}
set disconnected_nets {}

proc new_net { } {
  set name eco1_net_$::net_count
  incr ::net_count
  return [odb::dbNet_create $::block $name]
}

proc connect { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old getName] eq $net_name } {
      return
    }
    dict set ::disconnected_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [$::block findNet $net_name]
}

# Database nets through buffers to the net that drives them
proc root { net } {
  while { [info exists D::driver($net)] } {
    lassign $D::driver($net) inst pin
    if { $inst eq "PORT" || $D::kind($inst) ne "buffer" } {
      break
    }
    set net [pin_net D $inst A]
  }
  return $net
}

proc gate_key { function output pairs } {
  set classes {}
  foreach {pin net} $pairs {
    lappend classes "[pin_class $function $pin]=$net"
  }
  return "$function|$output|[lsort $classes]"
}

# Every database gate by its function and the nets at its inputs, so a
# patched gate that reads the same nets reuses the gate that stands there.
array set D::gate {}
foreach inst $D::cells {
  if { $D::kind($inst) ne "gate" } {
    continue
  }
  set pairs {}
  foreach {pin net} $D::inputs($inst) {
    lappend pairs $pin [root $net]
  }
  set function [cell_function $D::master($inst)]
  foreach {pin net} $D::outputs($inst) {
    set key [gate_key $function $pin $pairs]
    if { ![info exists D::gate($key)] } {
      set D::gate($key) $net
    }
  }
}

# REGISTER NAMES
# Registers take the patched netlist's names, in two steps since a moved
# bit's new name can still be held by another register.
set renames {}
array set register_inst {}
foreach base [array names match] {
  set inst [$block findInst $D::register($match($base))]
  set register_inst($base) $inst
  if { [$inst getName] ne $P::register($base) } {
    lappend renames $inst $P::register($base)
  }
}
set index 0
set kept_names {}
foreach {inst name} $renames {
  lappend kept_names [$inst getName]
  $inst rename eco1_rename_$index
  incr index
}
# An unnamed register's new name can belong to a gate of the database, so
# it keeps its old one.
set renamed_count 0
foreach {inst name} $renames old $kept_names {
  if { [$inst rename $name] } {
    incr renamed_count
  } else {
    $inst rename $old
    puts "eco1: register $old keeps its name, $name is taken"
  }
}
puts "eco1: $renamed_count registers renamed"

# NEW REGISTERS
# Each becomes the scan flop of its drive, as at the floorplan stage. Its
# clock, scan enable and chain position are set once it is placed.
array set new_output {}
foreach base $new_registers {
  set name $P::register($base)
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $P::master($name) -> drive flavor] } {
    error "eco1: new register $name is a $P::master($name)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  set net [new_net]
  [$inst findITerm QN] connect $net
  set new_output($base) [$net getName]
  set register_inst($base) $inst
  lappend added_cells $inst
}

# PATCHED NETS IN THE DATABASE
# A patched net maps to a database net when it is a port, register,
# partition, macro or clock gate output, or the output of a gate that the
# database holds with the same function and mapped inputs.
proc mapped { net } {
  if { [info exists ::mapped($net)] } {
    return $::mapped($net)
  }
  set result ""
  if { [info exists P::driver($net)] } {
    lassign $P::driver($net) inst pin
    if { $inst eq "PORT" } {
      set bterm [$::block findBTerm $pin]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        set result [[$bterm getNet] getName]
      }
    } else {
      switch $P::kind($inst) {
        register {
          set base [register_base $inst]
          if { [info exists ::match($base)] } {
            foreach {output name} $D::outputs($D::register($::match($base))) {
              set result $name
            }
          } else {
            set result $::new_output($base)
          }
        }
        block - clock_gate {
          foreach {output name} $D::outputs($inst) {
            if { $output eq $pin } {
              set result $name
            }
          }
        }
        buffer {
          set result [mapped [pin_net P $inst A]]
        }
        gate {
          set pairs {}
          foreach {input input_net} $P::inputs($inst) {
            set source [mapped $input_net]
            if { $source eq "" } {
              set pairs ""
              break
            }
            lappend pairs $input $source
          }
          if { $pairs ne "" } {
            set key [gate_key [cell_function $P::master($inst)] $pin $pairs]
            if { [info exists D::gate($key)] } {
              set result $D::gate($key)
            }
          }
        }
      }
    }
  }
  set ::mapped($net) $result
  return $result
}

# A new load on an input port goes behind the port's buffer.
proc load_net { net } {
  if { [info exists D::driver($net)] && [lindex $D::driver($net) 0] eq "PORT" } {
    foreach iterm [[$::block findNet $net] getITerms] {
      set inst [$iterm getInst]
      if { [info exists D::kind([$inst getName])] && $D::kind([$inst getName]) eq "buffer" } {
        return [[[$inst findITerm Y] getNet] getName]
      }
    }
  }
  return $net
}

# A patched net that does not map is built from its driving gate, a copy of
# the patched netlist's cell, whose inputs are built the same way.
proc realize { net } {
  if { [info exists ::realized($net)] } {
    return $::realized($net)
  }
  set source [mapped $net]
  if { $source ne "" } {
    set result [load_net $source]
  } else {
    lassign $P::driver($net) inst pin
    if { $P::kind($inst) eq "buffer" } {
      set result [realize [pin_net P $inst A]]
    } elseif { $P::kind($inst) eq "gate" } {
      set cell [odb::dbInst_create $::block [$::db findMaster $P::master($inst)] eco1_cell_$::cell_count]
      incr ::cell_count
      lappend ::added_cells $cell
      set output [new_net]
      [$cell findITerm $pin] connect $output
      set result [$output getName]
      set ::realized($net) $result
      foreach {input input_net} $P::inputs($inst) {
        connect $cell $input [realize $input_net]
      }
    } else {
      error "eco1: patched net $net, driven by $inst ($P::kind($inst)), has no database net"
    }
  }
  set ::realized($net) $result
  return $result
}

# REGISTER INPUTS
set rewired 0
foreach base [concat $new_registers $changed_registers] {
  set target [realize [pin_net P $P::register($base) D]]
  set inst $register_inst($base)
  if { [info exists match($base)] && [root [pin_net D $D::register($match($base)) D]] eq [root $target] } {
    continue
  }
  connect $inst D $target
  incr rewired
}
puts "eco1: $rewired register inputs connected, [llength $added_cells] cells added"

# DEAD LOGIC
# Gates and buffers whose outputs no longer reach a load are removed, and
# the nets left without pins with them.
set removed_cells {}
set candidates [dict keys $disconnected_nets]
while { [llength $candidates] > 0 } {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { $driver ne "" } {
      set kind [function_kind [cell_function [[$driver getMaster] getName]]]
      if { $kind ni {gate buffer} || [$driver isBlock] } {
        continue
      }
      set live 0
      foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if { [$iterm isOutputSignal] && $output ne "NULL" && $output ne $net &&
             ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
          set live 1
        }
      }
      if { $live } {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if { $input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL" } {
          lappend next [$input getName]
          dict set disconnected_nets [$input getName] 1
        }
      }
      lappend removed_cells [list [$driver getName] [[$driver getMaster] getName]]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  set candidates [lsort -unique $next]
}
puts "eco1: [llength $removed_cells] cells without loads removed"

# PLACEMENT
# A new cell goes to the centre of the cells it shares nets with, new ones
# included once they have a place, over a few turns. Nets of more than 24
# pins (resets, enables) pull every cell to the same spot and are left out.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set new_places {}
for { set turn 0 } { $turn < 8 } { incr turn } {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [dict exists $new_places [$neighbour getName]] } {
          lassign [dict get $new_places [$neighbour getName]] x y
        } elseif { [$neighbour isPlaced] } {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set new_places [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $added_cells {
  if { ![dict exists $new_places [$inst getName]] } {
    error "eco1: no connected cell places [$inst getName]"
  }
  lassign [dict get $new_places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new register takes the clock net and scan enable net of the nearest
# register that shares its clock in the patched netlist, so it joins the
# same leaf of the same tree.
proc distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

array set clock_members {}
foreach base [array names match] {
  lappend clock_members([pin_net P $P::register($base) CLK]) $register_inst($base)
}
foreach base $new_registers {
  set inst $register_inst($base)
  set nearest ""
  foreach member $clock_members([pin_net P $P::register($base) CLK]) {
    if { $nearest eq "" || [distance $inst $member] < [distance $inst $nearest] } {
      set nearest $member
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  puts "eco1: $base clocked with [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName]"
}

# SCAN CHAINS
# A new scan flop goes into its tree's chain segment right after the
# nearest scan flop of the same tree, and takes over that flop's link to
# the next element: a scan flop, the segment's lockup latch, a partition's
# scan input or scan_out. The chain keeps its order of trees, so its
# lockup latches stand, and a synchronizer stage is never taken as the
# predecessor, so no chain ends on one.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

# The scan element that a flop's output feeds
proc chain_successor { flop } {
  set net [[$flop findITerm QN] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { ([string match SDFH* $master] && $pin eq "SI") ||
         ([string match scan_lockup_* [$inst getName]] && $pin eq "D") ||
         ([$inst isBlock] && [string match scan_in* $pin]) } {
      return $iterm
    }
    if { [string match BUF* $master] } {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return $iterm
        }
      }
    }
  }
  return ""
}

set new_flops {}
foreach base $new_registers {
  lappend new_flops $register_inst($base)
}
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops &&
       ![regexp {\.meta(\\\[\d+\\\])?\$} [$inst getName]] } {
    lappend scan_flops $inst
  }
}
set scan_links {}
foreach flop $new_flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  set nearest ""
  foreach candidate $scan_flops {
    if { [clock_root [[$candidate findITerm CLK] getNet]] ne $root || [chain_successor $candidate] eq "" } {
      continue
    }
    if { $nearest eq "" || [distance $flop $candidate] < [distance $flop $nearest] } {
      set nearest $candidate
    }
  }
  if { $nearest eq "" } {
    error "eco1: no scan flop on the tree of [$flop getName]"
  }
  set successor [chain_successor $nearest]
  set link [[$nearest findITerm QN] getNet]
  set output [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  $successor disconnect
  $successor connect $output
  dict set disconnected_nets [$link getName] 1
  lappend scan_flops $flop
  lappend scan_links "[$flop getName] after [$nearest getName] on $root"
  puts "eco1: scan [lindex $scan_links end]"
}

# LEGALIZATION
# Fill comes out, since new cells and the repair passes that follow need
# free sites, and the finish stage fills every row again. Cells of the
# start database are locked while the new ones are legalized.
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
remove_fillers
set added_names {}
foreach inst $added_cells {
  dict set added_names [$inst getName] 1
}
set locked [legalize_free_cells $added_names]
set moved_cells {}
foreach inst $locked {
  if { [dict get $start_places [$inst getName]] ne [$inst getLocation] } {
    lappend moved_cells [$inst getName]
  }
}
set displacement 0
foreach inst $added_cells {
  lassign [dict get $new_places [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  set displacement [expr { max($displacement, abs($placed_x - $x) + abs($placed_y - $y)) }]
}
puts [format "eco1: %d new cells legalized, largest move %.2f um, %d start cells moved" \
  [llength $added_cells] [expr { $displacement / [ord::microns_to_dbu 1.0] }] [llength $moved_cells]]

# ROUTING
# Nets of new cells, nets that lost or gained a pin, and the nets of every
# cell beside a new one lose their wires, as in the timing-repair stage.
set touched {}
set reach [ord::microns_to_dbu 1.0]
set new_boxes {}
foreach inst $added_cells {
  touch_nets $inst
  lappend new_boxes [$inst getBBox]
}
foreach name [dict keys $disconnected_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
touch_neighbours $new_boxes
destroy_wires [dict values $touched]
global_route -end_incremental
set rerouted $touched
puts "eco1: [dict size $rerouted] nets routed again"

lassign [route_detailed eco1 $out/eco1_drc.rpt] retried drc_markers
set rerouted [dict merge $rerouted $retried]
set antenna_violations [check_antennas -report_file $out/eco1_antennas.rpt]
require_supplies
write_db $out/eco1.odb

lappend slack_lines {*}[extract_and_report eco1 eco1]

# CELL REPORT
# Every added cell is listed with the register buses it feeds, found by
# walking forward through new cells, which names its function.
array set feeds {}
proc fed_buses { inst } {
  if { [info exists ::feeds([$inst getName])] } {
    return $::feeds([$inst getName])
  }
  set ::feeds([$inst getName]) {}
  set buses {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if { $other eq $inst || [[$load getMTerm] getName] eq "SI" } {
        continue
      }
      if { [string match eco1_cell_* [$other getName]] } {
        lappend buses {*}[fed_buses $other]
      } elseif { [string match SDFH* [[$other getMaster] getName]] } {
        lappend buses [lindex [register_bus [register_base [$other getName]]] 0]
      } else {
        lappend buses [[$other getMaster] getName]
      }
    }
  }
  set ::feeds([$inst getName]) [lsort -unique $buses]
  return $::feeds([$inst getName])
}

set report [open $out/eco1_cells.rpt w]
puts $report "# added cells: name, cell, function (new register, or the register buses a gate feeds), place in um"
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    set function "register [register_base [$inst getName]] (scan)"
  } else {
    set function "gate for [join [fed_buses $inst] {, }]"
  }
  puts $report [format "added %s %s %s at %.3f %.3f" [$inst getName] $master $function \
    [expr { $x / double($reach) }] [expr { $y / double($reach) }]]
}
foreach item $removed_cells {
  puts $report "removed [join $item { }]"
}
foreach {inst name} $renames {
  puts $report "renamed register [$inst getName] (patched $name)"
}
foreach link $scan_links {
  puts $report "scan $link"
}
foreach name $moved_cells {
  puts $report "moved $name"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $report "rerouted $name"
}
close $report

source flow/report.tcl
stage_report eco1 [list \
  "new_registers [llength $new_registers]" \
  "changed_registers [llength $changed_registers]" \
  "renamed_registers $renamed_count" \
  "cells_added [llength $added_cells]" \
  "cells_removed [llength $removed_cells]" \
  "start_cells_moved [llength $moved_cells]" \
  "nets_rerouted [dict size $rerouted]" \
  {*}$slack_lines \
  "router_drc_markers $drc_markers" \
  "antenna_violations $antenna_violations"]
