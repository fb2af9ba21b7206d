# Top slew repair on the routed database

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
# The cells are not locked for legalization: with every other cell locked, the legalizer
# placed none of 470 new and resized cells on T31's routed top (DPL-0036).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the nets over the limit on the extracted wires, held to TOP_ECO_SLEW_LIMIT_PS
# The incremental router stopped with GRT-0183 on T9's congested routes; T32's routes had no
# overflow.
file mkdir $::env(REPORTS_DIR)
log_cmd remove_fillers
log_cmd global_route -start_incremental
set_max_transition $::env(TOP_ECO_SLEW_LIMIT_PS) [current_design]
top_repair_rule_nets
set_max_transition $::env(TOP_SLEW_LIMIT_PS) [current_design]

# Legalize, and find the new, resized and moved cells
log_cmd detailed_placement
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
set reach [expr { round($::env(ECO_FREE_REACH_UM) * [$block getDbUnitsPerMicron]) }]
set bin [expr { 10 * [$block getDbUnitsPerMicron] }]
set areas [dict create]
foreach inst $changed {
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
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]
  if { ![dict exists $areas $key] } {
    continue
  }
  foreach area [dict get $areas $key] {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set changed_nets [$net getName] $net
      }
    }
    break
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

# Route, and free every pin that the router found without access
# DRT-1231 names the pin in the log only, so the log is read for it, from where the attempt
# began. An ECO's detailed route on a routed block can stop so on nets that were not touched.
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
    utl::error FLW 992 "detailed routing failed on attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach pin_name $pins {
    set net [[$block findITerm $pin_name] getNet]
    puts "ECO: attempt $attempt stopped at $pin_name, routing [$net getName] again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Without a report file: with one, this call stopped at ODB-0269 in T32's first ECO
  global_route -end_incremental -allow_congestion
}

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
if { ![design_is_routed] } {
  utl::error FLW 991 "the ECO left nets unrouted"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
