# ECO 1, step 1: the patched registers' cones into a copy of the released database
#
# The cones come from the patched netlist as lists (scripts/eco_cones.py). Their cells and nets
# get new names with the prefix eco1_, registers keep their own. A changed register's D pin moves
# to its new cone, and what no longer drives anything is removed.

source [file join $::env(PROJECT_ROOT) flow common scan.tcl]

read_db $::env(ECO1_START)
source $::env(ECO1_LISTS)

# the start's cells, by which later steps tell the new ones
set file [open $::env(ECO1_START_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1_

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cones: no instance $name in the database"
  }
  return $inst
}

# A net of the patch: a new cone net, or the database's net where the cone meets the design
set tie_count 0
proc patch_net {endpoint} {
  upvar #0 prefix prefix tie_count tie_count
  set block [ord::get_db_block]
  set kind [lindex $endpoint 0]
  switch -- $kind {
    cone {
      set name $prefix[lindex $endpoint 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register - gate - macro {
      lassign $endpoint kind name pin
      set net [[find_inst $name] findITerm $pin]
      set net [$net getNet]
      if {$net eq "NULL"} {
        error "cones: $name/$pin drives no net"
      }
      return $net
    }
    port {
      # an input port feeds its input buffer alone, so the cone takes the buffer's output
      set net [[$block findBTerm [lindex $endpoint 1]] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] {}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      set value [lindex $endpoint 1]
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin [expr {$value ? "H" : "L"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}tie_[incr tie_count]]
      set net [odb::dbNet_create $block ${prefix}tie_net_$tie_count]
      [$tie findITerm $pin] connect $net
      return $net
    }
    default {
      error "cones: cannot connect $endpoint"
    }
  }
}

# New registers, as scan flops under their own names, and new clock gates, clocked from their
# root for now
set added_cells {}
foreach entry $eco_added {
  lassign $entry name master pins outputs
  if {[string match ICG* $master]} {
    set twin $master
  } else {
    set twin [scan_twin $master]
  }
  if {$twin eq ""} {
    error "cones: $name is a $master, which has no scan twin"
  }
  # brackets in a flat name are escaped in the database, as the netlist reader stores them
  set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  foreach pair $outputs {
    lassign $pair pin net
    [$inst findITerm $pin] connect [patch_net [list cone $net]]
  }
  lappend added_cells $inst
}
foreach entry $eco_added {
  lassign $entry name master pins
  set inst [find_inst $name]
  foreach pair $pins {
    lassign $pair pin endpoint
    [$inst findITerm $pin] connect [patch_net $endpoint]
  }
}

# Cone logic
foreach entry $eco_logic {
  lassign $entry name master inputs outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
  if {$inst eq "NULL"} {
    error "cones: cannot create $prefix$name ($master)"
  }
  foreach pair $outputs {
    lassign $pair pin net
    [$inst findITerm $pin] connect [patch_net [list cone $net]]
  }
  lappend added_cells $inst
}
foreach entry $eco_logic {
  lassign $entry name master inputs
  set inst [find_inst $prefix$name]
  foreach pair $inputs {
    lassign $pair pin endpoint
    [$inst findITerm $pin] connect [patch_net $endpoint]
  }
}

# Changed registers take their new D; the clock and scan pins stay. Nets that lose a load are
# kept for the routing step, which wires them again.
set old_drivers {}
set lost_loads {}
foreach entry $eco_changed {
  lassign $entry name pins
  set inst [find_inst $name]
  foreach pair $pins {
    lassign $pair pin endpoint
    if {$pin ne "D"} {
      continue
    }
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    lappend lost_loads $old
    $iterm disconnect
    $iterm connect [patch_net $endpoint]
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        lappend old_drivers [$driver getInst]
      }
    }
  }
}

# Sweep of the old cones: logic whose outputs drive nothing goes, and then what drove it
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  return [expr {[$inst getITerms] ne "" && ![string match *TAP* [$master getName]]}]
}
set removed_cells {}
set destroyed [dict create]
set queue $old_drivers
while {[llength $queue]} {
  set queue [lassign $queue inst]
  if {[dict exists $destroyed $inst] || ![removable $inst] || ![drives_nothing $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend lost_loads $net
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend queue [$driver getInst]
        }
      }
    }
  }
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
}

# The new cells join the supply nets
global_connect

set added_names [lmap inst $added_cells { $inst getName }]
set report [open $::env(ECO1_REPORT) w]
puts $report "cells added: [llength $added_names]"
puts $report "cells removed: [llength $removed_cells]"
foreach name [lsort $added_names] {
  puts $report "added $name [[[find_inst $name] getMaster] getName]"
}
foreach entry [lsort $removed_cells] {
  puts $report "removed $entry"
}
foreach net [lsort -unique $lost_loads] {
  if {![catch {$net getName} name]} {
    puts $report "lost $name"
  }
}
close $report
puts "cones: [llength $added_names] cells added ([llength $eco_added] registers), [llength $removed_cells] removed"

write_db $::env(ECO1_OUT)
