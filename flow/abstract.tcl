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

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

set lib_in [open $views/${level}_$corner.lib]
set lib_text [read $lib_in]
close $lib_in
set lib_text [regsub -all -line {^(\s*)(pin\("[^"]+"\) \{)\n(\s*)direction : input;$} $lib_text \
  "\\1\\2\n\\3direction : input;\n\\3max_transition : $boundary_slew;"]
set lib_text [regsub -all {\s*max_transition : [0-9.]+;(\n\s*clock : true;)} $lib_text {\1}]
set lib_out [open $views/${level}_$corner.lib w]
puts -nonewline $lib_out $lib_text
close $lib_out
# REGISTER LATENCY
# The mean late arrival of the clock at the registers, behind the clk pin.
# The top balances its own registers to it, so that its port budgets and the
# partition's count from the same mean.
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
  set channel [open $views/${level}_$corner.clock w]
  puts $channel [format "register_latency_ps %.2f %d" \
    [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }] [llength $latencies]]
  close $channel
}

if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
