# ECO 1, step 2: places for the new cells with every other cell locked, then their clock and scan
#
# A new cell starts at the mean place of the pins that it connects to, new cells' pins included,
# and the detailed placer then legalizes the new cells alone. Each new flop takes its clock from
# the leaf net of its clock's tree with the nearest sink, so no clock buffer moves, and the new
# flops join one core chain ahead of the old flop nearest to them.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join $::env(PROJECT_ROOT) flow common scan.tcl]
source [file join $::env(PROJECT_ROOT) flow eq_cluster_eco1 common.tcl]
read_db $::env(ECO1_IN)

set db [ord::get_db]
set block [ord::get_db_block]

# new cells, from the cone step's report
set new_cells {}
set file [open $::env(ECO1_CELLS)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "place: [lindex $line 1] is not in the database"
    }
    lappend new_cells $inst
  }
}
close $file
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
set new_flops {}
foreach inst $new_cells {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend new_flops $inst
  }
}
puts "place: [llength $new_cells] new cells, [llength $new_flops] of them flops"

remove_fillers

# Start places. Clock, scan and supply nets, and nets of many pins, pull on nothing.
proc pulling_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 40} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc pin_place {iterm} {
  lassign [scan_center [$iterm getInst]] x y
  return [list $x $y]
}

set position [dict create]
foreach inst $new_cells {
  set points {}
  foreach net [pulling_nets $inst] {
    foreach other [$net getITerms] {
      if {![dict exists $is_new [$other getInst]]} {
        lappend points [pin_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  dict set position $inst $points
}
# cells that touch no placed pin start at the mean of all that do
set all_points [concat {*}[dict values $position]]
if {![llength $all_points]} {
  error "place: the new cells connect to no placed pin"
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set center [mean $all_points]
set place [dict create]
foreach inst $new_cells {
  set points [dict get $position $inst]
  dict set place $inst [expr {[llength $points] ? [mean $points] : $center}]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set points [dict get $position $inst]
    foreach net [pulling_nets $inst] {
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $is_new $neighbour]} {
          lappend points [dict get $place $neighbour]
        }
      }
    }
    if {[llength $points]} {
      dict set place $inst [mean $points]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# The placer spreads the new cells from their start places over free room, since their cones
# pull many of them onto a few points, and the detailed placer then makes them legal.
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -density $::env(ECO1_DENSITY) -pad_left $::env(ECO1_PAD) -pad_right $::env(ECO1_PAD)
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
eco1_legalize $new_cells $::env(ECO1_PAD)
check_placement -verbose

# Clock: the nearest sink among the leaf nets below the flop's clock, through buffers and inverters
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend leaves $net
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $leaves]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set clock_report {}
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match eco1_* [[$clock_pin getNet] getName]]} {
    continue
  }
  set root [$clock_pin getNet]
  set here [scan_center $inst]
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![dict exists $is_new [$iterm getInst]]} {
        set d [distance $here [scan_center [$iterm getInst]]]
        if {$d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
    }
  }
  if {$best eq ""} {
    error "place: no leaf net below [$root getName] for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend clock_report [list [$inst getName] [$root getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Scan: ahead of the old core flop nearest to the new flops' centre
set here [mean [lmap inst $new_flops { scan_center $inst }]]
set next ""
set best_distance 1e12
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst findITerm SI] eq "NULL" || [scan_clock_root $inst] ne "clk"} {
    continue
  }
  set d [distance $here [scan_center $inst]]
  if {$d < $best_distance} {
    set next $inst
    set best_distance $d
  }
}
if {$next eq ""} {
  error "place: no core scan flop to join"
}

# the chain that the flop is on: back along SI to a scan input port or a slice's scan output
proc chain_of {inst} {
  for {set steps 0} {$steps < 100000} {incr steps} {
    set net [[$inst findITerm SI] getNet]
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $steps]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "place: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $steps]
    }
    # buffers on the way
    while {[$inst findITerm SI] eq "NULL"} {
      set net [[$inst findITerm A] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        return [list "[$inst getName]/[[$driver getMTerm] getName]" $steps]
      }
    }
  }
  error "place: no start found for the chain of [$inst getName]"
}
lassign [chain_of $next] chain_start position

set previous [[$next findITerm SI] getNet]
set link [$previous getName]
set enable [[$next findITerm SE] getNet]
set from [scan_center $next]
set order {}
set left $new_flops
while {[llength $left]} {
  set best 0
  set best_distance 1e12
  for {set index 0} {$index < [llength $left]} {incr index} {
    set d [distance $from [scan_center [lindex $left $index]]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  set inst [lindex $left $best]
  set left [lreplace $left $best $best]
  lappend order $inst
  set from [scan_center $inst]
}
# the walk ran from the old flop outwards, so the chain takes it the other way round
set order [lreverse $order]
[$next findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $enable
  set previous [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $previous

# Each old net that the new cells read feeds them through a buffer of its own beside its driver,
# so that the old paths on it see one small load. Clock nets are left as they are.
set isolated 0
set buffered {}
set master [$db findMaster BUFx2_ASAP7_75t_R]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match eco1_* [$net getName]]} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $is_new [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  incr isolated
  lappend buffered [$net getName]
  set buffer [odb::dbInst_create $block $master eco1_iso_$isolated]
  set branch [odb::dbNet_create $block eco1_iso_net_$isolated]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  if {$driver ne ""} {
    lassign [scan_center [$driver getInst]] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set is_new $buffer 1
}
global_connect
eco1_legalize $new_cells $::env(ECO1_PAD)
check_placement -verbose
puts "place: $isolated old nets feed the new cells through a buffer"

# Repair of the new cells and nets on placement estimates: their slews and loads, and hold with
# the release's margin of 3 ps. Setup waits for the extracted routes, since the estimates read
# the old routed nets worse than they are. Every old cell, and every net that meets no new cell,
# is dont_touch.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO1_REPAIR)
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
eco1_protect $is_new 1
set present [dict create]
foreach inst [$block getInsts] {
  dict set present $inst 1
}
repair_design
eco1_repair_hold 3
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || ![dict exists $present $inst]} {
    lappend repaired $inst
  }
}
eco1_legalize $repaired $::env(ECO1_PAD)
check_placement -verbose
eco1_protect $is_new 0
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Nets to wire anew: those of every new cell, and those that lost a load in the cone step
set reroute [dict create]
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
set file [open $::env(ECO1_CELLS)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "lost" && [$block findNet [lindex $line 1]] ne "NULL"} {
    dict set reroute [lindex $line 1] 1
  }
}
close $file
set file [open $::env(ECO1_NETS) w]
puts $file [join [lsort [dict keys $reroute]] "\n"]
close $file

set report [open $::env(ECO1_REPORT) w]
puts $report "nets to wire anew: [dict size $reroute]"
puts $report "old nets buffered for the new cells: $isolated"
puts $report "cells after the repair on placement: [llength $repaired] new, [expr {[llength $repaired] - [llength $new_cells]}] of them from the repair"
foreach inst $repaired {
  if {![dict exists $is_new $inst]} {
    puts $report "repair [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $report "chain: [llength $order] new flops join the chain from $chain_start, ahead of [$next getName] ($position flops after the start)"
puts $report "next [$next getName]"
puts $report "link $link"
foreach name $buffered {
  puts $report "buffered $name"
}
puts $report "chain order: [lmap inst $order { $inst getName }]"
foreach entry $clock_report {
  puts $report [format "clock %s: leaf %s below %s, nearest sink %.1f um" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] [lindex $entry 3]]
}
close $report
puts "place: new flops join the chain from $chain_start ahead of [$next getName]"

write_db $::env(ECO1_OUT)
