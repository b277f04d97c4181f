# Clock tree settings, ahead of the tree builder

# Clock wires are estimated as M5, where the tree is routed, in place of the platform's average.
set_wire_rc -clock -layer M5

# The SRAMs leave the clock net while the tree is built. Otherwise the builder gives them a macro
# tree of their own, whose arrival lies far from the registers' and costs hold buffers. They join
# the register tree again after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {$pin ne "" && [get_property $pin is_clock] && [llength $ports]} {
      lappend ::macro_clock_pins [list $iterm [lindex $ports 0]]
      $iterm disconnect
    }
  }
}
puts "Clock pins of [llength $::macro_clock_pins] macros held off the tree"
