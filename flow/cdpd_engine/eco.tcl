# Engine ECO on the routed database

# Every change here is a swap to another threshold voltage of the same cell, whose pins
# and outline are equal, so the routed wires stay as they are. A detailed_route after an
# incremental global route reroutes the whole engine from its first pass: tried on this
# database, it grew past 29 GB within ten minutes, where the full route took 3 hours.

source $::env(CDPD_FLOW)/cdpd_engine/eco_load.tcl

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

# Swap a cell to its SLVT twin; 1 if it was swapped
proc swap_to_slvt { inst } {
  set name [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]
  set master [[ord::get_db] findMaster $twin]
  if { $twin == $name || $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Report the slack before the swaps
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew by swapping the drivers of the nets over the limit
for { set round 1 } { $round <= 3 } { incr round } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if { ![string match *VIOLATED* $line] } {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if { $pin == "NULL" } {
      utl::error FLW 962 "Cannot read the slew report line '$line'"
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $driver != "NULL" } {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    incr swapped [swap_to_slvt [$block findInst $name]]
  }
  puts "ECO: slew round $round, [dict size $drivers] drivers over the limit, $swapped swapped to SLVT"
  if { $swapped == 0 } {
    break
  }
}

# Repair setup by swapping the logic of each path within ECO_SETUP_MARGIN ps of failing
# (10 unless set), from the inputs only when ECO_SETUP_FROM_INPUTS is 1.
# repair_timing is not used: its swaps report to the global router, which then drops the
# detailed wires of every net on a swapped cell (191 nets in a trial). The flow's hold buffers
# (hold*) on the input paths stay as they are unless ECO_SWAP_HOLD_BUFFERS is 1, since on E7
# speeding them up broke hold by 9 ps, and a cell whose output has less than ECO_HOLD_GUARD ps
# of hold slack is not swapped, so that hold keeps the flow's 10 ps margin.
set hold_guard $::env(ECO_HOLD_GUARD)
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 10 }]
set from_inputs [expr { [env_var_exists_and_non_empty ECO_SETUP_FROM_INPUTS] && $::env(ECO_SETUP_FROM_INPUTS) }]
set swap_hold [expr { [env_var_exists_and_non_empty ECO_SWAP_HOLD_BUFFERS] && $::env(ECO_SWAP_HOLD_BUFFERS) }]
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
for { set round 1 } { $round <= 4 } { incr round } {
  # Collect the paths' cell outputs first: a hold query releases the setup paths' storage
  set from_args [expr { $from_inputs ? [list -from [all_inputs -no_clocks]] : {} }]
  set ends [find_timing_paths {*}$from_args -path_delay max -group_path_count 1000 -slack_max $setup_margin]
  set outputs {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if { [sta::is_clock $pin] || [sta::pin_direction $pin] != "output" || [$pin instance] == [sta::top_instance] } {
        continue
      }
      dict set outputs [get_full_name $pin] [$pin instance]
    }
  }
  set swapped 0
  set guarded 0
  dict for { pin_name inst } $outputs {
    set name [get_full_name $inst]
    if { [dict exists $registers $name] || (!$swap_hold && [string match hold* $name]) } {
      continue
    }
    set hold [get_property [sta::find_pin $pin_name] slack_min]
    if { $hold != "INF" && $hold < $hold_guard } {
      incr guarded
      continue
    }
    incr swapped [swap_to_slvt [sta::sta_to_db_inst $inst]]
  }
  puts "ECO: setup round $round, [llength $ends] endpoints within $setup_margin ps, $swapped cells swapped to SLVT, $guarded kept for hold"
  if { $swapped == 0 } {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Stop if any cell moved or any net lost its wire or changed its pins
set record_after [layout_record]
set changed 0
dict for {key value} $record_before {
  if { ![dict exists $record_after $key] || [dict get $record_after $key] != $value } {
    puts "ECO: changed $key"
    incr changed
  }
}
if { $changed > 0 || [dict size $record_after] != [dict size $record_before] } {
  utl::error FLW 963 "$changed cells or nets changed place, outline, pins or wire"
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
