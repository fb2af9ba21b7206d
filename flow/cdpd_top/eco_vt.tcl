# Top threshold ECO on the routed database

# Every change swaps a cell for its twin at another threshold voltage, with the same pins and
# outline, so the routed wires stay as they are. A repair that adds cells reroutes the whole
# top from global routing (eco.tcl), about two hours a round.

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

# Swap the cells of the paths within a margin of failing, in rounds
# Setup paths get faster cells and hold paths slower ones. A cell is kept when the other
# check's slack at its output is under the floor.
proc eco_swap_rounds { check margin floor registers } {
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
      set slack [get_property [sta::find_pin $pin_name] $other]
      if { $slack != "INF" && $slack < $floor } {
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

# Speed up the setup paths, keeping ECO_HOLD_GUARD ps over the hold margin
eco_swap_rounds setup $setup_margin [expr { $hold_margin + $::env(ECO_HOLD_GUARD) }] $registers
eco_report "after the setup swaps"

# Slow down the hold paths, keeping ECO_SETUP_GUARD ps over the setup margin
eco_swap_rounds hold $hold_margin [expr { $setup_margin + $::env(ECO_SETUP_GUARD) }] $registers
eco_report "after the hold swaps"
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
