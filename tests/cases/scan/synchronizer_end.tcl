# A synchronizer's first stage is moved from the middle of its chain to the
# end of a segment on its own clock tree, in front of a lockup latch.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root { net } {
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
      return [$net getName]
    }
  }
}

# Pick a lockup whose launching flop shares its tree with some first stage.
set latches {}
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    lappend latches $inst
  }
}
set stage ""
foreach latch $latches {
  set last [driver_of [[$latch findITerm D] getNet]]
  if { $last eq "" || ![string match SDFH* [[$last getMaster] getName]] } {
    continue
  }
  set tree [clock_root [[$last findITerm CLK] getNet]]
  foreach inst [$block getInsts] {
    if { [regexp {\.meta\$} [$inst getName]] && [clock_root [[$inst findITerm CLK] getNet]] eq $tree } {
      set stage $inst
      break
    }
  }
  if { $stage ne "" } {
    break
  }
}
if { $stage eq "" } {
  error "no first stage shares a tree with a lockup's launching flop"
}

# The stage's successor takes the stage's scan input, and the stage goes
# between the segment's last flop and the latch.
set stage_input [[$stage findITerm SI] getNet]
set stage_output [[$stage findITerm QN] getNet]
foreach iterm [$stage_output getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    $iterm disconnect
    $iterm connect $stage_input
  }
}
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect [[$last findITerm QN] getNet]
[$latch findITerm D] disconnect
[$latch findITerm D] connect $stage_output
puts "[$stage getName] now ends the segment in front of [$latch getName]"
