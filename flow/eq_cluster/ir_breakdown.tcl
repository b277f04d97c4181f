# Drop of the top with parts of the grid made ideal in turn, from the bumps down. Resistances are
# the kit's values that the sign-off applies.

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $::env(BREAKDOWN_SLICE_LEF)
read_def $::env(BREAKDOWN_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set kit_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
proc set_ohms {ideal} {
  global tech kit_ohms
  dict for {layer ohms} $kit_ohms {
    [$tech findLayer $layer] setResistance [expr {$layer in $ideal ? 1e-6 : $ohms}]
  }
}

# instance powers in watts, one "name watts" pair a line
set loads [open $::env(BREAKDOWN_LOADS)]
while {[gets $loads line] >= 0} {
  lassign [split $line " "] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
close $loads

set steps {
  none {}
  M9_M8 {M9 M8}
  V8_V6 {M9 M8 V8 V7 V6}
  M7_M6 {M9 M8 V8 V7 V6 M7 M6}
  V5 {M9 M8 V8 V7 V6 M7 M6 V5}
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  foreach name $::env(BREAKDOWN_STEPS) {
    set_ohms [dict get $steps $name]
    analyze_power_grid -net $net -vsrc $::env(BREAKDOWN_DIR)/$net.vsrc \
      -voltage_file $::env(BREAKDOWN_DIR)/$net.$name.csv
  }
}
