source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
set stage place
if { [info exists ::env(ABSTRACT_STAGE)] } {
  set stage $::env(ABSTRACT_STAGE)
}
load_stage $stage
set corner $::env(CORNER)
set views $out/abstract
if { [info exists ::env(VIEW_DIR)] } {
  set views $::env(VIEW_DIR)
}
file mkdir $views

# The port drivers would be counted into every arc of the model, so the
# views come from a copy of the constraints without set_driving_cell.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set ::env(SDC_FILE) $views/views.sdc
set sdc_out [open $::env(SDC_FILE) w]
puts $sdc_out [regsub -all -line {^\s*set_driving_cell\M.*$} $sdc_text "# driver left out"]
close $sdc_out

# A routed stage brings its extracted parasitics.
if { $stage ne "place" } {
  set ::clock_tree_built 1
}
if { [file exists $out/$stage.spef] } {
  read_extracted_timing $out/$stage.spef
} else {
  read_constraints
  estimate_parasitics -placement
}

# BOUNDARY SLEW
# The model's setup and hold values are single numbers, taken at one input
# slew, while a slow edge at the pin delays the first cell by about a quarter
# of its slew. The slow and typical views take them at the largest slew that
# the top may bring to a pin, and every input pin carries that figure as its
# max_transition, which the top's repair and sign-off enforce. The fast view
# takes them at a sharp edge, so its hold values err on the safe side.
set boundary_slew 40
set data_inputs [all_inputs -no_clocks]
if { $corner ne "ff" } {
  set_input_transition $boundary_slew $data_inputs
}

# REGISTER LATENCY
# The mean late arrival of the clock at the registers, behind the clk pin.
# The top balances its own registers to it, so that its port budgets and the
# partition's count from the same mean.
set register_latency 0.0
if { $stage ne "place" } {
  sta::worst_slack -max
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set arrival [[$paths next] arrival]
      if { $latest eq "" || $arrival > $latest } {
        set latest $arrival
      }
    }
    $paths finish
    if { $latest ne "" } {
      lappend latencies [expr { $latest * 1e12 }]
    }
  }
  set register_latency [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  set channel [open $views/${level}_$corner.clock w]
  puts $channel [format "register_latency_ps %.2f %d" $register_latency [llength $latencies]]
  close $channel
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

set lib_in [open $views/${level}_$corner.lib]
set lib_text [read $lib_in]
close $lib_in
set lib_text [regsub -all -line {^(\s*)(pin\("[^"]+"\) \{)\n(\s*)direction : input;$} $lib_text \
  "\\1\\2\n\\3direction : input;\n\\3max_transition : $boundary_slew;"]
set lib_text [regsub -all {\s*max_transition : [0-9.]+;(\n\s*clock : true;)} $lib_text {\1}]

# DERATES ON THE CHECKS
# write_timing_model takes no derate, and the top's derates reach only the
# model's delay arcs, so its setup and hold values lack the 5% that flat
# timing puts on the partition's own clock and data paths. A setup value
# S = D - L + s becomes S + d (S + 2L) and a hold value H = L - D + h
# becomes H + d (2L - H), with L the registers' mean nominal latency, which
# leaves about 5% of the latency spread, a few ps, between them.
set view_derate 0.05
set nominal_latency [expr { $register_latency / (1.0 + $view_derate) }]
set lines {}
set check ""
set scalar 0
foreach line [split $lib_text \n] {
  if { [regexp {timing_type : (setup|hold)_} $line -> kind] } {
    set check $kind
  } elseif { [regexp {timing_type :} $line] } {
    set check ""
  }
  if { [regexp {_constraint\(scalar\)} $line] } {
    set scalar 1
  } elseif { $scalar && $check ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail] } {
    if { $check eq "setup" } {
      set value [expr { $value + $view_derate * ($value + 2 * $nominal_latency) }]
    } else {
      set value [expr { $value + $view_derate * (2 * $nominal_latency - $value) }]
    }
    set line [format "%s%.5f%s" $head $value $tail]
    set scalar 0
  }
  lappend lines $line
}
set lib_text [join $lines \n]

set lib_out [open $views/${level}_$corner.lib w]
puts -nonewline $lib_out $lib_text
close $lib_out

if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
