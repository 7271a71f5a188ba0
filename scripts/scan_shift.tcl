read_db $::env(ODB)

# EDIT names a script that alters the database first.
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

write_verilog $::env(NETLIST)
