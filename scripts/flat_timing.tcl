# Flat timing of the lane

proc flat_fail {message} {
  puts "flat_timing: FAIL $::flat_mode $::flat_corner: $message"
  exit 1
}

proc flat_read_spef {path args} {
  if {[catch {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    read_spef {*}$args $path
    sta::set_path_divider /
  } message]} {
    flat_fail "read_spef $args $path: $message"
  }
}

proc flat_time {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Check the inputs
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set flat_corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
foreach name {FLAT_TOP_NETLIST FLAT_ENGINE_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_SPEF FLAT_STITCHED_SPEF
              FLAT_STITCHED_PINS FLAT_SDC FLAT_LIBERTY FLAT_ENGINES FLAT_MODE FLAT_CORNER FLAT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_ENGINE_SPEF) $::env(FLAT_STITCHED_SPEF) $::env(FLAT_STITCHED_PINS) \
                {*}$::env(FLAT_SDC) {*}$::env(FLAT_LIBERTY)] {
  if {![file readable $path]} {
    flat_fail "$path cannot be read"
  }
}
puts "flat_timing: $flat_mode mode, $flat_corner corner"

# Read the libraries and both netlists
foreach path $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $path} message]} {
    flat_fail "read_liberty $path: $message"
  }
}
puts "flat_timing: read [llength $::env(FLAT_LIBERTY)] Liberty files"
foreach path [list $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $path} message]} {
    flat_fail "read_verilog $path: $message"
  }
}
if {[catch {link_design -no_black_boxes cdpd_top} linked]} {
  flat_fail "link_design cdpd_top: $linked"
}
if {!$linked} {
  flat_fail "link_design cdpd_top left cells or modules without a definition (the warnings above name them)"
}

# Find the engines
set engines {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "cdpd_engine"} {
    lappend engines [get_full_name $inst]
  }
}
if {[llength $engines] != $::env(FLAT_ENGINES)} {
  flat_fail "the top holds [llength $engines] cdpd_engine instances, expected $::env(FLAT_ENGINES)"
}
puts "flat_timing: linked cdpd_top with [llength $engines] engines: [join $engines {, }]"

# Count the leaf cells without a Liberty view
set leaves 0
set unbound {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $inst]
  }
}
$iterator finish
if {[llength $unbound]} {
  flat_fail "[llength $unbound] instances have no Liberty view: [lrange $unbound 0 4]"
}
puts "flat_timing: $leaves leaf instances, each with a Liberty view"

# Check that every boundary net is stitched
# Each level's SPEF holds one half of a net that meets cells on both sides of an engine pin.
# Read in turn, the halves join, but the engine half's coupling capacitance on its port node is
# lost, because read_spef grounds it only on nodes of the net that the D_NET names.
set stream [open $::env(FLAT_STITCHED_PINS)]
set stitched {}
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line instance port
  dict set stitched "$instance/$port" 1
}
close $stream
set boundaries 0
set unstitched {}
foreach engine $engines {
  set pins [[sta::find_instance $engine] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set inside 0
    set outside 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical]} {
        continue
      }
      if {[string first "$engine/" [get_full_name $other]] == 0} {
        incr inside
      } else {
        incr outside
      }
    }
    $connected finish
    if {!$inside || !$outside} {
      continue
    }
    incr boundaries
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $stitched $name]} {
      dict unset stitched $name
    } else {
      lappend unstitched $name
    }
  }
  $pins finish
}
if {[llength $unstitched]} {
  flat_fail "[llength $unstitched] of $boundaries engine pins join nets that are not stitched: [lrange $unstitched 0 4]"
}
puts "flat_timing: $boundaries engine pins join cells of both levels, each on a stitched net"
if {[dict size $stitched]} {
  puts "flat_timing: [dict size $stitched] stitched engine pins meet cells on one side only: [lrange [dict keys $stitched] 0 4]"
}

# Read the parasitics of both levels
# The stitched nets come last and replace the halves of every boundary net.
proc flat_parasitics {engines} {
  flat_read_spef $::env(FLAT_TOP_SPEF)
  foreach path $engines {
    flat_read_spef $::env(FLAT_ENGINE_SPEF) -path $path
  }
  flat_read_spef $::env(FLAT_STITCHED_SPEF)
}
flat_parasitics $engines
puts "flat_timing: read $::env(FLAT_TOP_SPEF), $::env(FLAT_ENGINE_SPEF) once for each engine,\
  and the stitched nets $::env(FLAT_STITCHED_SPEF)"

# Keep the port budgets on the top's own registers
# The sign-off of the top sees each engine as a block, whose registers take no part in the mean
# clock arrival of at_mean_arrival. Flat, the engines' registers would join the mean and move the
# reference register, so the helper's register list is filtered after each time the SDC sources it.
proc flat_top_registers {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::lane_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::lane_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach engine $::flat_engines {
          if {[string first "$engine/" $name] == 0} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
set ::flat_engines $engines
trace add execution source leave flat_top_registers

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
foreach path $::env(FLAT_SDC) {
  if {[catch {uplevel #0 [list source $path]} message]} {
    flat_fail "$path: $message"
  }
}
cd $here
trace remove execution source leave flat_top_registers
if {[info procs ::at_mean_arrival] ne "" && [info procs ::clock_arrival::lane_latencies] eq ""} {
  flat_fail "the SDC uses at_mean_arrival, but its register list could not be limited to the top's registers"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the SRAMs by 10%, as the engine's constraints do, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Read the parasitics again, since the SDC's loads came after the first reading
# The top's SDC sets a global 'engines' of its own (cell objects), so the names saved above serve.
flat_parasitics $::flat_engines

# List the clocks and the port reference registers
foreach clock [all_clocks] {
  puts "flat_timing: clock [get_name $clock] period [format %.3f [get_property $clock period]] ps, propagated [$clock is_propagated]"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "flat_timing: ports of $clock count from $pin"
}

# Check the annotation
# A driver counts only if its net has a load, since no net is extracted for an unused input.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set counts 0
set unannotated 0
set unloaded 0
foreach line $annotation {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    puts $line
    incr counts
    continue
  }
  if {![regexp {^ (\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    flat_fail "report_parasitic_annotation names $name, which is no pin"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {!$loaded} {
    incr unloaded
  } elseif {[incr unannotated] <= 10} {
    puts "flat_timing: no parasitics on the net driven by $name"
  }
}
if {$counts != 2} {
  flat_fail "report_parasitic_annotation gave no counts of unannotated drivers"
}
puts "flat_timing: $unannotated loaded drivers without parasitics; $unloaded drivers of nets without loads left out"

# Check the constraints
# An input or endpoint that check_timing lists but that has a finite slack is bounded by
# set_max_delay, as the asynchronous reset inputs are, and counts as constrained.
set unconstrained 0
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} multiple_clock {0 0 1 0 0 0 0}
                      clock {0 0 0 1 0 0 0} endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0}
                      generated_clocks {0 0 0 0 0 0 1}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$kind in {input_delay endpoints} && $pin ne "NULL"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          puts "flat_timing: $name has no $kind check but is bounded, slack [format %.1f $slack] ps"
          continue
        }
      }
      if {[incr loose($kind)] <= 10} {
        puts "flat_timing: unconstrained $kind $name"
      }
      incr unconstrained
    }
  }
}
foreach kind [array names loose] {
  puts "flat_timing: $loose($kind) unconstrained $kind in all"
}

# Measure setup and hold
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  lappend figures $check [flat_time $worst] [flat_time $total] $count
  puts "flat_timing: $check WNS [flat_time $worst] ps, TNS [flat_time $total] ps, $count violating endpoints"
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {input_pin slew cap} -digits 1
report_checks -path_delay min -fields {input_pin slew cap} -digits 1
puts "FLAT_FIGURES $flat_mode $flat_corner $figures"

# Judge
set problems {}
if {$unannotated} {
  lappend problems "$unannotated drivers without parasitics"
}
if {$unconstrained} {
  lappend problems "$unconstrained unconstrained items"
}
foreach {check worst total count} $figures {
  if {$worst < 0 || $count > 0} {
    lappend problems "$check WNS $worst ps over $count endpoints"
  }
}
if {[llength $problems]} {
  flat_fail [join $problems "; "]
}
puts "flat_timing: PASS $flat_mode $flat_corner"
exit 0
