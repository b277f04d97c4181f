# ECO 2, first step: the hand delta on the release's routed top. Each row of the delta gives a
# cell and the nets that its pins take; a pin leaves its old net, new nets are created. Every net
# that gains or loses a pin loses its wire, for the next step to route it again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched {}
set rows 0
set report [open $::env(ECO2_REPORT) w]
puts $report "gate\tcell\tmaster\tx_um\ty_um\tpin\told_net\tnew_net"
foreach line [split [read [open $::env(ECO2_DELTA)]] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "gate\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] gate name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2 edit: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco2 edit: $name is [[$inst getMaster] getName], not $master"
  }
  lassign [$inst getLocation] x y
  foreach pair $pins {
    lassign [split $pair =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2 edit: $name has no pin $pin"
    }
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco2_* $net_name]} {
        error "eco2 edit: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set touched $old_name 1
    }
    $iterm connect $net
    dict set touched $net_name 1
    puts $report [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" $gate $name $master \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin $old_name $net_name]
  }
  incr rows
}
close $report

# every touched net is routed anew
set nets [open $::env(ECO2_NETS) w]
set all [open $::env(ECO2_TOUCHED) w]
puts $all [join [lsort [dict keys $touched]] "\n"]
close $all
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # a tie net whose spares are all taken keeps its tie cell alone, with no wire
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {![string match spare_* $name]} {
      error "eco2 edit: $name is left with fewer than two pins"
    }
    continue
  }
  puts $nets $name
}
close $nets
puts "eco2 edit: $rows cells rewired, [dict size $touched] nets to route"
write_db $::env(ECO2_OUT)
