# Top slew, setup and hold repair on the routed database, by sizing drivers, splitting clock
# leaves, repeating the long wires of setup paths and delaying hold paths

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the routed wires' parasitics from the final report's extraction
# Read over placement estimates, they left the resizer in an inconsistent state (EST-0104).
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(CDPD_FLOW_SDC)
set_propagated_clock [all_clocks]
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
sta::set_gated_clk_checks_enabled 1
source $::env(CDPD_FLOW)/cdpd_top/rule_repair.tcl
source $::env(CDPD_FLOW)/cdpd_top/eco_common.tcl

proc eco_report { title } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -format end
  set text [sta::redirect_string_end]
  puts "ECO: $title, [regexp -all {\(VIOLATED\)} $text] pins over the slew or capacitance limit"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
eco_report "routed top as read"

# Record each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The cells within reach_um of any of the seed cells, found by bins of 10 um
proc eco_near { seeds reach_um } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set bin [expr { 10 * [$block getDbUnitsPerMicron] }]
  set areas [dict create]
  foreach inst $seeds {
    set box [$inst getBBox]
    set area [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    lassign $area x0 y0 x1 y1
    for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
        dict lappend areas $bx,$by $area
      }
    }
  }
  set near [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]
    if { ![dict exists $areas $key] } {
      continue
    }
    foreach area [dict get $areas $key] {
      lassign $area x0 y0 x1 y1
      if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
        dict set near [$inst getName] $inst
        break
      }
    }
  }
  return $near
}

# Legalize with only the new and resized cells and their neighbours free to move
# With every other cell locked, the legalizer placed none of 470 new and resized cells on T31's
# routed top (DPL-0036); with none locked, T36's ECO moved 1,877 cells for its 287, and their
# nets left the incremental global route congested. So the cells within reach of a new or
# resized cell stay free, and the reach widens over TOP_ECO_LEGAL_REACH_UM until the legalizer
# places them all; a last try locks nothing.
proc eco_legalize { before } {
  set block [ord::get_db_block]
  set seeds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      lappend seeds $inst
    }
  }
  foreach reach_um [concat $::env(TOP_ECO_LEGAL_REACH_UM) none] {
    set locked {}
    if { $reach_um != "none" } {
      set near [eco_near $seeds $reach_um]
      foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] == "PLACED" && ![[$inst getMaster] isBlock]
             && ![dict exists $near [$inst getName]] } {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
    }
    set failed [catch { detailed_placement } message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if { !$failed } {
      puts "ECO: legalized with [llength $locked] cells locked, reach $reach_um um around [llength $seeds] new and resized cells"
      return
    }
    puts "ECO: legalization with reach $reach_um um failed: $message"
  }
  utl::error FLW 984 "the ECO's cells could not be legalized"
}

# Larger cells of a cell's family, at its threshold voltage, smallest first
# A family shares the name up to the drive (INVx1, INVx2, ... BUFx12f) and has the same pins.
# Cells that the flow does not use are left out.
proc eco_larger_masters { master } {
  if { ![regexp {^(.+?)x(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> stem drive fast suffix] } {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if { ![regexp {^(.+?)x(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> other_stem other_drive other_fast other_suffix]
           || $other_stem != $stem || $other_suffix != $suffix } {
        continue
      }
      if { $other_drive <= $drive } {
        continue
      }
      set skip 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set skip 1
        }
      }
      if { $skip || [lsort [lmap mterm [$other getMTerms] { $mterm getName }]] != $pins } {
        continue
      }
      lappend found [list $other_drive $other]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Size a net's driver up until its pins are within LIMIT ps, on the extracted wires
# The wires stay as they are, so the extraction holds for the sized net but for its driver's
# pins. A driver that no size brings within the limit keeps the size with the least slew.
# Returns the driver if it was sized.
proc eco_size_driver { net limit } {
  set block [ord::get_db_block]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    puts "ECO: [get_full_name $net] has no cell driver to size"
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] || [sta::is_clock $driver] } {
    puts "ECO: [get_full_name $net] is driven by [get_full_name $driver], which is not sized here"
    return ""
  }
  set original [$inst getMaster]
  set start [eco_net_slew $net]
  set best $original
  set best_slew $start
  foreach master [eco_larger_masters $original] {
    $inst swapMaster $master
    set slew [eco_net_slew $net]
    if { $slew < $best_slew } {
      set best $master
      set best_slew $slew
    }
    if { $slew <= $limit } {
      break
    }
  }
  if { [$inst getMaster] != $best } {
    $inst swapMaster $best
  }
  puts [format "ECO: %s driven by %s: %s to %s, %.1f to %.1f ps" [get_full_name $net] \
    [$inst getName] [$original getName] [$best getName] $start $best_slew]
  return [expr { $best != $original ? $inst : "" }]
}

# Size the drivers of the nets over TOP_ECO_SLEW_LIMIT_PS on the extracted wires
# The resizer's repair on T32's routed top buffered the long nets, and their new wires, routed
# again, broke the limit at 197 pins (up to 870 ps) where 91 had before. A larger driver keeps
# its net's wire. Sizing a driver loads the net ahead of it, so rounds follow until no net is
# left or a round sizes nothing.
file mkdir $::env(REPORTS_DIR)
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Apply the RTL patches that the routed top does not yet carry
foreach patch $::env(TOP_ECO_PATCHES) {
  source $patch
}
set_max_transition $::env(TOP_ECO_SLEW_LIMIT_PS) [current_design]
set sized [dict create]
for { set round 1 } { $round <= 4 } { incr round } {
  set nets [top_rule_nets]
  set count 0
  foreach net $nets {
    set inst [eco_size_driver $net $::env(TOP_ECO_SLEW_LIMIT_PS)]
    if { $inst != "" } {
      dict set sized [$inst getName] $inst
      incr count
    }
  }
  puts "ECO: sizing round $round, [llength $nets] nets over $::env(TOP_ECO_SLEW_LIMIT_PS) ps, $count drivers sized"
  if { $count == 0 } {
    break
  }
}
set_max_transition $::env(TOP_SLEW_LIMIT_PS) [current_design]
eco_report "after sizing [dict size $sized] drivers, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators -format end > $::env(REPORTS_DIR)/6_eco_sized_rules.rpt

# Split the nets that sizing leaves over TOP_ECO_SPLIT_SLEW_PS
# Their slew comes from the wire: on T32, a BUFx3 driving ten loads over 90 um of the band read
# 424 ps at its farthest load, and 321 ps driven by a BUFx24. The loads beyond the median
# distance from the driver move to a new buffer halfway between the driver and their middle;
# a net with one load, such as an engine output's wire to the collector, gets a repeater
# halfway to it.
# The nets are chosen on the extracted wires; the buffers are inserted on placement estimates,
# since the resizer adds no cell on read parasitics (EST-0104), and no timing is read after.
set split_nets {}
foreach net [top_rule_nets] {
  if { [eco_net_slew $net] > $::env(TOP_ECO_SPLIT_SLEW_PS) } {
    lappend split_nets [sta::sta_to_db_net $net]
  }
}
# Middle of a pin's shapes (an engine's pin lies at its edge, far from the engine's middle)
proc eco_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc eco_split_net { net { buffer "" } } {
  if { $buffer == "" } {
    set buffer $::env(TOP_ECO_SPLIT_BUFFER)
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$net getName]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    puts "ECO: $name has no cell driver; not split"
    return 0
  }
  lassign [eco_center $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [eco_center $iterm] x y
    lappend loads [list [expr { abs($x - $dx) + abs($y - $dy) }] $x $y $iterm]
  }
  if { $loads == {} } {
    puts "ECO: $name has no load; not split"
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr { [llength $loads] / 2 }] end]
  set x 0
  set y 0
  foreach load $far {
    set x [expr { $x + [lindex $load 1] }]
    set y [expr { $y + [lindex $load 2] }]
  }
  set x [expr { ($dx + double($x) / [llength $far]) / 2.0 / $dbu }]
  set y [expr { ($dy + double($y) / [llength $far]) / 2.0 / $dbu }]
  set pins [lmap load $far { sta::find_pin [[[lindex $load 3] getInst] getName]/[[[lindex $load 3] getMTerm] getName] }]
  insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco_split -net_name eco_split_net
  puts [format "ECO: %s split, %d of %d loads to a %s at (%.1f, %.1f)" $name [llength $far] \
    [llength $loads] $buffer $x $y]
  return 1
}
if { $split_nets != {} } {
  estimate_parasitics -placement
  foreach net $split_nets {
    eco_split_net $net
  }
}
puts "ECO: [llength $split_nets] nets over $::env(TOP_ECO_SPLIT_SLEW_PS) ps after sizing, split"

# Split the clock leaves over TOP_ECO_CLOCK_SLEW_PS at a clock pin, by copies of their buffer
# T32's port step hung 22 port registers spread over 82 um on one leaf, and two of them read
# 62.8 ps of clock slew at TT at sign-off, where 60 is allowed.
source $::env(CDPD_FLOW)/cdpd_top/clock_leaves.tcl
# TOP_ECO_CLOCK_SLEW_PS = 0 leaves the tree as routed.
if { $::env(TOP_ECO_CLOCK_SLEW_PS) > 0 } {
  port_clock_split_leaves "routed ECO" $::env(TOP_ECO_CLOCK_SLEW_PS) box 0
}

# Middle of a pin's shapes, in microns
proc eco_pin_center { pin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# Read the routed top again: placement estimates for the nets that the steps made, the
# extraction for every other net, in each of the flow's corners
proc eco_read_wires { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
  }
}

# The endpoints under a slack, as {pin name slack}, copied out of their path ends
# A path end lives only until the timing is read again (T35 ECO: two segmentation faults).
proc eco_ends { delay margin } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max $margin]
  set items [lmap end $ends { list [$end pin] [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] }]
  return $items
}

# Delay the clocks of registers whose inputs miss setup while their outputs have slack
# On T36's routed top the setup misses were the distributor's registers that placement stood
# under engine 5's pins (park_q -91.3 ps at SS, beat_q[0] -66.8, bist_q -49.1): their inputs
# come 400 um from the distributor's centre, while their outputs, a few microns from the engine,
# had 207 to 397 ps of setup and their inputs 412 to 507 ps of hold. Each register whose data
# input is under TOP_ECO_SETUP_MARGIN_PS of setup gets TOP_ECO_SKEW_BUFFER cells ahead of its
# clock pin, one for each TOP_ECO_SKEW_STEP_PS that it misses the margin by (at most four a
# round), as long as its outputs' setup slack and its input's hold slack both stay
# TOP_ECO_SKEW_GUARD_PS over the delay that it gains; the rounds read the timing again, up to
# TOP_ECO_SKEW_ROUNDS. The clock tree's other sinks are not touched.
set skew_added 0
set skew_registers [dict create]
for { set round 1 } { $round <= $::env(TOP_ECO_SKEW_ROUNDS) } { incr round } {
  eco_read_wires
  set todo {}
  foreach item [eco_ends max $::env(TOP_ECO_SETUP_MARGIN_PS)] {
    lassign $item pin name slack
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] != "D" } {
      continue
    }
    set inst [$iterm getInst]
    set clock [sta::find_pin [$inst getName]/CLK]
    if { $clock == "NULL" || $clock == "" } {
      continue
    }
    set out_slack ""
    foreach mterm {Q QN} {
      set out [sta::find_pin [$inst getName]/$mterm]
      if { $out != "NULL" && $out != "" } {
        set value [get_property $out slack_max]
        if { $value != "" && ($out_slack == "" || $value < $out_slack) } {
          set out_slack $value
        }
      }
    }
    # Hold at the scan input too, which the later clock delays as much as the data input
    set hold [get_property $pin slack_min]
    set scan_in [sta::find_pin [$inst getName]/SI]
    if { $scan_in != "NULL" && $scan_in != "" } {
      set value [get_property $scan_in slack_min]
      if { $value != "" && ($hold == "" || $value < $hold) } {
        set hold $value
      }
    }
    lappend todo [list $inst $clock $name $slack $out_slack $hold]
  }
  set inserted 0
  foreach item $todo {
    lassign $item inst clock name slack out_slack hold
    set need [expr { $::env(TOP_ECO_SETUP_MARGIN_PS) - $slack }]
    set count [expr { min(4, int(ceil($need / double($::env(TOP_ECO_SKEW_STEP_PS))))) }]
    set gain [expr { $count * $::env(TOP_ECO_SKEW_STEP_PS) }]
    if { $out_slack == "" || $hold == "" || $out_slack - $gain < $::env(TOP_ECO_SKEW_GUARD_PS)
         || $hold - $gain < $::env(TOP_ECO_SKEW_GUARD_PS) } {
      puts [format "ECO: skew at %s (%.1f ps) not taken: output setup %s ps, input and scan input hold %s ps" $name $slack $out_slack $hold]
      continue
    }
    lassign [eco_pin_center $clock] x y
    for { set k 0 } { $k < $count } { incr k } {
      if { [catch { insert_buffer -buffer_cell $::env(TOP_ECO_SKEW_BUFFER) -net [get_nets -of_objects $clock] \
                      -load_pins $clock -location [list $x $y] -buffer_name eco_skew_${skew_added} \
                      -net_name eco_skew_net_${skew_added} } message] } {
        utl::error FLW 986 "no skew buffer ahead of [get_full_name $clock]: $message"
      }
      incr skew_added
    }
    dict incr skew_registers [$inst getName] $count
    puts [format "ECO: skew at %s (%.1f ps, outputs %.1f ps, hold %.1f ps), %d buffers" $name $slack $out_slack $hold $count]
    incr inserted
  }
  puts "ECO: skew round $round, [llength $todo] registers under $::env(TOP_ECO_SETUP_MARGIN_PS) ps, $inserted delayed"
  if { $inserted == 0 } {
    break
  }
}
puts "ECO: $skew_added skew buffers on [dict size $skew_registers] registers' clocks"

# Size up the cells of the setup paths still under the margin, on the extracted wires
# Each cell that drives a net of such a path (registers included, the engines and clock cells
# not) takes the size of its family with the best setup slack at its output, which counts the
# load that the larger input puts on the cell ahead; the wires stay as they are. Up to
# TOP_ECO_SIZE_ROUNDS rounds, each reading the paths again.
set size_count 0
for { set round 1 } { $round <= $::env(TOP_ECO_SIZE_ROUNDS) } { incr round } {
  eco_read_wires
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max $::env(TOP_ECO_SETUP_MARGIN_PS)]
  set drivers [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if { [get_property $pin direction] == "output" && ![sta::is_clock $pin] } {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  set ends {}
  set sized_now 0
  dict for { name pin } $drivers {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if { $iterm == "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set original [$inst getMaster]
    set best $original
    set best_slack [get_property $pin slack_max]
    foreach master [eco_larger_masters $original] {
      $inst swapMaster $master
      set value [get_property $pin slack_max]
      if { $value > $best_slack + 0.5 } {
        set best $master
        set best_slack $value
      }
    }
    if { [$inst getMaster] != $best } {
      $inst swapMaster $best
    }
    if { $best != $original } {
      puts [format "ECO: setup size %s: %s to %s, %.1f ps at its output" [$inst getName] [$original getName] [$best getName] $best_slack]
      incr sized_now
    }
  }
  puts "ECO: size round $round, [dict size $drivers] drivers on the paths under $::env(TOP_ECO_SETUP_MARGIN_PS) ps, $sized_now sized"
  incr size_count $sized_now
  if { $sized_now == 0 } {
    break
  }
}
puts "ECO: $size_count cells sized on setup paths"
eco_read_wires
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Delay the paths under TOP_ECO_HOLD_MARGIN_PS of hold, on the extracted wires
# The routed top is read with both of the flow's corners; each endpoint under the margin whose
# setup slack is at least TOP_ECO_HOLD_SETUP_GUARD_PS gets a TOP_ECO_HOLD_BUFFER ahead of its
# pin, at the pin, in up to TOP_ECO_HOLD_ROUNDS rounds (a BUFx2 added about 7 ps at FF on T32). T32's
# threshold ECO could not mend hold at FF after its sizing ECO's route (13 endpoints, -5.5 ps),
# since a slower twin gains only a few ps; a buffer needs the route that this ECO makes anyway.
# The sized and new cells' nets stand on placement estimates here, every other net on its
# extracted wires.
set hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS)
set hold_guard $::env(TOP_ECO_HOLD_SETUP_GUARD_PS)
set hold_added 0
set hold_kept {}
for { set round 1 } { $round <= $::env(TOP_ECO_HOLD_ROUNDS) } { incr round } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
  }
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint -slack_max $hold_margin]
  if { [llength $ends] > $::env(TOP_ECO_HOLD_MAX) } {
    utl::error FLW 989 "[llength $ends] endpoints under $hold_margin ps of hold, more than the ECO's $::env(TOP_ECO_HOLD_MAX)"
  }
  # Read every endpoint before the first buffer changes the netlist. A path end lives only
  # until the timing is read again (a pin's slack read in the same loop stopped the ECO on a
  # segmentation fault), so the ends are copied out first.
  set items [lmap end $ends { list [$end pin] [sta::time_sta_ui [$end slack]] }]
  set ends {}
  set todo {}
  foreach item $items {
    lassign $item pin slack
    lappend todo [list $pin [get_full_name $pin] $slack [get_property $pin slack_max]]
  }
  set inserted 0
  foreach item $todo {
    lassign $item pin name slack setup
    if { $setup == "" || $setup < $hold_guard } {
      puts [format "ECO: hold at %s (%.1f ps) kept, setup slack %s ps" $name $slack $setup]
      lappend hold_kept $name
      continue
    }
    set bterm [$block findBTerm $name]
    if { $bterm != "NULL" } {
      # An output port: a buffer on its driver's net, at the port
      set driver [[$bterm getNet] getFirstOutput]
      set net [get_nets -of_objects [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      set box [$bterm getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set args [list -net $net -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]]
    } else {
      lassign [eco_pin_center $pin] x y
      set args [list -net [get_nets -of_objects $pin] -load_pins $pin -location [list $x $y]]
    }
    if { [catch { insert_buffer -buffer_cell $::env(TOP_ECO_HOLD_BUFFER) {*}$args \
                    -buffer_name eco_hold_${hold_added} -net_name eco_hold_net_${hold_added} } message] } {
      utl::error FLW 988 "no hold buffer ahead of $name: $message"
    }
    puts [format "ECO: hold at %s (%.1f ps, setup %.1f ps), buffer eco_hold_%d" $name $slack $setup $hold_added]
    incr hold_added
    incr inserted
  }
  puts "ECO: hold round $round, [llength $items] endpoints under $hold_margin ps, $inserted buffers"
  if { $inserted == 0 } {
    break
  }
}
puts "ECO: $hold_added hold buffers, [llength [lsort -unique $hold_kept]] endpoints kept for their setup slack"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Repeat the long wires of the setup paths under TOP_ECO_SETUP_MARGIN_PS, on the extracted wires
# T35's routed top read setup -63.0 ps at SS on engine 5's inputs from the distributor, whose
# 500 ps of data path are four BUFx16f repeaters with 160 to 214 ps of slew at their inputs, and
# -49.7 ps on the monitor's clock-gate enable behind three BUFx4 channel repeaters (113 to 170
# ps); on the global routes the same paths had read about -10 ps. Each net of such a path whose
# slew at the path's load pin is over TOP_ECO_REPEAT_SLEW_PS gets a TOP_ECO_REPEAT_BUFFER
# halfway to its far loads (eco_split_net), once. The buffers are inserted on placement
# estimates (EST-0104), so their gain is read after the route. This step comes after the hold
# step and no timing is read after it: with its splits of nets of several loads made first,
# the hold step stopped on a segmentation fault (then traced to reading a pin's slack while
# path ends were held).
# TOP_ECO_REPEAT_MAX = 0 leaves the setup paths' wires as they are.
set repeat_nets [dict create]
if { $::env(TOP_ECO_REPEAT_MAX) > 0 } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
  }
  set setup_ends 0
  set path_pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max $::env(TOP_ECO_SETUP_MARGIN_PS)] {
    incr setup_ends
    lappend path_pins {*}[[$end path] pins]
  }
  foreach pin $path_pins {
    if { [sta::is_clock $pin] || [get_property $pin direction] != "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $::env(TOP_ECO_REPEAT_SLEW_PS) } {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set repeat_nets [get_full_name $net] [list [sta::sta_to_db_net $net] [get_full_name $pin] $slew]
  }
  puts "ECO: $setup_ends endpoints under $::env(TOP_ECO_SETUP_MARGIN_PS) ps of setup, [dict size $repeat_nets] of their nets over $::env(TOP_ECO_REPEAT_SLEW_PS) ps"
  if { [dict size $repeat_nets] > $::env(TOP_ECO_REPEAT_MAX) } {
    utl::error FLW 987 "[dict size $repeat_nets] nets to repeat, more than the ECO's $::env(TOP_ECO_REPEAT_MAX)"
  }
  dict for { name entry } $repeat_nets {
    lassign $entry net pin slew
    puts [format "ECO: setup path net %s, %.1f ps at %s" $name $slew $pin]
    eco_split_net $net $::env(TOP_ECO_REPEAT_BUFFER)
  }
}

# ECO_DRY = 1 stops here, for reading the changes in the log without routing them
# A dry run writes its unrouted database, so that the patched netlist can be read
if { [env_var_equals ECO_DRY 1] } {
  log_cmd write_db $::env(RESULTS_DIR)/6_eco_dry.odb
  puts "ECO: dry run, stopped before legalization"
  exit
}

# Legalize
eco_legalize $before

# Find the pins without access before routing
# T32's sizing ECO stopped ten minutes into detailed routing on DRT-1231 at a scan enable among
# moved cells, and a second detailed route in the same session did not recover (36,736
# violations, unchanged over fifteen iterations). So the router's pin access step runs alone
# first; each cell with a pin without access gets a site of padding on both sides and is
# legalized again with its neighbours, until every pin has access. On the same changes, the
# step alone found every pin accessible, and the detailed route that followed passed its first
# iteration without DRT-1231 (T32's third sizing ECO); why the first one stopped was not traced.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
for { set round 1 } { 1 } { incr round } {
  set channel [open $log_file]
  set log_start [string length [read $channel]]
  close $channel
  if { ![catch { pin_access {*}$access_args } message] } {
    puts "ECO: every pin has access, round $round"
    break
  }
  set channel [open $log_file]
  set text [string range [read $channel] $log_start end]
  close $channel
  set pins [lsort -unique [lmap { all pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
  if { $round >= 4 || $pins == {} } {
    utl::error FLW 995 "pin access failed in round $round: $message"
  }
  foreach pin_name $pins {
    set inst [[$block findITerm $pin_name] getInst]
    puts "ECO: no access to $pin_name, [$inst getName] padded by a site"
    dpl::set_padding_inst $inst 1 1
  }
  eco_legalize $before
}

# Find the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added, resized or moved"

# Route the changed cells' nets again, and those of every cell within ECO_FREE_REACH_UM
# Cells are found by bins of 10 um around the changed ones. Without this, the router found no
# access to a scan enable beside a moved cell (T32's first ECO, DRT-1231 after ten minutes).
set changed_nets {}
dict for { name inst } [eco_near $changed $::env(ECO_FREE_REACH_UM)] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
# And the nets named in ECO_FREE_NETS, whose wires the sign-off's rule deck marked
if { [env_var_exists_and_non_empty ECO_FREE_NETS] } {
  foreach name $::env(ECO_FREE_NETS) {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 993 "ECO_FREE_NETS names $name, which is not a net of this top"
    }
    dict set changed_nets $name $net
  }
}
dict for { name net } $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Route with the flow's own arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route
# A detailed route that stops here is not tried again in the same session: after T32's stop on
# DRT-1231, a second call went on from the first one's state and did not converge.
log_cmd detailed_route {*}$route_args

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
if { ![design_is_routed] } {
  utl::error FLW 991 "the ECO left nets unrouted"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
