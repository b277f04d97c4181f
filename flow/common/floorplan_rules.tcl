# Floorplan and scan rules of the specification, held against a placed DEF and the flow's settings

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RULES_DEF)

# A selftest's fault, put into the block once the DEF is read
if {[info exists ::env(RULES_FAULT)]} {
  source $::env(RULES_FAULT)
}

set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Targets by design. A port belongs to the first edge with a pattern that matches it. The
# cluster's die stays near 2.5 to 1, so that a smaller top comes from narrower strips and not from
# a change of ratio.
set targets [dict create \
  eq_slice [dict create \
    utilization 0.52 \
    utilization_tolerance 0.02 \
    top_layer M5 \
    edges {south {window_in* clk rst_n} north *} \
    chains {clk {0 1 2 3}} \
    unchained {} \
    sram_orientation MY \
    keep_out 2.0] \
  eq_cluster [dict create \
    top_layer M7 \
    edges {south {sample_in* clk rst_n axi_clk} west {overlap_in* s_axi_* axi_rst_n} \
      east {overlap_out* m_axi_* axi_rst_out_n} north *} \
    chains {clk {0 1 2 3} axi_clk {4}} \
    unchained {u_resets.*_sync.*} \
    slices 8 \
    channel 12.0 \
    aspect {2.45 2.55} \
    supply_pairs {M6 {gap 0.3 middle 0.01} M8 {ends 6.4}} \
    slice_buses {sample_in 24 eq_out 32} \
    overlap_bits 48 \
    west_upper {s_axi_* axi_rst_n} \
    east_upper {m_axi_* axi_rst_out_n} \
    partners {m_axi_ s_axi_ axi_rst_out_n axi_rst_n} \
    axi_pins 111 \
    track_tolerance 0.001 \
    clock_pins {axi_clk clk 3.0} \
    master_registers {ports m_axi_* cells {u_forward.* u_resets.u_master_sync.*} over_slice 0.5 below 4.32}]]
if {![dict exists $targets $design]} {
  puts "FAIL setup: no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]

set passed 0
set failed 0
proc judge {rule faults summary} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    puts "FAIL $rule: $summary"
    foreach fault [lrange $faults 0 19] {
      puts "     $fault"
    }
    if {[llength $faults] > 20} {
      puts "     and [expr {[llength $faults] - 20}] more"
    }
  } else {
    incr passed
    puts "PASS $rule: $summary"
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc physical_only {master} {
  set type [$master getType]
  expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match "ENDCAP*" $type]}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "fakeram*" [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "eq_slice"} {
    lappend slices $inst
  }
}

# Starting utilization, as the outline takes it: cells, with their scan flops, and macros over
# the core. Taps and fill come later and are left out, as are spare cells, which are no part of
# the function.
if {[dict exists $target utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [master_area $master]}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set goal [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  set faults {}
  if {abs($utilization - $goal) > $tolerance} {
    lappend faults [format "%.1f%% is more than %.0f points from %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $tolerance}] [expr {100 * $goal}]]
  }
  judge "starting utilization" $faults [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2;\
 spare cells %.1f um2 beside them, %.1f%% with them)" [expr {100 * $utilization}] $cell_area $macro_area $core_area \
    $spare_area [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
}

# SRAM keep-out: no row within the distance of an SRAM's pin side (east once mirrored) or of its
# south edge, which covers the gaps between the macros and the south end of the column. A row
# under a hard placement blockage is not counted.
if {[dict exists $target keep_out]} {
  set distance [expr {round([dict get $target keep_out] * $dbu)}]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [box_list [$blockage getBBox]]
    }
  }
  set faults {}
  foreach inst $srams {
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set zone [list $x0 [expr {$y0 - $distance}] [expr {$x1 + $distance}] $y1]
    set east_gap ""
    set south_gap ""
    foreach row [$block getRows] {
      set row_box [box_list [$row getBBox]]
      if {![overlaps $row_box $zone]} {
        continue
      }
      set part [list [expr {max([lindex $row_box 0], [lindex $zone 0])}] [lindex $row_box 1] \
        [expr {min([lindex $row_box 2], [lindex $zone 2])}] [lindex $row_box 3]]
      set covered 0
      foreach blocked $blockages {
        if {[lindex $blocked 0] <= [lindex $part 0] && [lindex $blocked 1] <= [lindex $part 1] \
            && [lindex $blocked 2] >= [lindex $part 2] && [lindex $blocked 3] >= [lindex $part 3]} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      if {[lindex $row_box 1] >= $y0} {
        set gap [expr {max(0, [lindex $row_box 0] - $x1)}]
        set east_gap [expr {$east_gap eq "" ? $gap : min($east_gap, $gap)}]
      } else {
        set gap [expr {max(0, $y0 - [lindex $row_box 3])}]
        set south_gap [expr {$south_gap eq "" ? $gap : min($south_gap, $gap)}]
      }
    }
    if {$east_gap ne ""} {
      lappend faults [format "%s: rows %.2f um from its east edge" [$inst getName] [um $east_gap]]
    }
    if {$south_gap ne ""} {
      lappend faults [format "%s: rows %.2f um from its south edge" [$inst getName] [um $south_gap]]
    }
    foreach other $srams {
      if {$other ne $inst && [overlaps [box_list [$other getBBox]] $zone]} {
        lappend faults "[$inst getName]: [$other getName] lies within the keep-out"
      }
    }
  }
  if {![llength $srams]} {
    lappend faults "no SRAM found"
  }
  set settings {}
  foreach name {MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
      lappend settings "$name $::env($name)"
    } else {
      lappend faults "the flow sets no $name"
    }
  }
  judge "SRAM keep-out" $faults [format "%.1f um east of and below %d SRAMs; %s" \
    [dict get $target keep_out] [llength $srams] [join $settings ", "]]
}

# SRAM orientation: mirrored, so that the pins on the kit's west side face east
if {[dict exists $target sram_orientation]} {
  set orientation [dict get $target sram_orientation]
  set faults {}
  foreach inst $srams {
    if {[$inst getOrient] ne $orientation} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
    set east [[$inst getBBox] xMax]
    set away 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] xMax] != $east} {
        incr away
      }
    }
    if {$away} {
      lappend faults "[$inst getName] has $away signal pins off its east edge"
    }
  }
  if {![llength $srams]} {
    lappend faults "no SRAM found"
  }
  judge "SRAM orientation" $faults "[llength $srams] SRAMs $orientation, pins facing east"
}

# Slices in one row, R0, slice k at the k-th place from the west, and the channels between them
if {[dict exists $target slices]} {
  set faults {}
  set by_step {}
  foreach inst $slices {
    if {![regexp {(\d+)} [$inst getName] -> step]} {
      lappend faults "[$inst getName] has no time step in its name"
      continue
    }
    lappend by_step [list $step $inst]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
  }
  set by_step [lsort -integer -index 0 $by_step]
  if {[llength $by_step] != [dict get $target slices]} {
    lappend faults "[llength $by_step] slices, not [dict get $target slices]"
  }
  set widest 0.0
  set previous ""
  foreach entry $by_step {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne ""} {
      if {[$box yMin] != [$previous yMin]} {
        lappend faults "slice [lindex $entry 0] stands at y [um [$box yMin]], off the row"
      }
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel <= 0} {
        lappend faults "slice [lindex $entry 0] is not east of slice [expr {[lindex $entry 0] - 1}]"
      }
      set widest [expr {max($widest, $channel)}]
    }
    set previous $box
  }
  judge "slice row" $faults "[llength $by_step] slices in one row by time step, all R0"

  set faults {}
  if {$widest > [dict get $target channel]} {
    lappend faults [format "a channel is %.2f um wide" $widest]
  }
  judge "channels" $faults [format "widest %.2f um, limit %.1f um" $widest [dict get $target channel]]
}

if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set faults {}
  if {$ratio < $low || $ratio > $high} {
    lappend faults [format "%.3f to 1 lies outside %.2f to %.2f" $ratio $low $high]
  }
  judge "outline ratio" $faults [format "die %.2f x %.2f um, %.3f to 1" [um [$die dx]] [um [$die dy]] $ratio]
}

# Supply pairs at the slices' centre row. The drop analysis sinks a slice's current at its centre
# height on every supply pin, so a VSS and a VDD strap must straddle that row, closely on M6.
if {[dict exists $target supply_pairs]} {
  set pairs [dict get $target supply_pairs]
  set faults {}
  set centres {}
  set row_west ""
  set row_east ""
  foreach inst $slices {
    set box [$inst getBBox]
    lappend centres [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2.0}]
    set row_west [expr {$row_west eq "" ? [$box xMin] : min($row_west, [$box xMin])}]
    set row_east [expr {$row_east eq "" ? [$box xMax] : max($row_east, [$box xMax])}]
  }
  set centres [lsort -real -unique $centres]
  if {[llength $slices] != [dict get $target slices]} {
    lappend faults "[llength $slices] slices, not [dict get $target slices]"
  }
  if {[llength $centres] != 1} {
    lappend faults "the slices' centres stand at [llength $centres] heights:\
 [join [lmap centre $centres { format %.3f [um $centre] }] ", "] um"
  }
  set centre [lindex $centres 0]
  set summary [expr {[llength $centres] ? [format "centre row %.3f um" [um $centre]] : "no slices"}]

  # horizontal straps of both nets on the layers of the pairs, over the row of slices
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "the block has no net $name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getDX] <= [$box getDY]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[dict exists $pairs $layer] && [$box xMax] > $row_west && [$box xMin] < $row_east} {
          dict lappend straps $layer [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $name]
        }
      }
    }
  }

  foreach {layer limits} $pairs {
    if {![llength $centres]} {
      break
    }
    set below ""
    set above ""
    set shapes [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
    foreach strap $shapes {
      lassign $strap y0 y1 x0 x1 name
      if {$y1 <= $centre} {
        if {$below eq "" || $y1 > [lindex $below 1]} {
          set below $strap
        }
      } elseif {$y0 >= $centre} {
        if {$above eq "" || $y0 < [lindex $above 0]} {
          set above $strap
        }
      } else {
        lappend faults [format "%s: a %s strap at y %.3f to %.3f um crosses the centre row" $layer $name \
          [um $y0] [um $y1]]
      }
    }
    if {$below eq "" || $above eq ""} {
      set sides [concat [expr {$below eq "" ? "below" : ""}] [expr {$above eq "" ? "above" : ""}]]
      lappend faults "$layer: no supply strap [join $sides " or "] the centre row"
      append summary "; $layer no pair"
      continue
    }
    set ends {}
    foreach strap [list $below $above] {
      lassign $strap y0 y1 x0 x1 name
      lappend ends [format "%s %.3f-%.3f" $name [um $y0] [um $y1]]

      # A strap may come in pieces. Those of the same net and edges must cover the row together,
      # on M8 to within the M9 pitch at each end, since a mesh strap ends at the last M9 stripe of
      # its net.
      set short [expr {[dict exists $limits ends] ? round([dict get $limits ends] * $dbu) : 0}]
      set reach [expr {$row_west + $short}]
      foreach piece [lsort -integer -index 2 $shapes] {
        lassign $piece piece_y0 piece_y1 piece_x0 piece_x1 piece_name
        if {$piece_y0 == $y0 && $piece_y1 == $y1 && $piece_name eq $name && $piece_x0 <= $reach} {
          set reach [expr {max($reach, $piece_x1)}]
        }
      }
      if {$reach < $row_east - $short} {
        lappend faults [format "%s: the %s strap at y %.3f to %.3f um stops at x %.3f um, short of the\
 slices' east end at %.3f um by more than %.3f um" $layer $name [um $y0] [um $y1] [um $reach] [um $row_east] \
          [um $short]]
      }
    }
    if {[lsort [list [lindex $below 4] [lindex $above 4]]] ne {VDD VSS}} {
      lappend faults "$layer: both straps beside the centre row are [lindex $below 4]"
    }
    set gap [expr {[lindex $above 0] - [lindex $below 1]}]
    set middle [expr {([lindex $above 0] + [lindex $below 1]) / 2.0}]
    if {[dict exists $limits gap] && [um $gap] > [dict get $limits gap]} {
      lappend faults [format "%s: the gap between the straps is %.3f um, limit %.3f um" $layer [um $gap] \
        [dict get $limits gap]]
    }
    if {[dict exists $limits middle] && abs([um $middle] - [um $centre]) > [dict get $limits middle]} {
      lappend faults [format "%s: the gap's middle at %.3f um is %.3f um from the centre row, limit %.3f um" \
        $layer [um $middle] [expr {abs([um $middle] - [um $centre])}] [dict get $limits middle]]
    }
    append summary [format "; %s %s, %s um (gap %.3f um, middle %.3f um)" $layer {*}$ends [um $gap] [um $middle]]
  }
  judge "supply pairs" $faults $summary
}

# Pins by edge
set edge_of_pattern {}
dict for {edge patterns} [dict get $target edges] {
  foreach pattern $patterns {
    lappend edge_of_pattern $pattern $edge
  }
}
set faults {}
set counts [dict create south 0 north 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $edge_of_pattern {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend faults "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set edges {}
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[llength $edges] != 1} {
      lappend faults "$name is on [expr {[llength $edges] ? [join $edges " and "] : "no edge"}], not $expected"
    } elseif {$edges ne $expected} {
      lappend faults "$name is on the $edges edge, not the $expected"
    } else {
      dict incr counts $edges
    }
  }
}
judge "pins by edge" $faults [join [lmap {edge count} $counts { expr {"$count $edge"} }] ", "]

# Pin places: each slice's samples under it and its outputs above it, overlap_out at the height of
# overlap_in bit by bit, the AXI pins above the overlap on both sides with each master pin level with
# its slave partner, and axi_clk beside clk between two slices
if {[dict exists $target slice_buses]} {
  set faults {}
  set spans {}
  foreach inst $slices {
    if {[regexp {(\d+)} [$inst getName] -> step]} {
      dict set spans $step [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }

  # pins by group and bit, and the layers of each group and of each AXI pin
  set groups [dict create]
  set group_layers [dict create]
  set pin_layers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group ""
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in [concat [dict keys [dict get $target slice_buses]] \
        overlap_in overlap_out]} {
      set group $bus
    } elseif {[matches_any $name [dict get $target west_upper]]} {
      set group west_upper
      set bit $name
    } elseif {[matches_any $name [dict get $target east_upper]]} {
      set group east_upper
      set bit $name
    } else {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend faults "$name has no pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend group_layers $group [[$box getTechLayer] getName]
        dict lappend pin_layers $name [[$box getTechLayer] getName]
      }
    }
    set box [$bterm getBBox]
    dict set groups $group $bit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # samples and outputs within their slice's x span
  set slice_count [dict get $target slices]
  dict for {bus width} [dict get $target slice_buses] {
    set pins [expr {[dict exists $groups $bus] ? [dict get $groups $bus] : {}}]
    if {[dict size $pins] != $width * $slice_count} {
      lappend faults "$bus has [dict size $pins] bits, not [expr {$width * $slice_count}]"
    }
    for {set step 0} {$step < $slice_count} {incr step} {
      if {![dict exists $spans $step]} {
        lappend faults "no slice $step for $bus\[[expr {$width * $step}]:[expr {$width * $step + $width - 1}]\]"
        continue
      }
      lassign [dict get $spans $step] west east
      for {set bit [expr {$width * $step}]} {$bit < $width * ($step + 1)} {incr bit} {
        if {![dict exists $pins $bit]} {
          lappend faults "$bus\[$bit\] is missing"
          continue
        }
        lassign [dict get $pins $bit] x0 y0 x1 y1
        if {$x0 < $west || $x1 > $east} {
          lappend faults [format "%s\[%d\] at x %.3f to %.3f um lies outside slice %d (x %.3f to %.3f um)" \
            $bus $bit [um $x0] [um $x1] $step [um $west] [um $east]]
        }
      }
    }
  }

  # overlap_out level with overlap_in
  set bits [dict get $target overlap_bits]
  foreach bus {overlap_in overlap_out} {
    set count [expr {[dict exists $groups $bus] ? [dict size [dict get $groups $bus]] : 0}]
    if {$count != $bits} {
      lappend faults "$bus has $count bits, not $bits"
    }
  }
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {![dict exists $groups overlap_in $bit] || ![dict exists $groups overlap_out $bit]} {
      continue
    }
    lassign [dict get $groups overlap_in $bit] - in_y0 - in_y1
    lassign [dict get $groups overlap_out $bit] - out_y0 - out_y1
    if {$in_y0 + $in_y1 != $out_y0 + $out_y1} {
      lappend faults [format "overlap_out\[%d\] stands at y %.3f um, overlap_in\[%d\] at %.3f um" $bit \
        [um [expr {($out_y0 + $out_y1) / 2.0}]] $bit [um [expr {($in_y0 + $in_y1) / 2.0}]]]
    }
  }

  # AXI pins on each side: their count, and the lowest of them above the highest overlap pin
  set marks [dict create]
  foreach {overlap group} {overlap_in west_upper overlap_out east_upper} {
    set overlap_top ""
    if {[dict exists $groups $overlap]} {
      dict for {bit pin} [dict get $groups $overlap] {
        if {$overlap_top eq "" || [lindex $pin 3] > [lindex $overlap_top 1]} {
          set overlap_top [list "$overlap\[$bit\]" [lindex $pin 3]]
        }
      }
    }
    set bottom ""
    set count 0
    if {[dict exists $groups $group]} {
      set count [dict size [dict get $groups $group]]
      dict for {name pin} [dict get $groups $group] {
        if {$bottom eq "" || [lindex $pin 1] < [lindex $bottom 1]} {
          set bottom [list $name [lindex $pin 1]]
        }
      }
    }
    dict set marks $group $bottom
    dict set marks $overlap $overlap_top
    if {$count != [dict get $target axi_pins]} {
      lappend faults "$count pins of [join [dict get $target $group] ", "], not [dict get $target axi_pins]"
    }
    if {$bottom ne "" && $overlap_top ne "" && [lindex $overlap_top 1] >= [lindex $bottom 1]} {
      lappend faults [format "%s reaches y %.3f um, above %s at %.3f um" [lindex $overlap_top 0] \
        [um [lindex $overlap_top 1]] [lindex $bottom 0] [um [lindex $bottom 1]]]
    }
  }

  # Each master pin on the track and layer of its slave partner, so that two clusters in a lane
  # meet pin to pin. Both ways round, so that no pin of either side goes without a partner.
  set tolerance [expr {round([dict get $target track_tolerance] * $dbu)}]
  set partners [dict get $target partners]
  set pairs 0
  set worst 0
  foreach {group other map} [list east_upper west_upper $partners west_upper east_upper [lreverse $partners]] {
    if {![dict exists $groups $group]} {
      continue
    }
    dict for {name pin} [dict get $groups $group] {
      set partner [string map $map $name]
      if {$partner eq $name || ![dict exists $groups $other $partner]} {
        lappend faults "$name has no partner $partner on the [expr {$other eq "west_upper" ? "west" : "east"}] edge"
        continue
      }
      if {$group eq "west_upper"} {
        continue
      }
      incr pairs
      set other_pin [dict get $groups $other $partner]
      set offset [expr {abs(([lindex $pin 1] + [lindex $pin 3]) - ([lindex $other_pin 1] + [lindex $other_pin 3])) / 2.0}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $tolerance} {
        lappend faults [format "%s stands at y %.3f um, %s at %.3f um" $name \
          [um [expr {([lindex $pin 1] + [lindex $pin 3]) / 2.0}]] $partner \
          [um [expr {([lindex $other_pin 1] + [lindex $other_pin 3]) / 2.0}]]]
      }
      set layers [lsort -unique [dict get $pin_layers $name]]
      set other_layers [lsort -unique [dict get $pin_layers $partner]]
      if {$layers ne $other_layers} {
        lappend faults "$name is on [join $layers ", "], $partner on [join $other_layers ", "]"
      }
    }
  }

  # axi_clk beside clk, both in a channel between two slices
  lassign [dict get $target clock_pins] near_name far_name distance
  set clock_text "no clock pins"
  set centres {}
  set channels {}
  foreach name [list $near_name $far_name] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend faults "$name has no pin"
      continue
    }
    set box [$bterm getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set channel ""
    for {set step 1} {$step < $slice_count} {incr step} {
      if {[dict exists $spans [expr {$step - 1}]] && [dict exists $spans $step] \
          && [$box xMin] >= [lindex [dict get $spans [expr {$step - 1}]] 1] \
          && [$box xMax] <= [lindex [dict get $spans $step] 0]} {
        set channel $step
      }
    }
    if {$channel eq ""} {
      lappend faults [format "%s at x %.3f um is in no channel between two slices" $name [um [lindex $centres end]]]
    }
    lappend channels $channel
  }
  if {[llength $centres] == 2} {
    set apart [um [expr {abs([lindex $centres 0] - [lindex $centres 1])}]]
    if {$apart > $distance} {
      lappend faults [format "%s stands %.3f um from %s, limit %.1f um" $near_name $apart $far_name $distance]
    }
    set clock_text [format "%s %.3f um from %s" $near_name $apart $far_name]
    if {[lindex $channels 0] ne "" && [lindex $channels 0] eq [lindex $channels 1]} {
      append clock_text " between slices [expr {[lindex $channels 0] - 1}] and [lindex $channels 0]"
    }
  }

  set places [lmap group {west_upper overlap_in east_upper overlap_out} {
    set place [dict get $marks $group]
    if {$place eq ""} { string cat none } else { format %.3f [um [lindex $place 1]] }
  }]
  set layers [lmap group [concat [dict keys [dict get $target slice_buses]] overlap_in overlap_out west_upper east_upper] {
    set found [expr {[dict exists $group_layers $group] ? [lsort -unique [dict get $group_layers $group]] : "none"}]
    expr {"[string map {west_upper slave east_upper master} $group] [join $found " "]"}
  }]
  set summary [format "sample_in and eq_out by slice, overlap_out beside overlap_in on %d bits; slave pins from %s um\
 over overlap_in up to %s um, master pins from %s um over overlap_out up to %s um, %d master pins level with\
 their partners (worst %.4f um); %s; layers %s" $bits {*}$places $pairs [um $worst] $clock_text [join $layers ", "]]
  judge "pin places" $faults $summary
}

# Routing layers: the flow's setting, and no pin above it
set top_layer [dict get $target top_layer]
set faults {}
if {![info exists ::env(MAX_ROUTING_LAYER)]} {
  lappend faults "the flow sets no MAX_ROUTING_LAYER"
} elseif {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge "routing layers" $faults "signals up to $top_layer"

# A floorplan has no stitched chains and no placed cells yet, so the rules stop here for it.
if {[info exists ::env(RULES_STAGE)] && $::env(RULES_STAGE) eq "floorplan"} {
  puts "floorplan rules of $design: $passed passed, $failed failed, at the floorplan"
  exit [expr {$failed ? 1 : 0}]
}

# Scan chains

# tied_spare.tcl is read for used_spares. Its untied_pins, written for the timer, gives way to the
# one below, which reads the database.
source [file join [file dirname [file normalize [info script]]] tied_spare.tcl]

proc is_flop {master} {
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match "ICG*" [$master getName]]}
}

proc is_scan_flop {master} {
  expr {[is_flop $master] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

# Pins of a spare flop whose net a tie cell does not drive alone
proc untied_pins {inst} {
  set untied {}
  foreach pin {CLK D SE SI} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set drivers {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          lappend drivers "port [$bterm getName]"
        }
      }
    }
    if {[llength $drivers] != 1 || ![regexp {^TIE(HI|LO)x1_ASAP7_75t_} [lindex $drivers 0]]} {
      lappend untied $pin
    }
  }
  return $untied
}

proc passes_through {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Input port that clocks a pin, through buffers, inverters and clock gates; "" if none
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs [lmap candidate [$driver getITerms] {
        expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Stops of a chain reached from a net through buffers and inverters: scan inputs of flops, scan
# inputs of hardened blocks and scan output ports
proc chain_stops {net} {
  set stops {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop [$inst getMaster]]} {
        lappend stops [list flop [$inst getName] $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend stops [list block "[$inst getName]/$pin" [list $inst $index]]
      } elseif {[passes_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

set faults {}
set expected [dict get $target chains]
if {[info exists ::env(SCAN_CHAINS)] && [lrange $::env(SCAN_CHAINS) 0 end] ne [lrange $expected 0 end]} {
  lappend faults "the flow's SCAN_CHAINS is {$::env(SCAN_CHAINS)}, not {$expected}"
}
set clock_of_chain {}
dict for {clock indices} $expected {
  foreach index $indices {
    dict set clock_of_chain $index $clock
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    incr ports
    if {![dict exists $clock_of_chain $index]} {
      lappend faults "[$bterm getName] is a chain that the specification does not have"
    }
  }
}
set on_chain [dict create]
set lengths {}
foreach index [lsort -integer [dict keys $clock_of_chain]] {
  set clock [dict get $clock_of_chain $index]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend faults "chain $index has no scan_in\[$index\] port, or it drives nothing"
    lappend lengths "$index: none"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set blocks 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    set stops [chain_stops $net]
    if {![llength $stops]} {
      set end "open"
      lappend faults "chain $index stops after $length flops, before any scan output"
      break
    } elseif {[llength $stops] > 1} {
      set end "fork"
      lappend faults "chain $index forks after $length flops into [llength $stops] scan inputs"
      break
    }
    lassign [lindex $stops 0] kind name object
    switch $kind {
      port {
        set end $name
        if {$name ne "scan_out\[$index\]"} {
          lappend faults "chain $index ends at $name"
        }
      }
      flop {
        if {[dict exists $on_chain $name]} {
          set end "loop"
          lappend faults "chain $index meets $name a second time"
          break
        }
        dict set on_chain $name $index
        incr length
        set root [clock_root [$object findITerm CLK]]
        dict incr clocks [expr {$root eq "" ? "no clock" : $root}]
        set out [$object findITerm QN]
        if {$out eq "NULL"} {
          set out [$object findITerm Q]
        }
        set net [$out getNet]
        if {$net eq "NULL"} {
          set end "open"
          lappend faults "chain $index stops at $name, whose output is open"
        }
      }
      block {
        lassign $object inst block_index
        if {$block_index != $index} {
          lappend faults "chain $index enters $name"
        }
        if {[dict exists $on_chain $name]} {
          set end "loop"
          lappend faults "chain $index meets $name a second time"
          break
        }
        dict set on_chain $name $index
        incr blocks
        set root [clock_root [$inst findITerm clk]]
        dict incr clocks [expr {$root eq "" ? "no clock" : $root}]
        set out [$inst findITerm "scan_out\[$block_index\]"]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        if {$net eq "NULL"} {
          set end "open"
          lappend faults "chain $index stops at $name, whose scan output is open"
        }
      }
    }
  }
  if {[dict size $clocks] && [dict keys $clocks] ne [list $clock]} {
    lappend faults "chain $index is clocked by [join [lmap {root count} $clocks { expr {"$root ($count)"} }] ", "], not $clock alone"
  }
  if {[llength $slices] && $blocks != [llength $slices] && $clock eq "clk"} {
    lappend faults "chain $index passes $blocks of [llength $slices] slices"
  }
  lappend lengths "$index: $length[expr {$blocks ? " + $blocks slices" : ""}]"
}

# Spare flops (spare_*) stand off the chains once tied, and must be tied wherever they stand. One
# that a metal-only ECO took into use is a functional flop.
set used [used_spares $design]
foreach name $used {
  if {[$block findInst $name] eq "NULL"} {
    lappend faults "the table of spares in use names $name, which the block lacks"
  }
}
set unchained {}
set plain {}
set excepted 0
set spares 0
set untied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {[string match "spare_*" [$inst getName]] && [$inst getName] ni $used} {
    set pins [untied_pins $inst]
    if {[llength $pins]} {
      lappend untied "[$inst getName] ([join $pins ", "])"
    } else {
      incr spares
    }
    continue
  }
  if {[dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[matches_any [$inst getName] [dict get $target unchained]]} {
    incr excepted
    continue
  }
  if {[is_scan_flop $master]} {
    lappend unchained [$inst getName]
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend faults "[llength $unchained] scan flops are on no chain, such as [join [lrange $unchained 0 2] ", "]"
}
if {[llength $plain]} {
  lappend faults "[llength $plain] flops are not scan flops, such as [join [lrange $plain 0 2] ", "]"
}
if {[llength $untied]} {
  lappend faults "[llength $untied] spare flops are not tied, such as [join [lrange $untied 0 2] ", "]"
}
if {$ports != [dict size $clock_of_chain]} {
  lappend faults "$ports scan_in ports for [dict size $clock_of_chain] chains"
}
set summary "[dict size $clock_of_chain] chains, flops [join $lengths ", "];\
 $excepted synchronizer flops and $spares tied spare flops off the chains"
set in_use 0
foreach name $used {
  incr in_use [dict exists $on_chain $name]
}
if {$in_use} {
  append summary "; $in_use spare flops in use on them"
}
judge "scan chains" $faults $summary

# Master port registers: the flops that drive the master port's outputs or take its inputs through
# logic alone stand beside the master pins, east of the middle of the last slice and from just below
# the lowest master pin up.
proc port_flops {bterm} {
  set flops {}
  set seen {}
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_flop $master]} {
          if {$output || [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            dict set flops $inst 1
          }
        } elseif {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} {
          foreach other [$inst getITerms] {
            if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  dict keys $flops
}

if {[dict exists $target master_registers]} {
  set settings [dict get $target master_registers]
  set south_reach [expr {round([dict get $settings below] * $dbu)}]
  set faults {}
  set ports 0
  set registers [dict create]
  set others [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match [dict get $settings ports] [$bterm getName]]} {
      continue
    }
    incr ports
    foreach inst [port_flops $bterm] {
      if {[matches_any [$inst getName] [dict get $settings cells]]} {
        dict set registers $inst 1
      } else {
        dict set others [$inst getName] 1
      }
    }
  }
  set pin_bottom ""
  foreach bterm [$block getBTerms] {
    if {[matches_any [$bterm getName] [dict get $target east_upper]] && [llength [$bterm getBPins]]} {
      set bottom [[$bterm getBBox] yMin]
      set pin_bottom [expr {$pin_bottom eq "" ? $bottom : min($pin_bottom, $bottom)}]
    }
  }
  if {!$ports} {
    lappend faults "no port matches [dict get $settings ports]"
  } elseif {![dict size $registers]} {
    lappend faults "no flop of [join [dict get $settings cells] ", "] drives or takes a port of\
 [dict get $settings ports]"
  }
  if {$pin_bottom eq ""} {
    lappend faults "no pin of [join [dict get $target east_upper] ", "]"
    set pin_bottom [$die yMax]
  }
  set east_slice [$die xMax]
  set east_width 0
  foreach inst $slices {
    set box [$inst getBBox]
    if {$east_width == 0 || [$box xMax] > $east_slice} {
      set east_slice [$box xMax]
      set east_width [$box dx]
    }
  }
  if {!$east_width} {
    lappend faults "no slice"
  }
  set east_reach [expr {round([dict get $settings over_slice] * $east_width)}]
  set west_limit [expr {$east_slice - $east_reach}]
  set south_limit [expr {$pin_bottom - $south_reach}]
  set farthest 0
  set lowest [$die yMax]
  set misplaced {}
  foreach inst [dict keys $registers] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    set away [expr {$east_slice - [$box xMin]}]
    set below [expr {max(0, $pin_bottom - [$box yMin])}]
    set farthest [expr {max($farthest, $away)}]
    set lowest [expr {min($lowest, [$box yMin])}]
    set where {}
    if {[$box xMin] < $west_limit} {
      lappend where [format "%.3f um west of the last slice's east edge" [um $away]]
    }
    if {[$box yMin] < $south_limit} {
      lappend where [format "%.3f um below the lowest master pin" [um $below]]
    }
    if {[llength $where]} {
      lappend misplaced [list [expr {max($away, $below)}] [format "%s at (%.3f, %.3f) um is %s" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [join $where " and "]]]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $misplaced] {
    lappend faults [lindex $entry 1]
  }
  set summary [format "%d flops of %s on %d ports of %s, up to %.3f um west of the last slice's east edge (limit\
 %.3f um) and %.3f um below the lowest master pin (limit %.2f um)" [dict size $registers] \
    [join [dict get $settings cells] ", "] \
    $ports [dict get $settings ports] [um $farthest] [um $east_reach] [um [expr {max(0, $pin_bottom - $lowest)}]] \
    [dict get $settings below]]
  if {[dict size $others]} {
    append summary "; [dict size $others] other flops on the ports, such as [lindex [lsort [dict keys $others]] 0]"
  }
  judge "master port registers" $faults $summary
}

puts "floorplan rules of $design: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
