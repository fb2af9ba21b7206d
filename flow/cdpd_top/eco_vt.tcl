# Top threshold ECO on the routed database

# Every change swaps a cell for its twin at another threshold voltage, with the same pins and
# outline, so the routed wires stay as they are. A repair that adds cells reroutes the whole
# top from global routing (eco.tcl), about two hours a round. In turn: the drivers of the nets
# over the slew limit get faster twins, then the cells of the setup paths within a margin, then
# the cells of the hold paths within a margin get slower ones, and last the endpoints still
# under zero hold are tried cell by cell.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the routed wires' parasitics from the final report's extraction
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
}

# Read the constraints with the tree's arrivals
set ::clock_tree_built 1
log_cmd read_sdc $::env(CDPD_FLOW_SDC)
set_propagated_clock [all_clocks]
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
sta::set_gated_clk_checks_enabled 1
source $::env(CDPD_FLOW)/cdpd_top/rule_repair.tcl
source $::env(CDPD_FLOW)/cdpd_top/eco_common.tcl

# Record every cell's place and outline, and every net's pins and wire
proc layout_record { } {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set record [$inst getName] \
      [list [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set record net:[$net getName] [list [expr { [$net getWire] != "NULL" }] \
      [lsort [lmap iterm [$net getITerms] { $iterm getName }]]]
  }
  return $record
}
set record_before [layout_record]

# Swap a cell to the next faster (SLVT side) or slower (RVT side) threshold; 1 if swapped
proc swap_threshold { inst direction } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavor] } {
    return 0
  }
  set faster [dict create R L L SL SL {}]
  set slower [dict create SL L L R R {}]
  set next [dict get [expr { $direction == "faster" ? $faster : $slower }] $flavor]
  if { $next == "" } {
    return 0
  }
  set master [[ord::get_db] findMaster $stem$next]
  if { $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Collect the data cells' outputs on paths, outside the tree and the registers
proc path_cell_outputs { ends registers } {
  set outputs {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if { [sta::is_clock $pin] || [sta::pin_direction $pin] != "output"
           || [$pin instance] == [sta::top_instance] } {
        continue
      }
      set inst [$pin instance]
      if { [dict exists $registers [get_full_name $inst]] } {
        continue
      }
      dict set outputs [get_full_name $pin] $inst
    }
  }
  return $outputs
}

# Time the whole design again after swaps: the worst slack read -482.9 ps after swaps on a
# routed engine, where the worst path met by 12.7 ps, until the next full update
proc eco_report { title } {
  sta::find_timing -full_update
  puts "ECO: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
eco_report "routed top as read"

# Drivers of the nets over the slew or capacitance limit get faster twins, in rounds
# A faster twin drives the same wire harder, so the slew at the net's far pins falls. A driver
# is kept when the hold slack at its output is under the floor. Nets that a port or an engine
# drives are left. Returns the swapped drivers.
proc eco_slew_rounds { floor } {
  set swapped_all [dict create]
  for { set round 1 } { $round <= 3 } { incr round } {
    sta::find_timing -full_update
    set nets [top_rule_nets]
    set swapped 0
    set guarded 0
    set left 0
    foreach net $nets {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $driver] != 1 || [sta::is_clock $driver] } {
        incr left
        continue
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
        incr left
        continue
      }
      set slack [get_property $driver slack_min]
      if { $slack != "INF" && $slack < $floor } {
        incr guarded
        continue
      }
      if { [swap_threshold $inst faster] } {
        incr swapped
        dict set swapped_all [get_full_name $cell] 1
      }
    }
    puts "ECO: slew round $round, [llength $nets] nets over the limit, $swapped drivers faster,\
      $guarded kept for hold, $left driven by a port, an engine or the tree"
    if { $swapped == 0 } {
      break
    }
  }
  return $swapped_all
}

# Swap the cells of the paths within a margin of failing, in rounds
# Setup paths get faster cells and hold paths slower ones. A cell is kept when the other
# check's slack at its output is under the floor. The cells in keep stay as they are, and a
# hold path's cell whose output net reads over ECO_HOLD_SLEW_CEILING ps at SS stays too, since
# a slower twin drives its wire more slowly.
proc eco_swap_rounds { check margin floor registers keep } {
  set rounds [expr { $check == "setup" ? 4 : 6 }]
  set delay [expr { $check == "setup" ? "max" : "min" }]
  set other [expr { $check == "setup" ? "slack_min" : "slack_max" }]
  set direction [expr { $check == "setup" ? "faster" : "slower" }]
  for { set round 1 } { $round <= $rounds } { incr round } {
    sta::find_timing -full_update
    set ends [find_timing_paths -path_delay $delay -group_path_count 2000 -slack_max $margin]
    set swapped 0
    set guarded 0
    dict for { pin_name inst } [path_cell_outputs $ends $registers] {
      set pin [sta::find_pin $pin_name]
      set slack [get_property $pin $other]
      if { [dict exists $keep [get_full_name $inst]] || ($slack != "INF" && $slack < $floor) } {
        incr guarded
        continue
      }
      if { $check == "hold"
           && [eco_net_slew [get_nets -of_objects $pin]] > $::env(ECO_HOLD_SLEW_CEILING) } {
        incr guarded
        continue
      }
      incr swapped [swap_threshold [sta::sta_to_db_inst $inst] $direction]
    }
    puts "ECO: $check round $round, [llength $ends] endpoints within $margin ps,\
      $swapped cells $direction, $guarded kept for the other check"
    if { $swapped == 0 } {
      break
    }
  }
}

# Speed up the drivers of the nets over the slew limit, keeping ECO_HOLD_GUARD ps over the
# hold margin
set slew_drivers [eco_slew_rounds [expr { $hold_margin + $::env(ECO_HOLD_GUARD) }]]
eco_report "after [dict size $slew_drivers] drivers of nets over the slew limit were swapped"

# Speed up the setup paths, keeping ECO_HOLD_GUARD ps over the hold margin
eco_swap_rounds setup $setup_margin [expr { $hold_margin + $::env(ECO_HOLD_GUARD) }] $registers {}
eco_report "after the setup swaps"

# Slow down the hold paths, keeping ECO_SETUP_GUARD ps over the setup margin
eco_swap_rounds hold $hold_margin [expr { $setup_margin + $::env(ECO_SETUP_GUARD) }] $registers \
  $slew_drivers
eco_report "after the hold swaps"

# Try the cells of the paths still under ECO_TRIAL_HOLD ps of hold one at a time
# The guard of the rounds above judges a cell by its slack before the swap. Here each swap is
# timed: a cell of the path, the nearest to the endpoint first, goes to its slower twin, and
# then the endpoint's register to either twin; a swap stands when the endpoint's hold slack
# rises, the setup slack at the cell's pins stays at ECO_TRIAL_SETUP_FLOOR ps or more and, for
# the register, the hold slack at its output stays at zero or more (or no worse, where it was
# under zero). At most ECO_HOLD_TRIALS swaps are timed. The flow reads both corners at once, and
# T37 ECO's sign-off, one corner a session, read a shaper input register 0.5 ps under zero
# hold at FF where this step had left it just over zero, so the trials aim above zero.
proc eco_pin_slack { inst_name property } {
  set worst INF
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    if { [sta::is_clock $pin] } {
      continue
    }
    set slack [get_property $pin $property]
    if { $slack != "INF" && $slack != "" && ($worst == "INF" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

proc eco_hold_trials { registers keep } {
  set floor $::env(ECO_TRIAL_SETUP_FLOOR)
  set tries 0
  set stood 0
  sta::find_timing -full_update
  set target $::env(ECO_TRIAL_HOLD)
  set ends [find_timing_paths -path_delay min -group_path_count 50 -slack_max $target]
  puts "ECO: [llength $ends] endpoints under $target ps of hold"
  # Path ends do not outlive a timing update, so their pins and cells are taken by name first
  set trials {}
  foreach end $ends {
    set end_pin [$end pin]
    set candidates {}
    foreach inst [lreverse [dict values [path_cell_outputs [list $end] $registers]]] {
      lappend candidates [list [get_full_name $inst] {slower}]
    }
    if { [$end_pin instance] != [sta::top_instance] } {
      lappend candidates [list [get_full_name [$end_pin instance]] {slower faster}]
    }
    lappend trials [list [get_full_name $end_pin] $candidates]
  }
  foreach trial $trials {
    lassign $trial end_name candidates
    set end_pin [sta::find_pin $end_name]
    if { $end_pin == "NULL" } {
      continue
    }
    set hold [get_property $end_pin slack_min]
    foreach candidate $candidates {
      lassign $candidate name directions
      if { [dict exists $keep $name] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [$inst getMaster]
      set is_register [dict exists $registers $name]
      foreach direction $directions {
        if { $hold >= $target || $tries >= $::env(ECO_HOLD_TRIALS) } {
          break
        }
        set out_hold_before [expr { $is_register ? [eco_pin_slack $name slack_min] : "INF" }]
        if { ![swap_threshold $inst $direction] } {
          continue
        }
        incr tries
        sta::find_timing -full_update
        set new_hold [get_property $end_pin slack_min]
        set setup [eco_pin_slack $name slack_max]
        set out_hold [expr { $is_register ? [eco_pin_slack $name slack_min] : "INF" }]
        set stands [expr { $new_hold > $hold && ($setup == "INF" || $setup >= $floor)
                           && ($out_hold == "INF" || $out_hold >= min(0, $out_hold_before)) }]
        puts [format "ECO: hold try at %s, %s to %s: hold %.1f to %.1f ps, setup %s, %s" \
          $end_name $name [[$inst getMaster] getName] $hold $new_hold $setup \
          [expr { $stands ? "stands" : "undone" }]]
        if { $stands } {
          set hold $new_hold
          set master [$inst getMaster]
          incr stood
        } else {
          # Time the undone swap in full, so that the next try starts from true slacks
          $inst swapMaster $master
          sta::find_timing -full_update
        }
      }
    }
  }
  puts "ECO: $tries hold tries, $stood stand"
}
eco_hold_trials $registers $slew_drivers
eco_report "after the hold tries"
report_check_types -max_slew -max_capacitance -violators -format end

# Stop if any cell moved or any net lost its wire or changed its pins
set record_after [layout_record]
set changed 0
dict for { key value } $record_before {
  if { ![dict exists $record_after $key] || [dict get $record_after $key] != $value } {
    puts "ECO: changed $key"
    incr changed
  }
}
if { $changed > 0 || [dict size $record_after] != [dict size $record_before] } {
  utl::error FLW 964 "$changed cells or nets changed place, outline, pins or wire"
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
