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

# A routed stage brings its extracted parasitics, read again after the
# constraints because their loads change the annotation.
if { $stage ne "place" } {
  set ::clock_tree_built 1
}
read_constraints
if { [file exists $out/$stage.spef] } {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
if { $stage ne "place" } {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
