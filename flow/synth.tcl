yosys -import
set level $::env(LEVEL)
set out build/$level
source flow/kit.tcl
source flow/$level.tcl

# LIBRARIES
set liberty_args {}
foreach file [cell_libs ss $synth_flavors] {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
read_liberty -overwrite -setattr liberty_cell -lib {*}[cell_libs ss $synth_flavors]
foreach macro [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

# RTL
set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top_module {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# Every module keeps its boundary through mapping, so ABC sizes each
# datapath unit on its own, and the netlist is flattened only at the end.
select -module $top_module
select -clear
foreach module [tee -q -s result.string select -list-mod A:top %n =A:blackbox %n =A:liberty_cell %n] {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $top_module -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top_module -noabc -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# MAPPING
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_driver"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# A hardened block is instantiated without parameters, since its abstract has none.
foreach module $blackboxes {
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if { [regexp {parameter \\(\S+)} $line -> name] } {
      setparam -unset $name t:$module
    }
  }
}
check -assert -mapped
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
