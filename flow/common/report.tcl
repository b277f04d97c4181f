# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set dir $::env(PLACE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $dir/report.txt w]

proc row {label value} {
  upvar summary summary
  puts $summary [format "%-44s %s" $label $value]
}

proc area_um2 {box} {
  upvar dbu dbu
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# timing, ideal clocks
proc failing_ends {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100000 -format end
  }
  llength [lsearch -all [split $text "\n"] *VIOLATED*]
}
foreach corner {slow fast} {
  row "setup WNS $corner (ps)" [format %.1f [worst_slack -max -scene $corner]]
  row "setup TNS $corner (ps)" [format %.1f [total_negative_slack -max -scene $corner]]
  row "setup failing endpoints $corner" [failing_ends $corner max]
  row "hold WNS $corner, ideal clocks (ps)" [format %.1f [worst_slack -min -scene $corner]]
  row "hold TNS $corner, ideal clocks (ps)" [format %.1f [total_negative_slack -min -scene $corner]]
  row "hold failing endpoints $corner" [failing_ends $corner min]
}

# cells by kind and threshold
set counts [dict create all 0 SL 0 L 0 R 0 flops 0 scan_flops 0 clock_gates 0 macros 0 physical 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts all
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^SDF} $name]} {
    dict incr counts scan_flops
  }
  if {[regexp {^ICG} $name]} {
    dict incr counts clock_gates
  }
}
set core_area [area_um2 [$block getCoreArea]]
row "cells (without taps and fill)" [dict get $counts all]
row "flops, of them scan flops" "[dict get $counts flops], [dict get $counts scan_flops]"
row "clock gates" [dict get $counts clock_gates]
row "SLVT / LVT / RVT cells" \
  "[dict get $counts SL] / [dict get $counts L] / [dict get $counts R]"
row "SLVT share of cells" [format "%.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts all]}]]
row "cell area, taps included (um2)" [format %.1f $cell_area]
row "macro area (um2)" [format %.1f $macro_area]
row "core area (um2)" [format %.1f $core_area]
row "utilization, cells and macros over core" \
  [format "%.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
row "utilization, cells over core less macros" \
  [format "%.1f%%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# scan chains, walked from each scan input to its output through any buffers and inverters
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [[$iterm getInst] findITerm QN]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set chain 0
while {[set in_term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$in_term getNet]
  set length 0
  set end "nothing"
  while {$net ne "NULL" && $length < 100000} {
    lassign [chain_step $net] kind what
    if {$kind eq "flop"} {
      incr length
      set net [$what getNet]
    } else {
      if {$kind eq "port"} {
        set end $what
      }
      break
    }
  }
  row "scan chain $chain" "$length flops, ends at $end"
  incr chain
}

# scan enable tree
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets] && $level < 20} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr level
}
row "scan enable tree" "$buffers buffers in $level levels, widest net $widest loads"

# electrical limits
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
row "slew, load and fanout violations (lines)" [llength [split [string trim $limits] "\n"]]
close $summary

# worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $dir/paths_end.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
  > $dir/paths_full.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $dir/hold_end.txt

write_def $dir/$::env(DESIGN_NAME).def
