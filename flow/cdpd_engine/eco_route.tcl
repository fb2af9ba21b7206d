# Engine ECO with routing

source $::env(CDPD_FLOW)/cdpd_engine/eco_load.tcl

# Report slack and the port registers' spread
proc report_ports { stage } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "INF" && $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  set mean [expr { $sum / $count }]
  # Name the port registers first: a later query frees the path ends
  set registers {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 2000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend registers [get_full_name [[$end pin] instance]]
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 2000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend registers [get_full_name [[lindex [[$end path] pins] 0] instance]]
  }
  set worst 0.0
  set worst_pin ""
  foreach register [lsort -unique $registers] {
    set clock_pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_clock==1"]
    if { $clock_pin == "" || [string match ICG* [get_property [get_cells $register] ref_name]] } {
      continue
    }
    set offset [expr { abs([get_property $clock_pin arrival_max_rise] - $mean) }]
    if { $offset > $worst } {
      set worst $offset
      set worst_pin [get_full_name $clock_pin]
    }
  }
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, mean clock arrival %.1f ps, port register %s %.1f ps from it" \
    $stage [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }] \
    $mean $worst_pin $worst]
}
report_ports before

# Remove the fill and open the incremental global route
# The router writes its congestion markers into the reports folder, which a run of its own
# does not make (ODB-0269 in run E7 route).
file mkdir $::env(REPORTS_DIR)
log_cmd remove_fillers
log_cmd global_route -start_incremental
set changed_nets {}

# Take out the balance buffers named in ECO_CLOCK_BYPASS
# The tree builder padded the branches of the port registers on the control and coefficient
# ports with chains of buffers to the latest sinks, which put them 52 ps after the mean arrival
# at sign-off (E7), over the port skew limit of 44.4 ps. One buffer less on each chain brings
# them 20 ps earlier.
foreach name $::env(ECO_CLOCK_BYPASS) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 971 "no buffer $name to bypass"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if { [llength [$output_net getBTerms]] > 0 } {
    utl::error FLW 972 "$name drives a port"
  }
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend changed_nets [$input_net getName]
  puts "ECO: bypassed $name"
}

# Delay the input paths to the hold margin that flat timing needs
# Hold at a block's inputs reads a few picoseconds worse in flat timing than in the block
# alone, and E7's sign-off read the ingest inputs 0.6 ps worse than the flow, so each input
# path under ECO_HOLD_MARGIN ps gets a buffer ahead of its register, in up to three rounds.
# Only input paths with more than 40 ps of setup slack are delayed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set margin $::env(ECO_HOLD_MARGIN)
set added {}
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_BASE_RESULTS)/6_final.spef
  }
  set loads {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 2000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    lappend loads [get_full_name [$end pin]]
  }
  set inserted 0
  foreach load $loads {
    set pin [get_pins $load]
    set setup [get_property $pin slack_max]
    if { $setup < 40 } {
      puts "ECO: $load kept, setup slack $setup ps"
      continue
    }
    set register [sta::sta_to_db_inst [$pin instance]]
    set index [llength $added]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [lmap value [$register getLocation] { expr { $value / 1000.0 } }] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend added eco_hold_$index
    incr inserted
  }
  puts "ECO: hold round $round, [llength $loads] input paths under $margin ps, $inserted buffers"
  if { $inserted == 0 } {
    break
  }
}

# Place the new cells only
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added $inst
  }
}
puts "ECO: [llength $added] cells added"
log_cmd detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend changed_nets [$net getName]
    }
  }
}

# Free the pins beside the new cells, within ECO_FREE_REACH_UM
# The signal nets of every cell that close to a new one are routed again, clock nets aside.
# Without this, the router found no access to the scan enable of an ingest register beside a
# new buffer (run E7 route 2); within a micron it found access to every pin beside them.
set reach [expr { round($::env(ECO_FREE_REACH_UM) * [$block getDbUnitsPerMicron]) }]
set areas {}
if { $reach > 0 } {
  set areas [lmap inst $added {
    set box [$inst getBBox]
    list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]
  }]
}
foreach neighbour [expr { $areas == {} ? {} : [$block getInsts] }] {
  set box [$neighbour getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && ![string match clknet* [$net getName]] } {
        lappend changed_nets [$net getName]
      }
    }
    break
  }
}

# Free the nets named in ECO_FREE_NETS, whose pins the router found without access before
if { [env_var_exists_and_non_empty ECO_FREE_NETS] } {
  # Split on blanks only, since the names keep the database's escaped brackets
  foreach name [regexp -all -inline {\S+} $::env(ECO_FREE_NETS)] {
    if { [$block findNet $name] == "NULL" } {
      utl::error FLW 976 "no net $name to route again"
    }
    lappend changed_nets $name
  }
}

# Route the changed nets again
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_nets] nets to route again"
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

# Route, and free every pin that the router found without access
# DRT-1231 names the pin in the log only, so the log is read for it, from where the attempt
# began. A failed attempt leaves the database as it was before it.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for { set attempt 1 } { 1 } { incr attempt } {
  set channel [open $log_file]
  set log_start [string length [read $channel]]
  close $channel
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  set channel [open $log_file]
  set text [string range [read $channel] $log_start end]
  close $channel
  set pins [lsort -unique [lmap { all pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
  if { $attempt >= 4 || $pins == {} } {
    utl::error FLW 974 "detailed routing failed on attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach pin_name $pins {
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 975 "no net at $pin_name, which the router found without access"
    }
    set net [$iterm getNet]
    puts "ECO: attempt $attempt stopped at $pin_name, routing [$net getName] again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_$attempt.rpt
}

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 973 "the ECO left nets unrouted"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
