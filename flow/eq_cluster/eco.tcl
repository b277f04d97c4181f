# Hold ECO of the routed eq_cluster: delay on the paths that miss hold at the fast corner, and
# margins at the ports for flat timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source_env_var_if_exists FASTROUTE_TCL
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extraction, read once for each corner as the sign-off reads it
define_process_corner -ext_model_index 0 X
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(RESULTS_DIR)/6_eco_before.spef

# The port budgets count from the mean clock arrival of the routed tree, so the constraints are
# read again once the tree's wires are extracted.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_corners "before the ECO"

proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack
}
proc setup_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack
}

# RVT buffers and hold cells that drive the endpoint and nothing else, the nearest first. The tree's
# hold repair may leave a hold cell right before a west register.
proc own_rvt_buffers {pin} {
  set buffers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set driver [lsearch -inline -not [$net getITerms] $iterm]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set passable [expr {[string match BUF* $master] || [string match HB* $master]}]
    if {![$driver isOutputSignal] || !$passable || [$inst isDoNotTouch]} {
      break
    }
    if {[string match *_R $master]} {
      lappend buffers $inst
    }
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# Delay cells of an earlier round that drive the endpoint through buffers alone, the nearest first
proc own_eco_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set driver [lsearch -inline -not [$net getITerms] $iterm]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match eco_hold* [$inst getName]]} {
      lappend cells $inst
    }
    set iterm [$inst findITerm A]
  }
  return $cells
}

# Buffers and hold cells that drive an output port and nothing else, the port's own first
proc own_port_buffers {port} {
  set buffers {}
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  while {[llength [$net getBTerms]] == ([llength $buffers] ? 0 : 1)} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != ([llength $buffers] ? 2 : 1)} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match HB* $master]) || [$inst isDoNotTouch]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# RVT buffers and hold cells on an endpoint's setup path, the nearest first. Those before the
# port's own buffers drive other endpoints too.
proc path_rvt_cells {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[is_port $point_pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $point_pin]
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch] ||
        ![regexp {^(BUF|HB).*_R$} [[$inst getMaster] getName]]} {
      continue
    }
    set cells [linsert $cells 0 $inst]
  }
  return $cells
}

# A buffer to its LVT twin, taken back where the endpoint's hold falls below its margin
proc lvt_keeps_hold {inst pin need_hold} {
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] [regsub {_R$} $master _L]
  if {[hold_slack $pin] < $need_hold} {
    replace_cell [$inst getName] $master
    return 0
  }
  return 1
}

# Hold left beyond each endpoint's own margin, over the paths through a cell's output
proc hold_spare_through {inst} {
  set output [get_pins -quiet "[$inst getName]/Y"]
  if {![llength $output]} {
    return -1.0
  }
  set spare 1e9
  foreach path [find_timing_paths -path_delay min -scenes fast -through $output -group_path_count 50 \
    -endpoint_path_count 1] {
    set spare [expr {min($spare, [get_property $path slack] - [needed_hold [get_property $path endpoint]])}]
  }
  return $spare
}

# A slower twin of a buffer: LVT to RVT, which keeps the footprint and the wires, a larger RVT
# buffer down to BUFx2, or an RVT delay cell up to the next, whose pins move. The output buffer that
# repair sized down to a delay cell had no twin, and overlap_out[2] kept 3.2 ps of flat hold in the
# smaller top, less than a move of the budgets' reference takes.
proc slower_twin {master} {
  if {[string match *_L $master]} {
    return [regsub {_L$} $master _R]
  }
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_R$} $master -> size] && $size > 2} {
    return BUFx2_ASAP7_75t_R
  }
  if {[regexp {^HB([1-3])xp67_ASAP7_75t_R$} $master -> size]} {
    return HB[expr {$size + 1}]xp67_ASAP7_75t_R
  }
  return ""
}

# Margins and the delay cell
# A cell's delay grows from the fast to the slow corner about 2.3 times, an LVT cell's less than an
# RVT one's. The delay cell and the path's own buffers are therefore LVT, so that each ps of hold
# costs the least setup. The margins cover the difference between this extraction and the
# sign-off's, which read the overlap inputs' setup about 7 ps lower and their hold about 2 ps higher.
set hold_margin 3.0
set setup_margin 3.0
set delay_cell BUFx2_ASAP7_75t_L

# Port margins
# The chip times the cluster flat, and there the port budgets count from the mean clock arrival
# over the registers of both levels (flat_mean.tcl), not the mean of the top's own flops. A flat
# mean later than the top's costs the inputs setup at SS and the outputs hold at FF; one earlier
# costs the inputs hold and the outputs setup. Each port path keeps its margin in both views. A
# move of the mean by less than 0.1 ps can make another register the reference, which moved flat
# slack by up to 3.7 ps in earlier releases, so the margins stand above that.
source [file join [file dirname [info script]] flat_mean.tcl]
set flat_late [flat_offset slow]
set flat_early [flat_offset fast]
set port_setup_margin 12.0
set port_hold_margin 7.0
set input_setup_margin [expr {$port_setup_margin + max(0.0, $flat_late)}]
set input_hold_margin [expr {$port_hold_margin + max(0.0, -$flat_early)}]
set output_setup_margin [expr {$port_setup_margin + max(0.0, -$flat_late)}]
set output_hold_margin [expr {$port_hold_margin + max(0.0, $flat_early)}]
puts [format "flat mean %.1f ps (SS) and %.1f ps (FF) after the top's own" $flat_late $flat_early]
puts [format "port margins: inputs setup %.1f, hold %.1f ps; outputs setup %.1f, hold %.1f ps" \
  $input_setup_margin $input_hold_margin $output_setup_margin $output_hold_margin]

# A top-level port's name has no hierarchy separator
proc is_port {object} {
  expr {[string first "/" [get_full_name $object]] < 0}
}
proc from_input {pin} {
  is_port [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] startpoint]
}
proc needed_hold {pin} {
  upvar #0 hold_margin hold_margin input_hold_margin input_hold_margin output_hold_margin output_hold_margin
  if {[is_port $pin]} {
    return [expr {$output_hold_margin + [reference_credit $pin min fast]}]
  }
  expr {[from_input $pin] ? $input_hold_margin : $hold_margin}
}
proc needed_setup {pin} {
  upvar #0 setup_margin setup_margin input_setup_margin input_setup_margin output_setup_margin output_setup_margin
  if {[is_port $pin]} {
    return [expr {$output_setup_margin + [reference_credit $pin max slow]}]
  }
  expr {[from_input $pin] ? $input_setup_margin : $setup_margin}
}

# Reconvergence credit of an output's path beyond what flat timing gives it. The top's budgets'
# reference can stand on the same leaf as an overlap_out register (58 ps of credit at SS), where
# flat timing counts from a slice's register, whose clock path shares only the trunk with it.
proc reference_credit {pin side corner} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $pin] 0]
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -to $pin -format full -digits 3
  }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    error "no reconvergence line in the $side path to [get_full_name $pin]"
  }
  expr {max(0.0, abs($credit) - [trunk_credit [get_property $path startpoint] $corner])}
}

# The larger of an endpoint's two shortfalls, hold counted at its cost in setup
proc shortfall {hold setup need_hold need_setup} {
  expr {max(0.0, 2.3 * ($need_hold - $hold), $need_setup - $setup)}
}

# One round: delay cells in front of each endpoint until hold has its margin, then the path's own
# buffers to LVT until setup has its margin again. A delay cell takes over the old net's load, so
# that net is routed anew, as is the new one. The LVT twin has the same footprint and pins, so its
# wires stay.
proc repair_round {round ends} {
  upvar #0 delay_cell delay_cell
  set new_cells {}
  set changed_nets {}
  foreach pin $ends {
    set name [get_full_name $pin]
    set hold_before [hold_slack $pin]
    set setup_before [setup_slack $pin]
    set buffers [expr {[is_port $pin] ? {} : [own_rvt_buffers $pin]}]
    set added 0
    set swapped 0
    set removed 0
    set need_hold [needed_hold $pin]
    set need_setup [needed_setup $pin]
    # An input's own chain goes to LVT first, so that the delay cells then added buy hold at the
    # least setup. A delay cell adds about 9 ps at FF and 20 at SS, so a cell stays only if it
    # brings the larger shortfall down, hold counted at 2.3 times.
    set lvt 0
    set lvt_cells {}
    set input [expr {![is_port $pin] && [from_input $pin]}]
    if {$input} {
      foreach inst $buffers {
        replace_cell [$inst getName] [regsub {_R$} [[$inst getMaster] getName] _L]
        incr lvt
      }
      set lvt_cells $buffers
      set buffers {}
      # The register's LVT twin keeps its footprint and pins, and its setup at SS plus 2.3 times
      # its hold at FF is 4 to 6 ps less (SDFHx2, falling and rising data).
      set register [[sta::sta_to_db_pin $pin] getInst]
      set master [[$register getMaster] getName]
      if {[string match SDFH*_R $master]} {
        replace_cell [$register getName] [regsub {_R$} $master _L]
        incr lvt
      }
    }
    set refused {}
    while {$added + $swapped < 12} {
      set hold [hold_slack $pin]
      set setup [setup_slack $pin]
      if {$hold >= $need_hold && $setup >= $need_setup} {
        break
      }
      set slower ""
      if {$hold < $need_hold && [is_port $pin]} {
        foreach inst [own_port_buffers [get_ports [get_full_name $pin]]] {
          if {[slower_twin [[$inst getMaster] getName]] ne "" && $inst ni $refused} {
            set slower $inst
            break
          }
        }
      }
      if {$slower ne ""} {
        # A delay cell adds about 13 ps at FF and 26 at SS, more than a short output has. A slower
        # twin of one of its own buffers adds a few ps; one that breaks setup is taken back, and
        # the output then takes a delay cell, which setup may win back by LVT buffers.
        set master [[$slower getMaster] getName]
        set twin [slower_twin $master]
        replace_cell [$slower getName] $twin
        if {[setup_slack $pin] < $need_setup} {
          # taken back; a delay cell may still fit
          replace_cell [$slower getName] $master
          lappend refused $slower
          continue
        } else {
          if {[regsub {_[LR]$} $master ""] ne [regsub {_[LR]$} $twin ""]} {
            lappend new_cells $slower
            foreach iterm [$slower getITerms] {
              if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend changed_nets [$iterm getNet]
              }
            }
          }
          incr swapped
          continue
        }
      }
      if {$hold < $need_hold && [is_port $pin]} {
        # an output port takes its delay cell on the net of the port's driver
        set port [get_ports [get_full_name $pin]]
        set driver_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set cell [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $delay_cell \
          -buffer_name eco_hold -net_name eco_hold]
        set inst [sta::sta_to_db_inst $cell]
        lappend new_cells $inst
        lappend changed_nets $driver_net [[$inst findITerm Y] getNet]
        incr added
      } elseif {$hold < $need_hold} {
        set driver_net [[sta::sta_to_db_pin $pin] getNet]
        set shortfall [shortfall $hold $setup $need_hold $need_setup]
        set cell [insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name eco_hold -net_name eco_hold]
        if {$input && [shortfall [hold_slack $pin] [setup_slack $pin] $need_hold $need_setup] >= $shortfall} {
          # Where a whole delay cell overshoots, a chain cell back to RVT adds about 2 ps at FF
          # for 6 at SS.
          remove_buffers [get_full_name $cell]
          if {![llength $lvt_cells]} {
            break
          }
          set lvt_cells [lassign $lvt_cells inst]
          replace_cell [$inst getName] [regsub {_L$} [[$inst getMaster] getName] _R]
          incr lvt -1
          incr swapped
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        lappend new_cells $inst
        lappend changed_nets $driver_net [[$inst findITerm Y] getNet]
        incr added
      } elseif {[is_port $pin] && $hold >= $need_hold} {
        # An output short of setup takes its own buffers to LVT, the nearest to the port first,
        # as long as it keeps its hold.
        set faster ""
        foreach inst [own_port_buffers [get_ports [get_full_name $pin]]] {
          if {[string match *_R [[$inst getMaster] getName]]} {
            set faster $inst
            break
          }
        }
        if {$faster ne ""} {
          if {![lvt_keeps_hold $faster $pin $need_hold]} {
            break
          }
          incr swapped
          continue
        }
        # With its own buffers all LVT, the output takes a hold cell of the stretch that it shares
        # with other ports to LVT, where every endpoint through that cell keeps its hold margin
        # (m_axi_araddr[4] beside m_axi_awaddr[4], which share one register and its hold cells).
        foreach inst [path_rvt_cells $pin] {
          if {$inst ni $refused} {
            set faster $inst
            break
          }
        }
        if {$faster eq ""} {
          break
        }
        set master [[$faster getMaster] getName]
        replace_cell [$faster getName] [regsub {_R$} $master _L]
        if {[hold_spare_through $faster] < 0.0} {
          replace_cell [$faster getName] $master
          lappend refused $faster
          continue
        }
        incr swapped
      } elseif {$round > 1 && ![is_port $pin] && $removed == 0 && [llength [own_eco_cells $pin]]} {
        # A delay cell of an earlier round that gave more hold once routed than its estimate, and
        # left setup short, is taken out again where hold keeps its margin without it; else it is
        # put back. One a round, since each is judged on the routes that follow.
        set inst [lindex [own_eco_cells $pin] 0]
        remove_buffers [$inst getName]
        incr removed
        if {[hold_slack $pin] < $need_hold} {
          set cell [insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name eco_hold -net_name eco_hold]
          set inst [sta::sta_to_db_inst $cell]
          lappend new_cells $inst
          lappend changed_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
          incr removed -1
          break
        }
        lappend changed_nets [[sta::sta_to_db_pin $pin] getNet]
      } elseif {[llength $buffers]} {
        # A swap that breaks hold is taken back, and the endpoint keeps the setup it has.
        set buffers [lassign $buffers inst]
        if {![lvt_keeps_hold $inst $pin $need_hold]} {
          break
        }
        incr swapped
      } else {
        break
      }
    }
    puts [format "round %d, %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps, %d delay cells, %d buffers to LVT, %d delay cells out" \
      $round $name $hold_before [hold_slack $pin] $setup_before [setup_slack $pin] $added [expr {$swapped + $lvt}] $removed]
  }
  return [list $new_cells $changed_nets]
}

# A port whose net meets a cell other than a buffer, delay cell or tie cell gets a buffer beside its
# pin: the sign-off wants a buffer between every signal port and its logic, and the repairs after
# placement may take away the one that placement put there (s_axi_wvalid in the first layout of
# release 5.0).
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}
proc buffer_bare_ports {} {
  set new_cells {}
  set changed_nets {}
  set core [[ord::get_db_block] getCoreArea]
  foreach bterm [bare_ports] {
    set port [get_ports [$bterm getName]]
    set name "port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
      set cell [insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name $name]
    } else {
      set cell [insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name $name -net_name $name]
    }
    set inst [sta::sta_to_db_inst $cell]
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend changed_nets [$iterm getNet]
      }
    }
    puts "port buffer [$inst getName] on [$bterm getName]"
  }
  return [list $new_cells $changed_nets]
}
set bare_count [llength [bare_ports]]
puts "ports without a buffer before the ECO: $bare_count"

# Rounds: repair on the extraction, legalize and route the change, extract again. The search
# takes every endpoint within the largest margin.
set search_margin [expr {max($input_setup_margin, $input_hold_margin, $output_setup_margin, $output_hold_margin)}]
set touched {}
set placement_ok 1
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $drc_report
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $search_margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] < [needed_hold $pin]} {
      lappend ends $pin
    }
  }
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $search_margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {$pin ni $ends && [get_property $path slack] < [needed_setup $pin]} {
      lappend ends $pin
    }
  }
  foreach pin $touched {
    if {$pin ni $ends && ([hold_slack $pin] < 0 || [setup_slack $pin] < 0)} {
      lappend ends $pin
    }
  }
  foreach pin [get_ports overlap_out*] {
    if {$pin ni $ends && ([hold_slack $pin] < [needed_hold $pin] || [setup_slack $pin] < [needed_setup $pin])} {
      lappend ends $pin
    }
  }
  if {![llength $ends] && !($round == 1 && $bare_count)} {
    break
  }
  puts "round $round: [llength $ends] endpoints"
  set touched [lsort -unique [concat $touched $ends]]

  remove_fillers
  global_route -start_incremental
  lassign [repair_round $round $ends] new_cells changed_nets
  if {$round == 1} {
    lassign [buffer_bare_ports] port_cells port_nets
    lappend new_cells {*}$port_cells
    lappend changed_nets {*}$port_nets
  }

  # Only the new cells move: the others are locked around the legalization, then take back their
  # own status.
  set status {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
  if {[catch {check_placement -verbose} message]} {
    puts "check_placement: $message"
    set placement_ok 0
  }

  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  read_extraction $::env(RESULTS_DIR)/6_eco.spef
  report_corners "round $round"
}
source_env_var_if_exists POST_ECO_TCL

# Results
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
set routed [design_is_routed]
set drc_violations 0
if {[file exists $drc_report]} {
  set drc_violations [llength [lsearch -all [split [read [open $drc_report]] "\n"] "violation type*"]]
}
report_corners "after the ECO"
foreach pin $touched {
  puts [format "after the ECO, %s: hold %.1f ps fast, setup %.1f ps slow" [get_full_name $pin] [hold_slack $pin] [setup_slack $pin]]
}
puts "after the ECO: [llength $touched] endpoints repaired, $bare_count ports buffered, [llength [bare_ports]] without a buffer,\
 $drc_violations routing violations, $antenna_violations antenna violations"
write_db $::env(RESULTS_DIR)/6_eco.odb
write_sdc $::env(RESULTS_DIR)/6_eco.sdc

# The GDS is streamed from a DEF without the routing blockages over the slices, as the flow's own.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_eco.def

if {[llength [bare_ports]]} {
  error "ECO leaves ports without a buffer: [lmap bterm [bare_ports] { $bterm getName }]"
}
if {!$routed || !$placement_ok || $drc_violations || $antenna_violations} {
  error "ECO layout not clean: routed $routed, legal placement $placement_ok, $drc_violations routing and $antenna_violations antenna violations"
}
foreach corner $::env(CORNERS) {
  if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
    error "ECO leaves setup or hold failing at the $corner corner"
  }
}
