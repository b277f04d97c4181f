# Scan insertion by database edits

# Scan twin of a plain flop master, or "" if it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_$flavor
  }
  return ""
}

proc scan_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each plain flop by its scan twin under the same name, with SE on the enable port.
# Flops whose names match a pattern in exclude, such as a synchronizer's, stay plain.
proc scan_swap_flops {enable_port {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [scan_matches_any $name $exclude]} {
      continue
    }

    set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "Scan swap: $swapped flops replaced by scan flops"
  return $swapped
}

# Port that clocks a flop, found through buffers, inverters and clock gates; "" if none
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a cell that drives nothing any more, and then whatever only fed it
proc scan_remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return
      }
    }
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend feeders [$other getInst]
        }
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach feeder [lsort -unique $feeders] {
    scan_remove_dangling $feeder
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one chain's flops: down the west half of their strip, then up the east half, so that the
# chain starts and ends at the north edge where the scan ports are.
proc scan_order_strip {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[scan_center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  lmap entry [concat $west $east] { lindex $entry 0 }
}

# Stitch the scan flops into chains scan_in[i] -> scan_out[i] by location. The kit's scan flop has
# only QN, so each chain inverts at every stage. chains holds pairs of a
# clock port and the indices of its chains; the flops of one clock are cut into that many strips
# of equal count, west to east. Chains never mix clocks.
proc scan_stitch_chains {chains {in_port scan_in} {out_port scan_out} {buffer BUFx2_ASAP7_75t_R}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set by_clock [dict create]
  foreach {clock indices} $chains {
    dict set by_clock $clock {}
  }
  set unclocked {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set root [scan_clock_root $inst]
    if {![dict exists $by_clock $root]} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend by_clock $root $inst
  }
  if {[llength $unclocked]} {
    error "scan flops on no listed clock: [lrange $unclocked 0 9]"
  }

  foreach {clock indices} $chains {
    set flops [dict get $by_clock $clock]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[scan_center $inst] }]]
    set count [llength $indices]
    set total [llength $by_x]
    for {set n 0} {$n < $count} {incr n} {
      set first [expr {$n * $total / $count}]
      set last [expr {($n + 1) * $total / $count - 1}]
      set strip [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
      scan_connect_chain [scan_order_strip $strip] [lindex $indices $n] $in_port $out_port $buffer
    }
  }
}

proc scan_connect_chain {flops index in_port out_port buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # scan input
  set in_term [$block findBTerm "${in_port}\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${in_port}\[$index\]"]
    $in_term connect $previous
  }

  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan output: a fresh net driven by a buffer behind the last flop, in place of the RTL's tie
  set out_term [$block findBTerm "${out_port}\[$index\]"]
  set old_net [$out_term getNet]
  set out_net [odb::dbNet_create $block "${out_port}_chain\[$index\]"]
  $out_term disconnect
  $out_term connect $out_net
  if {$old_net ne "NULL"} {
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers]} {
      foreach driver $drivers {
        scan_remove_dangling $driver
      }
    } elseif {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }

  set last [lindex $flops end]
  set drive [odb::dbInst_create $block [$db findMaster $buffer] "${out_port}_buffer_$index"]
  [$drive findITerm A] connect $previous
  [$drive findITerm Y] connect $out_net
  lassign [scan_center $last] x y
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED

  puts "Scan chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [$last getName]"
}
