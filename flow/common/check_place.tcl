# Placed database checks

# Each session reads the placed database with one SDC (CHECK_SDC). With CHECK_LAYOUT set it
# also checks the placement and the supplies, and reports timing at the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
set failures {}
set sdc $::env(CHECK_SDC)
puts "Check: [file tail $sdc] on 3_place.odb"

# Read the constraints, catching every name that matches nothing
sta::redirect_string_begin
set read_failed [catch { read_sdc $sdc } message]
set log [sta::redirect_string_end]
puts -nonewline $log
if { $read_failed } {
  lappend failures "reading [file tail $sdc] stopped: $message"
}
foreach line [split $log "\n"] {
  if { [regexp {\[(WARNING|ERROR) STA-\d+\]} $line] } {
    lappend failures "constraint: [string trim $line]"
  }
}

# Check for unconstrained endpoints, unclocked registers and loops
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in the shift mode every
# register behind a gate looks unclocked. That mode is checked for the rest here, and its
# endpoints are left to sign-off, which times those registers.
set endpoints [expr { ![env_var_equals CHECK_GATED_SHIFT 1] }]
if { !$endpoints } {
  puts "Note: unconstrained endpoints are not counted in the shift mode"
}
foreach problem [sta::check_timing_cmd 1 1 1 1 $endpoints 1 1] {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]

  # Accept asynchronous inputs without an input delay where a set_max_delay bounds every path
  if { [string match "*missing set_input_delay*" $message] } {
    set unbounded {}
    foreach name $objects {
      set ends [find_timing_paths -from [get_ports $name] -path_delay max]
      if { [llength $ends] == 0 || [lsearch -exact [lmap end $ends { $end is_path_delay }] 0] >= 0 } {
        lappend unbounded $name
      } else {
        puts "Note: $name has no input delay, and set_max_delay bounds its paths"
      }
    }
    if { [llength $unbounded] == 0 } {
      continue
    }
    set objects $unbounded
    set message "[llength $unbounded] input ports missing set_input_delay"
  }

  # Accept an endpoint with no clocked check where a set_max_delay bounds every path to it
  if { [string match "*unconstrained endpoints*" $message] } {
    set unbounded {}
    foreach name $objects {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
      if { [llength $paths] == 0 || [lsearch -exact [lmap path $paths { $path is_path_delay }] 0] >= 0 } {
        lappend unbounded $name
      } else {
        puts "Note: $name has no clocked check, and set_max_delay bounds its paths"
      }
    }
    if { [llength $unbounded] == 0 } {
      continue
    }
    set objects $unbounded
    set message "[llength $unbounded] unconstrained endpoints"
  }
  lappend failures "check_setup: $message"
  foreach object [lrange $objects 0 9] {
    puts "  $object"
  }
}

if { [env_var_equals CHECK_LAYOUT 1] } {
  # Check the placement, macros included
  if { [catch { check_placement -verbose } message] } {
    lappend failures "check_placement: $message"
  }

  # Check that every supply pin reaches the grid
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      lappend failures "check_power_grid $net: $message"
    }
  }

  # Report timing at the slow corner
  estimate_parasitics -placement
  set setup_wns [expr { 1e12 * [sta::worst_slack_scene slow max] }]
  set setup_tns [expr { 1e12 * [sta::total_negative_slack_scene_cmd slow max] }]
  set hold_wns [expr { 1e12 * [sta::worst_slack_scene fast min] }]
  puts [format "Timing with placement parasitics and ideal clocks: setup at slow WNS %.1f ps\
    TNS %.1f ps, hold at fast WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
}

# Fail on any problem found
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  exit 1
}
puts "CHECK PASS [file tail $sdc]"
