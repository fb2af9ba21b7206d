# Early static IR drop of the placed top

# Read the settings
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}
set odb_file [setting IR_ODB ""]
if { ![file exists $odb_file] } {
  error "IR: set IR_ODB to the placed database (now '$odb_file')"
}
set sdc_file [setting IR_SDC [file rootname $odb_file].sdc]
set out_dir [setting IR_DIR [file dirname $odb_file]/ir_early]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set supply [setting IR_SUPPLY_V 0.70]
set limit_pct [setting IR_LIMIT_PCT 1.9]
set density [setting IR_ENGINE_W_PER_MM2 2.5]
set sram_mw [setting IR_SRAM_MW 2.0]
set srams_per_engine [setting IR_ENGINE_SRAMS 3]
set activity [setting IR_INPUT_ACTIVITY 0.5]
set bump_pitch 50.0
set pad_size 16.0
file mkdir $out_dir
puts "IR: reading $odb_file"

# Load the placed top at the typical corner
foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*.lib*] *FAKE*] {
  read_liberty $lib
}
read_db $odb_file
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Take sheet and cut resistances as sign-off does for ASAP7
# The kit gives M8, M9 and their vias none, so they take the values of the layers below.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for { layer value } $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Estimate each engine's power
# An engine draws its cells' share at the plan's power density over its outline, plus its SRAMs.
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend engines $inst
  }
}
if { $engines == {} } {
  error "IR: no engine instance found in $odb_file"
}
set engine_names [lmap inst $engines { string map {\\ {}} [$inst getName] }]
set master [[lindex $engines 0] getMaster]
set engine_um2 [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
set engine_mw [expr { $density * $engine_um2 * 1e-3 + $srams_per_engine * $sram_mw }]
if { [setting IR_ENGINE_MW ""] != "" } {
  set engine_mw $::env(IR_ENGINE_MW)
  set engine_basis "given by IR_ENGINE_MW"
} else {
  set engine_basis "estimated: $density W/mm2 over [format %.0f $engine_um2] um2 plus $srams_per_engine SRAMs at $sram_mw mW"
}
foreach inst $engines {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $engine_mw * 1e-3 }]
}

# Estimate the top's own cells from Liberty at full-load input activity
# The engines' timing views carry no power, so the design total is the top's cells alone.
set_power_activity -input -activity $activity -duty 0.5
set top_w [lindex [sta::design_power [sta::cmd_scene]] 3]
set total_mw [expr { [llength $engines] * $engine_mw + $top_w * 1e3 }]
puts [format "IR: %d engines at %.2f mW each (%s)" [llength $engines] $engine_mw $engine_basis]
puts [format "IR: top cells %.2f mW (estimated: TT Liberty, input activity %.2f), total %.1f mW" [expr { $top_w * 1e3 }] $activity $total_mw]

# Lay out the bump array, VDD and VSS in a checkerboard
set die [$block getDieArea]
set die_x [expr { [$die xMin] / double($dbu) }]
set die_y [expr { [$die yMin] / double($dbu) }]
set die_w [expr { [$die dx] / double($dbu) }]
set die_h [expr { [$die dy] / double($dbu) }]
set columns [expr { max(1, round($die_w / $bump_pitch)) }]
set rows [expr { max(1, round($die_h / $bump_pitch)) }]
set first_x [expr { $die_x + ($die_w - $bump_pitch * ($columns - 1)) / 2 }]
set first_y [expr { $die_y + ($die_h - $bump_pitch * ($rows - 1)) / 2 }]

# Feed each net where its bumps' pads cover its M9 straps
set m9 [$tech findLayer M9]
set half [expr { round($pad_size / 2 * $dbu) }]
set toml [open $out_dir/sources.toml w]
foreach net_name {VDD VSS} parity {0 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $m9 } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set feeds {}
  set points {}
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      if { ($column + $row) % 2 != $parity } {
        continue
      }
      set x [expr { round(($first_x + $column * $bump_pitch) * $dbu) }]
      set y [expr { round(($first_y + $row * $bump_pitch) * $dbu) }]
      set fed 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set left [expr { max($x1, $x - $half) }]
        set right [expr { min($x2, $x + $half) }]
        set low [expr { max($y1, $y - $half) }]
        set high [expr { min($y2, $y + $half) }]
        # Count only straps that lie under the pad by at least half their width
        if { $right - $left < ($x2 - $x1) / 2 || $high <= $low } {
          continue
        }
        lappend feeds [list $left $low $right $high]
        set centre [expr { ($left + $right) / 2.0 / $dbu }]
        set width [expr { ($right - $left) / double($dbu) }]
        for { set point [expr { $low / double($dbu) + $width / 2 }] } { $point <= $high / double($dbu) - $width / 2 + 1e-6 } { set point [expr { $point + $width }] } {
          lappend points [format {["M9", %.3f, %.3f]} $centre $point]
        }
        incr fed
      }
      if { $fed == 0 } {
        error [format "IR: the %s bump at (%.1f, %.1f) um has no %s strap on M9 under its pad" $net_name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $net_name]
      }
    }
  }
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  puts "IR: $net_name fed at [llength $feeds] pad and strap overlaps ([llength $points] sign-off points)"

  # Replace the net's pins with the pad overlaps, in this session only
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm == "" } {
    set bterm [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach feed $feeds {
    odb::dbBox_create $bpin $m9 {*}$feed
  }
  $bpin setPlacementStatus FIRM
}
close $toml

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out_dir/ir_early.rpt w]
set failed 0
foreach net_name {VDD VSS} ideal [list $supply 0.0] {
  puts "IR: solving $net_name"
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
  set stream [open $out_dir/$net_name.voltage.csv]
  set header [split [gets $stream] ,]
  set name_column [lsearch $header Instance]
  set volt_column [lsearch $header Voltage]
  set worst 0.0
  set worst_name ""
  set engine_worst 0.0
  set engine_name ""
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields $name_column]]
    set drop [expr { abs([lindex $fields $volt_column] - $ideal) }]
    if { $drop > $worst } {
      set worst $drop
      set worst_name $name
    }
    if { [lsearch -exact $engine_names $name] >= 0 && $drop > $engine_worst } {
      set engine_worst $drop
      set engine_name $name
    }
  }
  close $stream
  set pct [expr { 100 * $worst / $supply }]
  set verdict [expr { $pct <= $limit_pct ? "within" : "over" }]
  if { $pct > $limit_pct } {
    set failed 1
  }
  set line [format "%s worst drop %.2f mV (%.2f%% of %.2f V, %s the %.1f%% top share) at %s; engines' worst %.2f mV at %s" \
    $net_name [expr { $worst * 1e3 }] $pct $supply $verdict $limit_pct $worst_name [expr { $engine_worst * 1e3 }] $engine_name]
  puts "IR: $line"
  puts $report $line
}
puts $report [format "Power %.1f mW: %d engines at %.2f mW (%s), top cells %.2f mW (estimated: TT Liberty, input activity %.2f)" \
  $total_mw [llength $engines] $engine_mw $engine_basis [expr { $top_w * 1e3 }] $activity]
puts $report "All figures are estimates: placed database, no routing, engine power from a per-instance figure."
close $report
if { $failed } {
  puts "IR: FAIL, a rail exceeds the top share"
  exit 1
}
puts "IR: PASS"
