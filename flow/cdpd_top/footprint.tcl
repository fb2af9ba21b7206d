# Engines, channels and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict with ::top_floorplan {}

# Order the engines by their index
proc engine_index { inst } {
  if { ![regexp {(\d+)} [$inst getName] -> index] } {
    utl::error FLW 111 "engine instance [$inst getName] carries no index"
  }
  return [scan $index %d]
}
set ordered [lsort -command { apply { { a b } { expr { [engine_index $a] - [engine_index $b] } } } } $engines]

# Place the engines
# In one line every engine stands upright with its pins south, on the south band. In two rows,
# row A is flipped with its pins north and row B upright with its pins south, both on the spine.
set column 0
foreach inst $ordered {
  if { $column < $row_a_count } {
    set x [expr { $core_x + $column * $pitch }]
    set y $row_a_y
    set orient [expr { $::top_layout == "line" ? "R0" : "MX" }]
  } else {
    set x [expr { $core_x + ($column - $row_a_count) * $pitch }]
    set y $row_b_y
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr column
}

# Block the channels between neighbouring engines
source $::env(CDPD_FLOW)/cdpd_top/bands.tcl
top_block_channels

# Spread a list of ports along one edge, on M5 tracks
# Ports are placed in list order from x_start eastward, each on its own track.
proc place_edge { ports edge x_start x_end } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set track 0.048
  set count [llength $ports]
  set step [expr { $count > 1 ? ($x_end - $x_start) / ($count - 1) : 0 }]
  if { $step < $track } {
    utl::error FLW 112 "[llength $ports] pins do not fit on the $edge edge between $x_start and $x_end um"
  }
  set length 0.384
  if { $edge == "south" } {
    set y [expr { [$die yMin] / double($dbu) + $length / 2 }]
  } else {
    set y [expr { [$die yMax] / double($dbu) - $length / 2 }]
  }
  set index 0
  foreach port $ports {
    set x [expr { round(($x_start + $index * $step - 0.012) / $track) * $track + 0.012 }]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size [list 0.024 $length]
    incr index
  }
}

# Expand base names into their bits in ascending order
proc port_bits { names } {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if { $port == $name } {
        lappend found [list -1 $port]
      } elseif { [regexp "^${name}\\\[(\\d+)\\\]\$" $port -> bit] } {
        lappend found [list $bit $port]
      }
    }
    if { $found == {} } {
      utl::error FLW 113 "port $name is missing from [$block getName]"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Place the south edge in the neighbours' order
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set centre [expr { ($die_left + $die_right) / 2 }]
set edge_gap 2.0
set centre_gap 1.0
# The shaper's pins end just west of the centre and the DAC's start just east of it, at
# TOP_SOUTH_PIN_PITCH_UM, so that the input registers, the rail maps and the arcsine table
# that all 24 rail maps read stay in one stretch of the band. Spread over the two halves of
# the edge (T15, T16), the rail maps followed their pins over 310 um of the band, and the
# table, the collected beat and the DAC codes ran its length (runs/top_line.rst).
set shaper_bits [port_bits {shaper_valid shaper_data}]
set dac_bits [port_bits {dac_valid dac_code}]
set pitch $::env(TOP_SOUTH_PIN_PITCH_UM)
set shaper_start [expr { max($die_left + $edge_gap, $centre - 2 * $centre_gap - ([llength $shaper_bits] - 1) * $pitch) }]
set dac_end [expr { min($die_right - $edge_gap, $centre + 2 * $centre_gap + ([llength $dac_bits] - 1) * $pitch) }]
place_edge $shaper_bits south $shaper_start [expr { $centre - 2 * $centre_gap }]
# axi_phase comes from the divider beside the DAC with clk, and it enables the AXI slave's
# clock gates in the band, so it stands with clk rather than with the AXI pins. From the north
# edge its 250 um channel wire cost the gates' enables 33.8 ps of setup after the tree (T19).
place_edge [port_bits {clk axi_phase rst_n}] south [expr { $centre - $centre_gap / 2 }] [expr { $centre + $centre_gap / 2 }]
place_edge $dac_bits south [expr { $centre + 2 * $centre_gap }] $dac_end

# Place the north edge by channel, centred over the north band
set north_ports [port_bits {
  axi_aresetn
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
  mon_valid mon_data
  scan_en scan_in scan_out
}]
if { $::env(TOP_NORTH_BAND) } {
  set north_span [expr { min(($die_right - $die_left) - 2 * $edge_gap, 1.0 * ([llength $north_ports] - 1)) }]
  place_edge $north_ports north [expr { $centre - $north_span / 2 }] [expr { $centre + $north_span / 2 }]
} else {
  # Split the north pins over the channels nearest the centre, one M5 track apart
  # The global router gives the top no track over an engine, so each pin stands over a channel
  # and its wire runs straight down it to the south band.
  set gaps {}
  foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    set middle [expr { ([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu }]
    lappend gaps [list [expr { abs($middle - $centre) }] $middle]
  }
  set count $::env(TOP_NORTH_CHANNELS)
  set chosen [lsort -real [lmap gap [lrange [lsort -real -index 0 $gaps] 0 [expr { $count - 1 }]] { lindex $gap 1 }]]
  set share [expr { int(ceil([llength $north_ports] / double($count))) }]
  set first 0
  foreach middle $chosen {
    set group [lrange $north_ports $first [expr { $first + $share - 1 }]]
    set half [expr { 0.048 * ([llength $group] - 1) / 2 + 0.001 }]
    place_edge $group north [expr { $middle - $half }] [expr { $middle + $half }]
    incr first $share
  }
}

# Fail on a port left without a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
        utl::error FLW 114 "port [$bterm getName] has no place on the outline"
      }
    }
    if { [llength [$bterm getBPins]] == 0 } {
      utl::error FLW 115 "port [$bterm getName] has no pin"
    }
  }
}
