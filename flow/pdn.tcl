source flow/load.tcl
load_stage floorplan
read_constraints

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach stripe $pdn_stripes {
  add_pdn_stripe -grid core -layer [dict get $stripe layer] -width [dict get $stripe width] \
    -spacing [dict get $stripe spacing] -pitch [dict get $stripe pitch] -offset [dict get $stripe offset]
}
foreach strap $pdn_extra_straps {
  add_pdn_stripe -grid core -layer [dict get $strap layer] -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset] \
    -number_of_straps [dict get $strap count]
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if { $cut_pitch eq "" } {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
# No grid halo: the cut rows keep cells off, and a halo leaves channels
# between partitions where pdngen cannot finish the M7 straps (PDN-0179).
dict for {master connects} $pdn_macro_connects {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0 0 0 0}
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if { $cut_pitch eq "" } {
      add_pdn_connect -grid $master -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $master -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

# CHECKS
require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/pdn_$net.rpt
}

write_db $out/pdn.odb
source flow/report.tcl
stage_report pdn
