# Mean clock arrival over the registers of both levels, as flat timing counts it
#
# The chip balances its tree to the cluster's registers as a whole, and flat timing counts the
# port budgets from their mean, which the slices' registers set (eight times 2,668 against about
# 1,840 of the top's). A slice is a timing view here, so each slice's registers are taken at its
# clock pin's arrival plus the mean insertion of its own tree, which the slice's final stage
# report gives at each corner (SLICE_CLOCK_REPORT).

proc slice_clock_report {} {
  set means [dict create]
  set source [open $::env(SLICE_CLOCK_REPORT)]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^registers timed (\S+)\s+(\d+)$} $line -> corner count]} {
      dict set means $corner count $count
    } elseif {[regexp {^clock arrival (\S+): mean, least, most \(ps\)\s+([-0-9.]+),} $line -> corner mean]} {
      dict set means $corner mean $mean
    }
  }
  close $source
  foreach corner $::env(CORNERS) {
    if {![dict exists $means $corner count] || ![dict exists $means $corner mean]} {
      error "$::env(SLICE_CLOCK_REPORT) gives no register count or mean clock arrival at the $corner corner"
    }
  }
  return $means
}

# Clock arrival at a pin, midway between its early and late arrival
proc pin_clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2}
}

# Flat mean minus the top's own mean (ps), at one corner
proc flat_offset {corner} {
  set means [slice_clock_report]
  set top_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend top_pins $pin
    }
  }
  set top_sum 0.0
  foreach pin $top_pins {
    set top_sum [expr {$top_sum + [pin_clock_arrival $pin $corner]}]
  }
  set slice_count [dict get $means $corner count]
  set slice_sum 0.0
  set slices [get_pins -quiet g_slice*/clk]
  foreach pin $slices {
    set slice_sum [expr {$slice_sum + $slice_count * ([pin_clock_arrival $pin $corner] + [dict get $means $corner mean])}]
  }
  set top_mean [expr {$top_sum / [llength $top_pins]}]
  set flat_mean [expr {($top_sum + $slice_sum) / ([llength $top_pins] + $slice_count * [llength $slices])}]
  expr {$flat_mean - $top_mean}
}

# Clock tree above a clock pin: the output pins that drive it, nearest first, up to the port
proc clock_drivers {pin} {
  set drivers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
  }
  return $drivers
}

# Late less early clock arrival at the last pin that two clock paths share, at one corner
proc shared_credit {first second corner} {
  set common ""
  foreach one [lreverse [clock_drivers $first]] other [lreverse [clock_drivers $second]] {
    if {$one ne $other} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return 0.0
  }
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $common] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $common at the $corner corner"
  }
  expr {$late - $early}
}

# The least credit that a register's clock path shares with any slice's, which is what flat timing
# gives a port path counted from a slice's register
proc trunk_credit {pin corner} {
  set least ""
  foreach slice [get_pins g_slice*/clk] {
    set credit [shared_credit $pin $slice $corner]
    if {$least eq "" || $credit < $least} {
      set least $credit
    }
  }
  return $least
}
