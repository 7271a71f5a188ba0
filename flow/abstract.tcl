source flow/load.tcl
load_stage place
set corner $::env(CORNER)

# The port drivers would be counted into every arc of the model, so the
# views come from a copy of the constraints without set_driving_cell.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set ::env(SDC_FILE) $out/abstract/views.sdc
set sdc_out [open $::env(SDC_FILE) w]
puts $sdc_out [regsub -all -line {^\s*set_driving_cell\M.*$} $sdc_text "# driver left out"]
close $sdc_out
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract/${level}_$corner.lib
if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
