# Top-level buses of the routed cluster: wire by layer and region, stations, landings and feedthroughs

set out [open $::env(BUSES_REPORT) w]
proc record {key args} {
  upvar #0 out out
  puts $out [join [concat $key $args] " "]
  flush $out
}
proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach lef $::env(BUSES_LEFS) {
  read_lef $lef
}
read_def $::env(BUSES_LAYOUT)
set block [ord::get_db_block]

# Classes
# A link is a net and every net reached from it through buffers, inverters and the clock path
# of clock gates. A link belongs to a bus by the top ports and slice pins on it, by the register
# that drives it or by a register it loads. Register names are taken without bit indices.
set port_buses {
  clk clock axi_clk clock rst_n reset axi_rst_n reset axi_rst_out_n reset scan_en scan_enable scan_in scan_chains
  scan_out scan_chains sample_in samples overlap_in overlap_in overlap_out overlap_out eq_out outputs
}
set slice_pin_buses {
  clk clock rst_n reset scan_en scan_enable scan_in scan_chains scan_out scan_chains window_in windows
  slice_out outputs grad_out gradient grad_valid gradient bcast_in broadcast ctl_in broadcast
}
set driver_buses {
  u_samples.overlap_word overlap_out
  g_slice.u_station.lane gradient
  g_slice.u_station.lane_valid gradient
  u_update.ctl broadcast
  u_update.bcast broadcast
  u_resets.* reset
  u_axi.data axi
  u_axi.word axi
  u_axi.write axi
  u_axi.request_valid axi
  u_axi.request_tag axi
  u_axi.phase axi
  u_axi.adapt_en axi
  u_axi.stride axi
  u_axi.mu axi
  u_axi.read_slice axi
  u_crossing.answer_* axi
}
set sink_buses {
  u_samples.overlap_word overlap_out
}

proc cell_kind {master} {
  set name [$master getName]
  if {$name eq $::env(BUSES_SLICE)} {
    return slice
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    return register
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
    return repeater
  }
  return logic
}
proc register_group {inst} {
  regsub -all {\[[0-9]+\]} [string map {\\ ""} [$inst getName]] "" name
  regsub {\$_.*$} $name "" name
  return $name
}
proc rule_buses {rules group} {
  set found {}
  foreach {pattern bus} $rules {
    if {[string match $pattern $group]} {
      lappend found $bus
    }
  }
  return $found
}
proc base_name {name} {
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

# slices from the west, and the row they stand in
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BUSES_SLICE)} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ ""} [$inst getName]] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
record slices [llength $slices]
if {![llength $slices]} {
  error "no instance of $::env(BUSES_SLICE) in the layout"
}
set row_bottom [lindex $slices 0 1]
set row_top [lindex $slices 0 3]
set columns [list [list west_end -1000000000 [lindex $slices 0 0]]]
set index 0
foreach slice $slices {
  lassign $slice x0 y0 x1 y1 name
  if {$y0 != $row_bottom || $y1 != $row_top} {
    error "$name stands outside the row of the first slice"
  }
  if {$index} {
    lappend columns [list channel [lindex $slices [expr {$index - 1}] 2] $x0]
  }
  lappend columns [list over_slices $x0 $x1]
  incr index
}
lappend columns [list east_end [lindex $slices end 2] 1000000000]
record row [um $row_bottom] [um $row_top]
foreach slice $slices {
  record slice [lindex $slice 4] {*}[lmap value [lrange $slice 0 3] { um $value }]
}

# Regions of a wire's centre line: the strips take all of the width above and below the row,
# and inside the row every position is an end, a channel or over a slice.
proc line_regions {x0 y0 x1 y1} {
  upvar #0 columns columns row_bottom bottom row_top top
  set parts {}
  if {$y0 == $y1} {
    if {$y0 < $bottom} {
      return [list south_strip [expr {$x1 - $x0}]]
    } elseif {$y0 > $top} {
      return [list north_strip [expr {$x1 - $x0}]]
    }
    foreach column $columns {
      lassign $column region left right
      set length [expr {min($x1, $right) - max($x0, $left)}]
      if {$length > 0} {
        lappend parts $region $length
      }
    }
    return $parts
  }
  set south [expr {min($y1, $bottom) - $y0}]
  set north [expr {$y1 - max($y0, $top)}]
  set inside [expr {min($y1, $top) - max($y0, $bottom)}]
  if {$south > 0} {
    lappend parts south_strip $south
  }
  if {$north > 0} {
    lappend parts north_strip $north
  }
  if {$inside > 0} {
    foreach column $columns {
      lassign $column region left right
      if {$x0 >= $left && $x0 < $right} {
        lappend parts $region $inside
        break
      }
    }
  }
  return $parts
}

# links
array set parent {}
proc find {net} {
  upvar #0 parent parent
  while {$parent($net) ne $net} {
    set parent($net) $parent($parent($net))
    set net $parent($net)
  }
  return $net
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set parent([$net getName]) [$net getName]
  lappend nets $net
}
proc signal_terms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getIoType] ne $direction || [[$iterm getMTerm] getSigType] in {POWER GROUND} \
        || [$iterm getNet] eq "NULL"} {
      continue
    }
    set iterm
  }
}
array set kind {}
foreach inst [$block getInsts] {
  set kind([$inst getName]) [cell_kind [$inst getMaster]]
  set through {}
  if {$kind([$inst getName]) eq "repeater"} {
    set through [concat [signal_terms $inst INPUT] [signal_terms $inst OUTPUT]]
  } elseif {$kind([$inst getName]) eq "gate"} {
    set through [lmap iterm [concat [signal_terms $inst INPUT] [signal_terms $inst OUTPUT]] {
      if {[[$iterm getMTerm] getName] ni {CLK GCLK}} { continue }
      set iterm
    }]
  }
  if {[llength $through] == 2} {
    set a [find [[[lindex $through 0] getNet] getName]]
    set b [find [[[lindex $through 1] getNet] getName]]
    if {$a ne $b} {
      set parent($a) $b
    }
  }
}

# Ends of each link: drivers and loads other than the repeaters inside it
proc passes_through {iterm} {
  upvar #0 kind kind
  set cell_kind $kind([[$iterm getInst] getName])
  expr {$cell_kind eq "repeater" || ($cell_kind eq "gate" && [[$iterm getMTerm] getName] in {CLK GCLK})}
}
array set members {}
array set ends {}
foreach net $nets {
  set link [find [$net getName]]
  lappend members($link) $net
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
    lappend ends($link) [list $role port [$bterm getName] "" $bterm]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [passes_through $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set role [expr {[$iterm getIoType] eq "OUTPUT" ? "driver" : "load"}]
    lappend ends($link) [list $role $kind([$inst getName]) [$inst getName] [[$iterm getMTerm] getName] $iterm]
  }
}

# buses of each link
array set link_buses {}
set unclassified 0
foreach link [array names members] {
  set buses {}
  set pinned 0
  foreach end [expr {[info exists ends($link)] ? $ends($link) : {}}] {
    lassign $end role end_kind name pin
    if {$end_kind eq "port"} {
      set pinned 1
      set base [base_name $name]
      if {[string match ?_axi_* $base]} {
        lappend buses axi
      } elseif {[dict exists $port_buses $base]} {
        lappend buses [dict get $port_buses $base]
      }
    } elseif {$end_kind eq "slice"} {
      set pinned 1
      set base [base_name $pin]
      if {[dict exists $slice_pin_buses $base]} {
        lappend buses [dict get $slice_pin_buses $base]
      }
    } elseif {$end_kind eq "register"} {
      set group [register_group [$block findInst $name]]
      if {$role eq "driver"} {
        lappend buses {*}[rule_buses $driver_buses $group]
      } elseif {$pin eq "D"} {
        lappend buses {*}[rule_buses $sink_buses $group]
      }
    }
  }
  set link_buses($link) [lsort -unique $buses]
  if {$pinned && ![llength $buses]} {
    incr unclassified
    record unclassified $link [lmap end $ends($link) { string map {\\ ""} [join [lrange $end 1 3] ":"] }]
  }
}
record unclassified_links $unclassified

# The crossing between the AXI slave and the master port: every link on a path from a register of
# one to a data or enable input of the other, through logic as well as repeaters. Logic cells lose
# their module in the netlist, so a path is found as the links that lie both downstream of the
# sending registers and upstream of the receiving ones.
set crossing_ends {u_axi.* u_forward.*}
array set logic_inputs {}
array set logic_outputs {}
foreach link [array names ends] {
  foreach end $ends($link) {
    lassign $end role end_kind name
    if {$end_kind eq "logic" && $role eq "driver"} {
      lappend logic_outputs($name) $link
    } elseif {$end_kind eq "logic"} {
      lappend logic_inputs($name) $link
    }
  }
}
proc crossing_cone {pattern direction} {
  upvar #0 ends ends logic_inputs logic_inputs logic_outputs logic_outputs
  set queue {}
  foreach link [array names ends] {
    foreach end $ends($link) {
      lassign $end role end_kind name pin
      if {![string match $pattern $name]} {
        continue
      }
      if {$direction eq "down" && $role eq "driver" && $end_kind eq "register"} {
        lappend queue $link
      } elseif {$direction eq "up" && $role eq "load" && (($end_kind eq "register" && $pin eq "D") \
          || ($end_kind eq "gate" && $pin ni {CLK SE}))} {
        lappend queue $link
      }
    }
  }
  set found [dict create]
  while {[llength $queue]} {
    set link [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found $link]} {
      continue
    }
    dict set found $link 1
    foreach end $ends($link) {
      lassign $end role end_kind name
      if {$end_kind ne "logic"} {
        continue
      }
      if {$direction eq "down" && $role eq "load" && [info exists logic_outputs($name)]} {
        lappend queue {*}$logic_outputs($name)
      } elseif {$direction eq "up" && $role eq "driver" && [info exists logic_inputs($name)]} {
        lappend queue {*}$logic_inputs($name)
      }
    }
  }
  return $found
}

# A wire of the crossing is a link with ends on both sides of the line midway between the two
# groups of registers, so that the logic at either end does not count.
proc end_x {end} {
  set object [lindex $end 4]
  set box [expr {[lindex $end 1] eq "port" ? [$object getBBox] : [[$object getInst] getBBox]}]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set middles {}
foreach pattern $crossing_ends {
  set sum 0
  set count 0
  foreach inst [$block getInsts] {
    if {$kind([$inst getName]) eq "register" && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "no register of $pattern in the layout"
  }
  lappend middles [expr {$sum / $count}]
}
set cut [expr {([lindex $middles 0] + [lindex $middles 1]) / 2}]
record crossing_line {*}$crossing_ends [um [lindex $middles 0]] [um [lindex $middles 1]] [um $cut]
set wires 0
foreach {from to} [concat $crossing_ends [lreverse $crossing_ends]] {
  set downstream [crossing_cone $from down]
  set upstream [crossing_cone $to up]
  set count 0
  set across 0
  dict for {link -} $downstream {
    if {![dict exists $upstream $link]} {
      continue
    }
    lappend link_buses($link) forward
    incr count
    set xs [lmap end $ends($link) { end_x $end }]
    if {[tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut} {
      incr across
    }
  }
  record crossing $from $to $count $across
  incr wires $across
}
record wires forward $wires
foreach link [array names link_buses] {
  set link_buses($link) [lsort -unique $link_buses($link)]
}

set bus_names {windows outputs overlap_in overlap_out gradient broadcast axi forward samples clock reset
  scan_enable scan_chains}
set net_list [open $::env(BUSES_NETS) w]
array set bus_nets {}
foreach link [array names members] {
  foreach bus $link_buses($link) {
    foreach net $members($link) {
      lappend bus_nets($bus) [$net getName]
      puts $net_list "$bus [$net getName]"
    }
  }
}
close $net_list
array set bus_links {}
foreach link [array names members] {
  foreach bus $link_buses($link) {
    incr bus_links($bus)
  }
}
foreach bus $bus_names {
  record nets $bus [expr {[info exists bus_nets($bus)] ? [llength $bus_nets($bus)] : 0}]
  record links $bus [expr {[info exists bus_links($bus)] ? $bus_links($bus) : 0}]
}

# Stations: registers of the top met along the bus from each port and slice pin on it, through
# links of the same bus, with the slice's own port register counted at a slice end. Clock and
# scan enable pins of the slice hold no register.
array set register_link {}
foreach link [array names ends] {
  foreach end $ends($link) {
    lassign $end role end_kind name pin
    if {$end_kind eq "register"} {
      if {$role eq "driver"} {
        set register_link($name,out) $link
      } elseif {$pin eq "D"} {
        set register_link($name,in) $link
      }
    }
  }
}
proc in_bus {link bus} {
  upvar #0 link_buses link_buses
  expr {[lsearch -exact $link_buses($link) $bus] >= 0}
}
proc slice_end {pin} {
  expr {[base_name $pin] ni {clk scan_en}}
}
proc pin_bus {end_kind name pin} {
  upvar #0 port_buses port_buses slice_pin_buses slice_pin_buses
  if {$end_kind eq "slice"} {
    set base [base_name $pin]
    return [expr {[dict exists $slice_pin_buses $base] ? [dict get $slice_pin_buses $base] : ""}]
  }
  set base [base_name $name]
  if {[string match ?_axi_* $base]} {
    return axi
  }
  return [expr {[dict exists $port_buses $base] ? [dict get $port_buses $base] : ""}]
}
proc back {link bus depth} {
  upvar #0 ends ends register_link register_link
  if {$depth > 32 || ![in_bus $link $bus]} {
    return 0
  }
  foreach end $ends($link) {
    lassign $end role end_kind name pin
    if {$role ne "driver"} {
      continue
    }
    if {$end_kind eq "register"} {
      if {[info exists register_link($name,in)]} {
        return [expr {1 + [back $register_link($name,in) $bus [expr {$depth + 1}]]}]
      }
      return 1
    } elseif {$end_kind eq "slice" && [pin_bus slice $name $pin] eq $bus} {
      return [slice_end $pin]
    }
  }
  return 0
}
proc forward {link bus depth} {
  upvar #0 ends ends register_link register_link
  set counts {}
  if {$depth > 32 || ![in_bus $link $bus]} {
    return $counts
  }
  foreach end $ends($link) {
    lassign $end role end_kind name pin
    if {$role ne "load"} {
      continue
    }
    if {$end_kind eq "register" && $pin eq "D"} {
      set further {}
      if {[info exists register_link($name,out)]} {
        set further [forward $register_link($name,out) $bus [expr {$depth + 1}]]
      }
      if {[llength $further]} {
        lappend counts {*}[lmap count $further { expr {$count + 1} }]
      } else {
        lappend counts 1
      }
    } elseif {$end_kind in {slice port} && [pin_bus $end_kind $name $pin] eq $bus} {
      lappend counts [expr {$end_kind eq "slice" ? [slice_end $pin] : 0}]
    }
  }
  return $counts
}
array set stations {}
array set example {}
foreach link [array names ends] {
  foreach bus $link_buses($link) {
    foreach end $ends($link) {
      lassign $end role end_kind name pin
      set counts {}
      if {$end_kind in {slice port} && [pin_bus $end_kind $name $pin] ne $bus} {
        continue
      }
      if {$end_kind eq "slice" && $role eq "load"} {
        set counts [list [expr {[slice_end $pin] + [back $link $bus 0]}]]
      } elseif {$end_kind eq "port" && $role eq "load"} {
        set counts [list [back $link $bus 0]]
      } elseif {$end_kind eq "slice"} {
        set counts [lmap count [forward $link $bus 0] { expr {$count + [slice_end $pin]} }]
      } elseif {$end_kind eq "port"} {
        set counts [forward $link $bus 0]
      }
      lappend stations($bus) {*}$counts
      foreach count $counts {
        set example($bus,$count) [string map {\\ ""} "$name:$pin"]
      }
    }
  }
}
foreach bus $bus_names {
  if {[info exists stations($bus)] && [llength $stations($bus)]} {
    set sorted [lsort -integer $stations($bus)]
    record stations $bus [lindex $sorted 0] [lindex $sorted end] [llength $sorted]
    foreach count [lsort -unique -integer $sorted] {
      record station_example $bus $count $example($bus,$count)
    }
  } else {
    record stations $bus none
  }
}

# Wire of every net: length by layer and region for its buses, and any metal of the slices' own
# layers (below M6) inside a slice outline. A net on a pin of that slice may land on it there:
# its metal inside the outline must then lie within the pin shape grown by 0.1 um, which covers
# the via enclosure. Any other such metal, and a net on an input and an output pin of one slice,
# is a feedthrough of that slice.
set landing [ord::microns_to_dbu 0.1]
set top_layer [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]
array set length {}
array set feedthroughs {}
set intrusions 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $nets {
  set name [$net getName]
  set buses $link_buses([find $name])

  set pins {}
  set directions [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$kind([$inst getName]) eq "slice"} {
      set box [$iterm getBBox]
      set index [lsearch -exact -index 5 $slices $inst]
      lappend pins [list $index [expr {[$box xMin] - $landing}] [expr {[$box yMin] - $landing}] \
        [expr {[$box xMax] + $landing}] [expr {[$box yMax] + $landing}]]
      dict lappend directions $index [$iterm getIoType]
    }
  }
  dict for {index sides} $directions {
    if {"INPUT" in $sides && "OUTPUT" in $sides} {
      lappend feedthroughs($index) "$name:pins"
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set layer_name [$layer getName]

    if {![$shape isVia] && ![$shapes isPatch] && [llength $buses]} {
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set half [expr {$width / 2.0}]
      if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($y0 + $y1) / 2.0}]
        set parts [line_regions [expr {$x0 + $half}] $middle [expr {$x1 - $half}] $middle]
      } else {
        set middle [expr {($x0 + $x1) / 2.0}]
        set parts [line_regions $middle [expr {$y0 + $half}] $middle [expr {$y1 - $half}]]
      }
      foreach {region part} $parts {
        foreach bus $buses {
          set key $bus,$layer_name,$region
          set length($key) [expr {([info exists length($key)] ? $length($key) : 0) + $part}]
        }
      }
    }

    if {[$layer getRoutingLevel] >= $top_layer || [$layer getRoutingLevel] == 0} {
      continue
    }
    set index 0
    foreach slice $slices {
      lassign $slice sx0 sy0 sx1 sy1 slice_name
      set cx0 [expr {max($x0, $sx0)}]
      set cy0 [expr {max($y0, $sy0)}]
      set cx1 [expr {min($x1, $sx1)}]
      set cy1 [expr {min($y1, $sy1)}]
      if {$cx1 > $cx0 && $cy1 > $cy0} {
        set own [lsearch -all -inline -index 0 $pins $index]
        if {![llength $own]} {
          lappend feedthroughs($index) "$name:$layer_name"
        } else {
          set landed 0
          foreach pin $own {
            lassign $pin -> px0 py0 px1 py1
            if {$cx0 >= $px0 && $cy0 >= $py0 && $cx1 <= $px1 && $cy1 <= $py1} {
              set landed 1
              break
            }
          }
          if {!$landed} {
            incr intrusions
            record intrusion $name $slice_name $layer_name [um [expr {max($cx1 - $cx0, $cy1 - $cy0)}]] \
              [expr {[llength $buses] ? [join $buses ,] : "none"}]
          }
        }
      }
      incr index
    }
  }
}
record intrusions $intrusions

set index 0
foreach slice $slices {
  set found [expr {[info exists feedthroughs($index)] ? [lsort -unique $feedthroughs($index)] : {}}]
  set carried [lsort -unique [lmap item $found { lindex [split $item :] 0 }]]
  record feedthroughs [lindex $slice 4] [llength $carried]
  foreach item $found {
    lassign [split $item :] name where
    set buses $link_buses([find $name])
    record feedthrough [lindex $slice 4] $name $where [expr {[llength $buses] ? [join $buses ,] : "none"}]
  }
  incr index
}

foreach key [lsort [array names length]] {
  lassign [split $key ,] bus layer region
  record length $bus $layer $region [um $length($key)]
}

record complete
close $out
