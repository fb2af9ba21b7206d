# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the engines
set engine_masters {}
set engine_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend engine_centres [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu }]
    if { [lsearch $engine_masters [$master getName]] < 0 } {
      lappend engine_masters [$master getName]
    }
  }
}
if { $engine_masters == {} } {
  utl::error FLW 121 "no engine found for the power grid"
}
set engine_centres [lsort -real -unique $engine_centres]

# Align the M9 straps to the bump array
# Bumps stand on a 50 um array centred on the die, so every VDD bump has a VDD strap, and every VSS
# bump a VSS strap, whole under its 16 um pad with the pad centred between the two. pdngen takes
# a strap's offset at its centre.
set bump_pitch 50.0
set m9_width 4.0
set m9_spacing 1.0
set m9_pitch 10.0
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [$die dx] / double($dbu) }]
set columns [expr { max(1, round($die_width / $bump_pitch)) }]
set first_bump [expr { [$die xMin] / double($dbu) + ($die_width - $bump_pitch * ($columns - 1)) / 2 }]
set first_vdd [expr { $first_bump - ($m9_width + $m9_spacing) / 2 }]
set m9_offset [expr { fmod($first_vdd - [$core xMin] / double($dbu) + 100 * $m9_pitch, $m9_pitch) }]

# Centre an M7 strap pair on every engine
# The drop analysis lumps an engine's current at its centre line on each M6 pin strap, so a pair
# of M7 straps lands there, and the others follow at an even division of the engine pitch.
set m7_width 0.544
set m7_spacing 0.096
set core_x [expr { [$core xMin] / double($dbu) }]
set engine_pitch [expr { [lindex $engine_centres 1] - [lindex $engine_centres 0] }]
set m7_pitch [expr { $engine_pitch / round($engine_pitch / 10.8) }]
set first_m7 [expr { [lindex $engine_centres 0] - ($m7_width + $m7_spacing) / 2 }]
set m7_offset [expr { fmod($first_m7 - $core_x + 100 * $m7_pitch, $m7_pitch) }]

# Build the core grid, pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap the top's own rows at half the engine's pitch
# The rail maps load the south band's east half more densely than any engine.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Lay the mesh over the whole block
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# Stack the vias
# V6 and V8 arrays are thinned to the deck's cut spacing, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the engines' M6 pins from the M7 straps
define_pdn_grid -name engines -macro -cells $engine_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
