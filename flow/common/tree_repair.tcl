# After the clock tree: macros on the register tree, the constraints read again, repair

# Port of the clock that feeds a net through buffers and inverters only; "" behind a clock gate
proc tree_free_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc tree_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the tree that run free of the clock gates: single-input cells that drive register
# clock pins and reach the clock port through buffers and inverters only
set block [ord::get_db_block]
set free_leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || [$driver findITerm CLK] ne "NULL"} {
    continue
  }
  set inputs [lmap iterm [$driver getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  set root [tree_free_root $net]
  if {$root ne "" && [llength $inputs] == 1} {
    lappend free_leaves [list $driver [[lindex $inputs 0] getNet] $root {*}[tree_centre [$driver getBBox]]]
  }
}

# Each macro clock pin gets a buffer of its own beside it, a sibling of the nearest free leaf buffer
# on the same parent net. The macro is then clocked like the registers around it, and its large
# clock pin loads no leaf of theirs. The strongest buffer of the tree drives it.
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm port
  lassign [tree_centre [$iterm getBBox]] x y
  set nearest ""
  set best 0
  foreach leaf $free_leaves {
    lassign $leaf driver parent root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq $port && ($nearest eq "" || $distance < $best)} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no free leaf of clock $port for [[$iterm getInst] getName]"
  }
  lassign $nearest driver parent
  set master [$driver getMaster]
  if {[info exists ::env(CTS_BUF_LIST)]} {
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $parent
    } else {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock pin %s/%s driven by %s (%s) from %s, beside leaf %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$master getName] [$parent getName] [$driver getName]]
  incr count
}
global_connect
detailed_placement

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
source [file join [file dirname [info script]] hold_cells.tcl]
repair_hold_with_hold_cells $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner $::env(CORNERS) {
  puts "$corner: setup [format %.1f [worst_slack -max -scene $corner]] ps,\
    hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
report_tns
