# Long runs of the north strip, which the bus plan puts on M6 and M7: the gradient lanes from each
# slice's grad_out pins through its station and the adder's station to the adder, the wires
# between the AXI slave (with its crossing) and the update controller, and the wires between the
# AXI slave and the master port's registers at the east edge. A net counts from its
# register or slice pin through the buffers and inverters that repair puts in, to the registers
# and gates that it feeds. The crossing to the master port also passes through logic at either end,
# so it is taken as the nets on paths between the two groups that leave both groups' spans.

namespace eval long_runs {}

proc ::long_runs::passes {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc ::long_runs::ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  list $driver $loads
}

# the register, gate or slice pin that drives a net, behind buffers and inverters
proc ::long_runs::source {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [lindex [::long_runs::ends $net] 0]
    if {$driver ne "" && [[$driver getMaster] isBlock]} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver && [$iterm isOutputSignal]} {
          return [list $driver [[$iterm getMTerm] getName]]
        }
      }
    }
    if {$driver eq "" || ![::long_runs::passes $driver]} {
      return $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $driver
    }
    set net $input
  }
  error "long_runs: no source within 64 buffers of [$net getName]"
}

# the registers and gates that a net feeds, through buffers and inverters
proc ::long_runs::sinks {net {depth 0}} {
  if {$depth > 64} {
    error "long_runs: no sink within 64 buffers of [$net getName]"
  }
  set found {}
  foreach load [lindex [::long_runs::ends $net] 1] {
    if {[::long_runs::passes $load]} {
      foreach iterm [$load getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[::long_runs::sinks [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $load
    }
  }
  return $found
}

proc ::long_runs::in {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Nets of the long runs, with a count by kind in ::long_runs::counts
proc ::long_runs::nets {} {
  set lanes {g_slice*.u_station.lane* u_funnel.partial*}
  set adder {u_funnel.* g_slice*.u_station.lane*}
  set axi {u_axi.* u_crossing.*}
  set update {u_update.*}
  set forward {u_forward.*}
  set ::long_runs::counts [dict create lanes 0 axi 0 forward 0]
  set chosen {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set source [::long_runs::source $net]
    if {$source eq ""} {
      continue
    }
    set kind ""
    if {[llength $source] == 2} {
      # a slice's partial gradient
      if {[string match grad_* [lindex $source 1]]} {
        set kind lanes
      }
    } elseif {[::long_runs::in $source {u_funnel.partial*}]} {
      # the adder's station into the adder tree
      set kind lanes
    } elseif {[::long_runs::in $source $lanes]} {
      foreach sink [::long_runs::sinks $net] {
        if {[::long_runs::in $sink $adder]} { set kind lanes }
      }
    } elseif {[::long_runs::in $source $axi]} {
      foreach sink [::long_runs::sinks $net] {
        if {[::long_runs::in $sink $update]} { set kind axi }
      }
    } elseif {[::long_runs::in $source $update]} {
      foreach sink [::long_runs::sinks $net] {
        if {[::long_runs::in $sink $axi]} { set kind axi }
      }
    }
    if {$kind ne ""} {
      lappend chosen $net
      dict incr ::long_runs::counts $kind
    }
  }
  foreach net [::long_runs::crossing u_axi.* $forward] {
    if {$net ni $chosen} {
      lappend chosen $net
      dict incr ::long_runs::counts forward
    }
  }
  return $chosen
}

# Registers, clock gates, synchronizers and macros end a path; every other cell passes it on.
proc ::long_runs::stops {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# Nets reached from the registers of one group through logic, downstream or upstream. Upstream
# starts at data and enable inputs only, so that scan and clock wiring stay out.
proc ::long_runs::cone {pattern direction} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![::long_runs::stops $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($direction eq "down" && [$iterm isOutputSignal]) ||
          ($direction eq "up" && [$iterm isInputSignal] && $pin in {D ENA})} {
        lappend queue $net
      }
    }
  }
  set found [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set step [expr {$direction eq "down" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$step || [::long_runs::stops $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        set onward [expr {$direction eq "down" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# x span of a group's registers
proc ::long_runs::span {pattern} {
  set low ""
  set high ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [::long_runs::stops $inst]} {
      set box [$inst getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  if {$low eq ""} {
    error "long_runs: no register of $pattern"
  }
  list $low $high
}

proc ::long_runs::within {net low high} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] < $low || [$box xMax] > $high} {
      return 0
    }
  }
  return 1
}

# Nets on a path between two groups, either way, less those whose cells all lie within one group's
# span widened by 10 um, which are the logic at the ends
proc ::long_runs::crossing {west east} {
  set margin [ord::microns_to_dbu 10]
  set spans {}
  foreach pattern [list $west $east] {
    lassign [::long_runs::span $pattern] low high
    lappend spans [list [expr {$low - $margin}] [expr {$high + $margin}]]
  }
  set found [dict create]
  foreach {from to} [list $west $east $east $west] {
    set upstream [::long_runs::cone $to up]
    dict for {name net} [::long_runs::cone $from down] {
      if {[dict exists $upstream $name] && ![::long_runs::within $net {*}[lindex $spans 0]] &&
          ![::long_runs::within $net {*}[lindex $spans 1]]} {
        dict set found $name $net
      }
    }
  }
  dict values $found
}

