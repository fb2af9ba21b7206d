# Top after global routing

# Write the path, clock and rule reports on the global routes, for the run records
# The routes' parasitics live only in this session, so they are read here, named by STEM.
source $::env(CDPD_FLOW)/cdpd_top/clock_report.tcl
proc grt_reports { stem } {
  set path_fields {slew capacitance fanout net}
  set base $::env(REPORTS_DIR)/$stem
  clock_arrival_report ${base}_clock_arrivals.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $path_fields \
    -digits 1 > ${base}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields $path_fields \
    -digits 1 > ${base}_hold_paths.rpt
  report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack -format end -digits 1 > ${base}_setup_endpoints.rpt
  report_checks -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack -format end -digits 1 > ${base}_hold_endpoints.rpt
  report_check_types -max_slew -max_capacitance -violators -format end > ${base}_rules.rpt
}

# Report the slack on the first global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
grt_reports 5_1_grt_first

# Repair on the global routes, then route the whole design again
# The incremental router stopped three times with GRT-0183 (heap underflow during 3D maze
# routing) on nets that repair had just buffered (run T9), so it is never used here. Repair
# reads the routes' parasitics, estimating the nets that it adds from placement, the new and
# resized cells are legalized, and every net is routed again from the start. Each round costs
# one global route.
source $::env(CDPD_FLOW)/cdpd_top/rule_repair.tcl

# Repair on the routes' parasitics written out and read back (TOP_GRT_REPAIR_PARASITICS = spef)
# With the routes' own parasitics the resizer legalizes each cell that it changes through the
# detailed placer and marks its nets for the incremental router, and both stopped on this design
# (pointOffMacro, T21 to T24; addDirtyNet, T22a). Here the first routes' parasitics are written
# as SPEF, the resizer is put on placement estimates, and the SPEF is read over them: nets that
# repair leaves alone keep the routes' parasitics, the nets that it adds or changes get placement
# estimates, and the cells are legalized together afterwards, ahead of a whole new global route.
set spef_repair [expr { [env_var_exists_and_non_empty TOP_GRT_REPAIR_PARASITICS] \
                        && $::env(TOP_GRT_REPAIR_PARASITICS) == "spef" }]
proc top_read_route_spef { round } {
  # write_spef writes only extracted parasitics, so the estimate writes its own SPEF, one file
  # for each corner when several are loaded
  set spef $::env(RESULTS_DIR)/5_1_grt_round_$round.spef
  foreach old [glob -nocomplain [file rootname $spef]*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file $spef
  set files [lsort [glob -nocomplain [file rootname $spef]*.spef]]
  if { $files == {} } {
    utl::error FLW 152 "the global routes' parasitics were not written to [file tail $spef]"
  }
  estimate_parasitics -placement
  if { [file exists $spef] } {
    read_spef $spef
  } else {
    foreach name $::env(CORNERS) {
      set file [lsearch -inline -glob $files *$name*]
      if { $file == "" } {
        utl::error FLW 153 "no SPEF of the global routes for corner $name among [lmap f $files { file tail $f }]"
      }
      read_spef -corner $name $file
    }
  }
  utl::report "Parasitics of the global routes read back from [lmap f $files { file tail $f }]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Give the engines' abstract the core site
# The resizer legalizes each buffer that it adds on the global routes, and the detailed placer
# stopped with a floating-point exception in pointOffMacro on a macro without a site (T21,
# T22c).
set core_site [[lindex [[ord::get_db_block] getRows] 0] getSite]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getSite] == "NULL" } {
    $master setSite $core_site
    utl::report "Engine abstract [$master getName] given the site [$core_site getName]"
  }
}

# Legalize once, so that the detailed placer builds its grid before the resizer asks it to
# place single cells (T24 stopped in pointOffMacro with the site given; T24b then ran repair for
# over an hour without output and was stopped at the session's end)
if { !$spef_repair } {
  detailed_placement
}

# Repair with the incremental router open, so that every net that repair adds or changes is
# routed and gets the routes' parasitics. With it closed, the resizer stopped on the global
# routes with a floating-point exception in its repeater placement (T21) and with a
# segmentation fault in setup repair after the rule repair had added buffers (T22a). The
# incremental router itself stopped with GRT-0183 on T9's congested routes, so
# TOP_GRT_INCREMENTAL = 0 keeps it closed and routes the whole design again after repair.
set router [expr { [info commands ::top_global_route] != "" ? "::top_global_route" : "global_route" }]
set rounds $::env(TOP_GRT_REPAIR_ROUNDS)
for { set round 1 } { $round <= $rounds } { incr round } {
  utl::report "Repair on the global routes: round $round of $rounds"
  if { $spef_repair } {
    top_read_route_spef $round
  } elseif { $::env(TOP_GRT_INCREMENTAL) } {
    $router -start_incremental
  }
  if { $::env(TOP_GRT_RULE_REPAIR) == "nets" } {
    # Hold the global routes to a lower slew limit while repairing
    # The extracted routes of T31 gave the band's nets a median of 1.1 and a 90th percentile
    # of 1.4 times the global routes' capacitance, and the pins over the limit rose from 187 on
    # its last global routes to 431 at sign-off.
    set_max_transition $::env(TOP_GRT_SLEW_LIMIT_PS) [current_design]
    top_repair_rule_nets
    set_max_transition $::env(TOP_SLEW_LIMIT_PS) [current_design]
  } else {
    repair_design_helper
  }
  report_check_types -max_slew -max_capacitance -violators -format end > $::env(REPORTS_DIR)/5_1_grt_repair_${round}_rules.rpt
  repair_timing_helper
  if { $spef_repair } {
    utl::report "After repair, on the routes' parasitics and the estimates of the changed nets:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  detailed_placement
  check_placement -verbose
  if { !$spef_repair && $::env(TOP_GRT_INCREMENTAL) } {
    $router -end_incremental -resistance_aware -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    continue
  }

  # Route every net again, as the first global route did
  set access_args {}
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
if { $rounds > 0 } {
  write_guides $::env(RESULTS_DIR)/route.guide
}

# Report on the routes that the flow keeps
grt_reports 5_1_grt
