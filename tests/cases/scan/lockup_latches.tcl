# A DLLx1 lockup latch, clocked by the launching flop's clock, goes in front
# of every scan input whose flop sits on another clock tree than the flop
# before it in the chain.
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree is named by the cell at its root, past buffers and clock gates.
proc clock_tree { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
}

# Each chain is walked from scan_out back to scan_in, so a capture flop is seen
# before the flop that launches into it. A partition passes the walk on from
# its scan output to the scan input of the same chain.
set latches 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set capture ""
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [[$driver getMaster] isBlock] } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] eq $driver } {
          set pin [string map {scan_out scan_in} [[$iterm getMTerm] getName]]
        }
      }
      set net [[$driver findITerm $pin] getNet]
      continue
    }
    if { ![string match SDF* $master] } {
      if { ![string match BUF* $master] } {
        break
      }
      set net [[$driver findITerm A] getNet]
      continue
    }
    if { $capture ne "" && [clock_tree $driver] ne [clock_tree $capture] } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      set latched [odb::dbNet_create $block "scan_lockup_net_$latches"]
      set scan_input [$capture findITerm SI]
      [$latch findITerm D] connect [$scan_input getNet]
      [$latch findITerm CLK] connect [[$driver findITerm CLK] getNet]
      $scan_input disconnect
      $scan_input connect $latched
      [$latch findITerm Q] connect $latched
      incr latches
    }
    set capture $driver
    set net [[$driver findITerm SI] getNet]
  }
}
puts "lockup latches: $latches"
