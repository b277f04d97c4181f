# ECO 1, step 5: timing of the patch on the extracted routes, and repair of the new cells alone
#
# The patch's endpoints are the new flops' D and SI, the changed registers' D, and the SI of the
# old flop that the new chain segment feeds. They get the release's margins: 3 ps of setup and
# hold, and 12 ps of setup on a path from an input. Only new cells and nets may change, so every
# old cell and every net that meets no new cell is dont_touch, and the repair removes no buffer.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO1_REPAIR)
source [file join $::env(PROJECT_ROOT) flow eq_cluster_eco1 common.tcl]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
# The rows are filled ahead of each extraction, since fill moves the patch's slack by a few ps.
filler_placement $::env(FILL_CELLS)
global_connect
read_extraction $::env(ECO1_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]

# new cells: every cell that the start database lacks
set start_cells [dict create]
set file [open $::env(ECO1_START_CELLS)]
foreach name [split [read $file] "\n"] {
  dict set start_cells $name 1
}
close $file
proc new_cells {} {
  upvar #0 start_cells start_cells
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The patch's endpoints
set ends {}
foreach inst [new_cells] {
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend ends [$inst getName]/$pin
    }
  }
}
set file [open $::env(ECO1_CELLS)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "changed"} {
    lappend ends [lindex $line 1]/D
  }
}
close $file
set file [open $::env(ECO1_PLACE)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "next"} {
    lappend ends [lindex $line 1]/SI
  }
}
close $file
set end_pins [get_pins $ends]
puts "repair: [llength $end_pins] endpoints in the patch"

proc is_port {object} {
  expr {[string first "/" [get_full_name $object]] < 0}
}
proc worst {pin delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
  if {$path eq ""} {
    return ""
  }
  return $path
}
proc patch_report {label} {
  upvar #0 end_pins end_pins
  set setup_worst 1e9
  set hold_worst 1e9
  set setup_pin ""
  set hold_pin ""
  foreach pin $end_pins {
    set path [worst $pin max slow]
    if {$path ne "" && [get_property $path slack] < $setup_worst} {
      set setup_worst [get_property $path slack]
      set setup_pin [get_full_name $pin]
    }
    set path [worst $pin min fast]
    if {$path ne "" && [get_property $path slack] < $hold_worst} {
      set hold_worst [get_property $path slack]
      set hold_pin [get_full_name $pin]
    }
  }
  puts [format "%s: patch setup WNS %.1f ps at %s (slow), hold WNS %.1f ps at %s (fast)" $label \
    $setup_worst $setup_pin $hold_worst $hold_pin]
  foreach corner $::env(CORNERS) {
    puts [format "%s, whole design, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  return [list $setup_worst $hold_worst]
}
lassign [patch_report "before the repair"] setup_before hold_before

# Margins: 12 ps of setup on the patch's paths from inputs, 3 ps elsewhere, 3 ps of hold
set setup_margin 3.0
set input_setup_margin 12.0
set hold_margin 3.0
proc needs_repair {} {
  upvar #0 end_pins end_pins setup_margin setup_margin input_setup_margin input_setup_margin hold_margin hold_margin
  foreach pin $end_pins {
    set path [worst $pin max slow]
    if {$path ne ""} {
      set margin [expr {[is_port [get_property $path startpoint]] ? $input_setup_margin : $setup_margin}]
      if {[get_property $path slack] < $margin} {
        return 1
      }
    }
    set path [worst $pin min fast]
    if {$path ne "" && [get_property $path slack] < $hold_margin} {
      return 1
    }
  }
  return 0
}

set repaired 0
for {set round 1} {$round <= 3 && [needs_repair]} {incr round} {
  set repaired $round
  remove_fillers
  global_route -start_incremental
  set new [new_cells]
  set is_new [dict create]
  foreach inst $new {
    dict set is_new $inst 1
  }
  eco1_protect $is_new 1
  eco1_repair_setup $input_setup_margin
  eco1_repair_hold $hold_margin

  # new and repaired cells take legal places, with every other cell locked
  set movable [new_cells]
  eco1_legalize $movable 0
  check_placement -verbose
  eco1_protect $is_new 0

  # The nets of the new cells are wired again. The incremental router takes only nets whose pins
  # it saw change, so their pins are taken off and put back.
  set rewire [dict create]
  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rewire $net 1
      }
    }
  }
  foreach net [dict keys $rewire] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO1_DRC) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  read_extraction $::env(ECO1_SPEF)
  patch_report "round $round"
}
lassign [patch_report "after the repair"] setup_after hold_after
set file [open $::env(ECO1_REPORT) w]
puts $file [format "patch setup WNS %.1f ps before, %.1f ps after; hold WNS %.1f ps before, %.1f ps after; rounds of repair %d" \
  $setup_before $setup_after $hold_before $hold_after $repaired]
foreach corner $::env(CORNERS) {
  puts $file [format "whole design, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $file

write_db $::env(ECO1_OUT)
write_sdc $::env(ECO1_OUT_SDC)
