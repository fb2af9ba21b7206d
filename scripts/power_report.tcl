# Power of one testbench run

# Read the design
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Read the parasitics, each engine's at its instance path
set parasitics 0
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  set parasitics 1
}
if {$::env(POWER_ENGINE_SPEF) ne ""} {
  if {$::env(POWER_TOP) eq "cdpd_engine"} {
    read_spef $::env(POWER_ENGINE_SPEF)
  } else {
    foreach engine [get_cells -filter "ref_name == cdpd_engine" *] {
      read_spef -path [get_full_name $engine] $::env(POWER_ENGINE_SPEF)
    }
  }
  set parasitics 1
}

# Propagate the clocks only through built clock trees, since an untreed clock net would take
# the slew of a single port driver at every flop
if {$::env(POWER_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
puts "power_report: parasitics $parasitics, clock tree $::env(POWER_CLOCK_TREE)"

# Annotate and report each scope of the testbench
set index 0
foreach scope $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation > $::env(POWER_OUT)/annotation_$index.txt
  report_power -digits 6 -format json > $::env(POWER_OUT)/power_$index.json
  set macros [get_cells -hierarchical -filter "ref_name == $::env(POWER_MACRO)" *]
  report_power -instances $macros -digits 6 -format json > $::env(POWER_OUT)/macros_$index.json
  set engines [get_cells -filter "ref_name == cdpd_engine" *]
  if {[llength $engines] > 0} {
    report_power -instances $engines -digits 6 -format json > $::env(POWER_OUT)/engines_$index.json
  }
  puts "power_report: scope $scope, [llength $macros] macros, [llength $engines] engines"
  incr index
}
puts "power_report: done"
