# Band membership of the top's cells

# Name the band of each module by instance name, first match wins; the last band takes the rest
# TOP_LAYOUT line sets one row of engines with their pins on the south band, which holds all but
# the AXI slave. TOP_LAYOUT rows sets two rows with their pins facing a spine between them.
# With TOP_NORTH_BAND 0 the line has no north band: the AXI slave joins the south band, and the
# north pins stand over the channels, whose wires run straight down to it.
set ::top_layout $::env(TOP_LAYOUT)
if { $::top_layout == "line" && $::env(TOP_NORTH_BAND) } {
  set ::top_band_patterns {
    north {*u_axi_slave.* *u_axi_reset.* *u_axi_edge_gate.*}
    south {*u_*}
  }
} elseif { $::top_layout == "line" } {
  set ::top_band_patterns {
    south {*u_*}
  }
} elseif { $::top_layout == "rows" } {
  set ::top_band_patterns {
    south_west {*u_distributor.in_data* *u_distributor.in_valid*}
    south_east {*u_rail_* *g_pair* *u_regs.g_arcsine* *u_regs.table_* *u_regs.arcsine_read_*
      *u_regs.arcsine_select_* *u_drive_loop.gain_out* *u_drive_loop.bias_term* *u_collector.dac_valid*
      *u_core_reset.g_copy\[2\]*}
    north {*u_axi_slave.* *u_regs.* *u_drive_loop.* *u_axi_reset.* *u_collector.loop_valid*
      *u_core_reset.g_copy\[1\]*}
    spine {*u_distributor.* *u_collector.* *u_core_reset.*}
  }
} else {
  utl::error FLW 130 "TOP_LAYOUT is '$::top_layout', expected line or rows"
}
set ::top_default_band [lindex [dict keys $::top_band_patterns] end]

# Label the top's standard cells with their bands
# Cells named by the RTL take their pattern's band, and cells on a port's net the band at that
# port's edge. A cell that synthesis renamed takes the band of its nearest labeled load, else
# of its nearest labeled driver. Clock, reset and broadcast nets are not followed, since their
# drivers serve every band, so a few cells stay unlabeled.
proc top_band_labels { } {
  set block [ord::get_db_block]
  set band_of [dict create]
  set unmatched [dict keys $::top_band_patterns]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach { band patterns } $::top_band_patterns {
      foreach pattern $patterns {
        if { [string match $pattern [$inst getName]] } {
          dict set band_of $inst $band
          set unmatched [lsearch -all -inline -not -exact $unmatched $band]
          break
        }
      }
      if { [dict exists $band_of $inst] } {
        break
      }
    }
  }
  if { $unmatched != {} } {
    utl::error FLW 131 "no cell matches the patterns of band [join $unmatched {, }]; update the band patterns to the RTL's instance names"
  }
  set die [$block getDieArea]
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pins [$bterm getBPins]
    if { $net == "NULL" || $pins == {} || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 32 } {
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if { [$box yMax] > ([$die yMin] + [$die yMax]) / 2 && [dict exists $::top_band_patterns north] } {
      set band north
    } elseif { $::top_layout == "line" } {
      set band south
    } elseif { [$box xMin] < $centre } {
      set band south_west
    } else {
      set band south_east
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![dict exists $band_of $inst] && ![[$inst getMaster] isBlock] } {
        dict set band_of $inst $band
      }
    }
  }
  foreach direction {load driver} {
    set queue [dict keys $band_of]
    set seen [dict create]
    while { $queue != {} } {
      set next {}
      foreach inst $queue {
        set band [dict get $band_of $inst]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          set toward [expr { $direction == "load" ? [$iterm isInputSignal] : [$iterm isOutputSignal] }]
          if { $net == "NULL" || !$toward || [dict exists $seen $net] } {
            continue
          }
          dict set seen $net 1
          if { [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 32 } {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            set facing [expr { $direction == "load" ? [$other isOutputSignal] : [$other isInputSignal] }]
            if { $facing && ![dict exists $band_of $neighbour] && ![[$neighbour getMaster] isBlock] } {
              dict set band_of $neighbour $band
              lappend next $neighbour
            }
          }
        }
      }
      set queue $next
    }
  }
  return $band_of
}

# Span of the north pins, 1 um a pin, which the north band's cells sit under
proc top_north_span { core_width } {
  set pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp {^(axi_|s_axi_|mon_|scan_)} [$bterm getName]] } {
      incr pins
    }
  }
  return [expr { min($core_width, max(1.0 * $pins, 50.0)) }]
}

# Find the band rectangles
# The bands lie beside the engine rows, whose edges and row halo give their heights. In two rows
# the south band splits at the die's centre line. The north band is centred under the north pins, as wide
# as their span, so that the register file and the AXI slave stay compact.
proc top_band_boxes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($::env(TOP_ROW_HALO_UM) * $dbu) }]
  set core [$block getCoreArea]
  set lows {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend lows [[$inst getBBox] yMin]
      set height [[$inst getBBox] getDY]
    }
  }
  set row_a [lindex [lsort -integer $lows] 0]
  set row_b [lindex [lsort -integer $lows] end]
  set centre [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
  set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
  set north_half [expr { round([top_north_span $core_width] * $dbu / 2) }]
  set north [list [expr { max([$core xMin], $centre - $north_half) }] [expr { $row_b + $height + $halo }] \
    [expr { min([$core xMax], $centre + $north_half) }] [$core yMax]]
  set south [list [$core xMin] [$core yMin] [$core xMax] [expr { $row_a - $halo }]]
  if { $::top_layout == "line" && [dict exists $::top_band_patterns north] } {
    return [dict create north $north south $south]
  } elseif { $::top_layout == "line" } {
    return [dict create south $south]
  }
  return [dict create \
    south_west [list [$core xMin] [$core yMin] $centre [expr { $row_a - $halo }]] \
    south_east [list $centre [$core yMin] [$core xMax] [expr { $row_a - $halo }]] \
    spine [list [$core xMin] [expr { $row_a + $height + $halo }] [$core xMax] [expr { $row_b - $halo }]] \
    north $north]
}

# Find the spaces between neighbouring engines of a row, as {west east low high}
proc top_channel_spans { } {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  dict for { low engines } $rows {
    set engines [lsort -integer -index 0 $engines]
    foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
      lappend spans [list [lindex $west 1] [lindex $east 0] $low [lindex $west 2]]
    }
  }
  return $spans
}

# Find the repeater rows' boxes in the channels
# The north ports' wires run 250 um down the channels. Unbuffered, T31's came to 1.03 ns of
# slew at sign-off on M3, and 0.5 to 0.7 ns on M5 and M7, so each channel holds
# TOP_CHANNEL_REPEATER_ROWS rows at each height in TOP_CHANNEL_REPEATER_AT (fractions of the
# engine's height), for one repeater a wire at each. The rows keep TOP_CHANNEL_ROW_INSET_UM from
# the engines, inside the core grid's halo around them, and align to the core's sites and rows.
proc top_channel_windows { } {
  if { $::top_layout != "line" || [dict exists $::top_band_patterns north]
       || ![env_var_exists_and_non_empty TOP_CHANNEL_REPEATER_ROWS]
       || $::env(TOP_CHANNEL_REPEATER_ROWS) == 0 } {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set inset [expr { round($::env(TOP_CHANNEL_ROW_INSET_UM) * $dbu) }]
  set rows $::env(TOP_CHANNEL_REPEATER_ROWS)
  set windows {}
  foreach span [top_channel_spans] {
    lassign $span west east low high
    set x0 [expr { [$core xMin] + int(ceil(double($west + $inset - [$core xMin]) / $site_width)) * $site_width }]
    set x1 [expr { [$core xMin] + int(floor(double($east - $inset - [$core xMin]) / $site_width)) * $site_width }]
    foreach fraction $::env(TOP_CHANNEL_REPEATER_AT) {
      set middle [expr { $low + $fraction * ($high - $low) }]
      set first [expr { int(round(($middle - [$core yMin]) / double($row_height) - $rows / 2.0)) }]
      set y0 [expr { [$core yMin] + $first * $row_height }]
      lappend windows [list $x0 $y0 $x1 [expr { $y0 + $rows * $row_height }]]
    }
  }
  return $windows
}

# Find the channels between neighbouring engines of a row, halo included, less the repeater rows
proc top_channels { } {
  set block [ord::get_db_block]
  set halo [expr { round($::env(TOP_ROW_HALO_UM) * [$block getDbUnitsPerMicron]) }]
  set halo_north [expr { round($::env(TOP_NORTH_ROWS_HALO_UM) * [$block getDbUnitsPerMicron]) }]
  set windows [top_channel_windows]
  set channels {}
  foreach span [top_channel_spans] {
    lassign $span west east low high
    set bottom [expr { $low - $halo }]
    foreach window [lsort -integer -index 1 $windows] {
      lassign $window x0 y0 x1 y1
      if { $x0 >= $west && $x1 <= $east } {
        lappend channels [list $west $bottom $east $y0]
        set bottom $y1
      }
    }
    lappend channels [list $west $bottom $east [expr { $high + $halo_north }]]
  }
  return $channels
}

# Block the channels for placement
proc top_block_channels { } {
  set block [ord::get_db_block]
  foreach channel [top_channels] {
    odb::dbBlockage_create $block {*}$channel
  }
}

# Lift the channel blockages while the fenced placer runs
# The placer charges every placement blockage against each fence (the six channels' area went
# against each band), so the blockages stand down meanwhile. No row enters a channel, and the
# fences keep every cell in the bands.
proc top_lift_channels { } {
  set block [ord::get_db_block]
  set channels [top_channels]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $channels } {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Find the strip of rows above the engines, or none with a north band
proc top_north_strip { } {
  set block [ord::get_db_block]
  if { $::top_layout != "line" || [dict exists $::top_band_patterns north] } {
    return {}
  }
  set highs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend highs [[$inst getBBox] yMax]
    }
  }
  set core [$block getCoreArea]
  set low [expr { [tcl::mathfunc::max {*}$highs] + round($::env(TOP_NORTH_ROWS_HALO_UM) * [$block getDbUnitsPerMicron]) }]
  if { $low >= [$core yMax] } {
    return {}
  }
  return [list [$core xMin] $low [$core xMax] [$core yMax]]
}

# List the standard-cell pins on the north ports' nets, each with its port's x in microns
proc top_north_port_iterms { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pins [$bterm getBPins]
    if { $net == "NULL" || $pins == {} || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if { [$box yMin] < $middle } {
      continue
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    foreach iterm [$net getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        lappend found [list $iterm $x]
      }
    }
  }
  return $found
}

# Fence every standard cell into its band, the unlabeled ones into the last band
# Without a north band, the cells on the north ports' nets (their buffers) go into the strip of
# rows above the engines, so that each channel wire has a buffer at its north end.
proc top_fence_bands { } {
  set block [ord::get_db_block]
  set groups [dict create]
  set boxes [top_band_boxes]
  set strip [top_north_strip]
  if { $strip != {} } {
    dict set boxes strip $strip
  }
  dict for { band box } $boxes {
    set region [odb::dbRegion_create $block band_$band]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set groups $band [odb::dbGroup_create $region band_$band]
  }
  set labels [top_band_labels]
  if { $strip != {} } {
    foreach entry [top_north_port_iterms] {
      dict set labels [[lindex $entry 0] getInst] strip
    }
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set band [expr { [dict exists $labels $inst] ? [dict get $labels $inst] : $::top_default_band }]
    [dict get $groups $band] addInst $inst
    dict incr counts $band
  }
  utl::report "Bands: cells fenced by band $counts"
}

# Take the fences down, so that later stages legalize freely
proc top_release_bands { } {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if { [string match band_* [$group getName]] } {
      set region [$group getRegion]
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
    }
  }
}

# Stand the north ports' buffers over their pins, as TOP_NORTH_PORT_BUFFER
# Each drives (or is driven by) a channel wire of about 80 um to its first repeater; as
# BUFx2 (TOP_PORT_BUFFER) the monitor's mon_valid left it with 119 ps of slew, and the port's
# path to the monitor's clock gate read -49.7 ps of setup at SS on T35's routes.
# The global router gives the top no track over an engine, so a buffer that the placer left
# above an engine's middle took its wire to the band straight over the engine (T20: nine
# nets with 424 overflowing cells each). Each buffer moves to its pin's x in the strip, and
# the legalizer spreads each channel's buffers to the rows nearest it.
proc top_place_north_buffers { } {
  set strip [top_north_strip]
  if { $strip == {} } {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $strip x0 y0 x1 y1
  set y [expr { ($y0 + $y1) / 2 }]
  set count 0
  set master [[ord::get_db] findMaster $::env(TOP_NORTH_PORT_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 135 "no cell $::env(TOP_NORTH_PORT_BUFFER) for the north ports' buffers"
  }
  foreach entry [top_north_port_iterms] {
    lassign $entry iterm x
    set inst [$iterm getInst]
    $inst swapMaster $master
    $inst setLocation [expr { round($x * $dbu - [[$inst getMaster] getWidth] / 2.0) }] $y
    $inst setPlacementStatus PLACED
    incr count
  }
  utl::report "Bands: $count north port buffers stood over their pins"
}

# Give each north port's channel wire a repeater in each of its channel's repeater windows
# The wire from the port's buffer to the foot buffer is cut at each window, starting from its
# load's end, and the repeaters legalize into the window's rows. They are not kept from the
# resizer, whose repair stops at a buffer that is (RSZ-3006).
proc top_buffer_channel_wires { } {
  set windows [top_channel_windows]
  if { $windows == {} } {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry [top_north_port_iterms] {
    lassign $entry iterm x
    set buffer [$iterm getInst]
    set side [expr { [$iterm isInputSignal] ? "Y" : "A" }]
    set net [get_nets -of_objects [get_pins [$buffer getName]/$side]]
    set heights {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if { $x * $dbu >= $x0 - 3 * $dbu && $x * $dbu <= $x1 + 3 * $dbu } {
        lappend heights [expr { ($y0 + $y1) / 2.0 / $dbu }]
      }
    }
    if { $heights == {} } {
      utl::error FLW 132 "no repeater window under the north port [[$iterm getNet] getName] at x $x um"
    }
    # An input's wire runs down to its load, an output's up to the port's buffer
    set heights [lsort -real [expr { $side == "Y" ? "-increasing" : "-decreasing" }] $heights]
    # An output's wire runs from its foot buffer up to the port's buffer
    if { $side == "A" } {
      set load [get_pins [$buffer getName]/A]
    } else {
      set load [get_pins -of_objects $net -filter "direction == input"]
      if { [llength $load] != 1 } {
        utl::error FLW 133 "channel wire [get_full_name $net] has [llength $load] loads, expected 1"
      }
    }
    # insert_buffer appends a number to the names that it is given, so the new repeater is
    # found as the driver of the load's net
    foreach y $heights {
      set name channel_repeater_$count
      insert_buffer -buffer_cell $::env(TOP_CHANNEL_REPEATER_BUFFER) -net $net -load_pins $load \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
      if { ![string match ${name}* [get_full_name $repeater]] } {
        utl::error FLW 134 "no repeater $name drives [get_full_name $load]"
      }
      set load [get_pins -of_objects $repeater -filter "direction == input"]
      incr count
    }
  }
  utl::report "Bands: $count repeaters on the north ports' channel wires"
}

# Build the repeater rows in the channels, each with a tap cell at both ends
proc top_channel_rows { } {
  set block [ord::get_db_block]
  set windows [top_channel_windows]
  if { $windows == {} } {
    return
  }
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set count 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for { set y $y0 } { $y < $y1 } { incr y $row_height } {
      set index [expr { ($y - [$core yMin]) / $row_height }]
      set orient [expr { $index % 2 == 0 ? "R0" : "MX" }]
      odb::dbRow_create $block CHANNEL_ROW_$count $site $x0 $y $orient HORIZONTAL \
        [expr { ($x1 - $x0) / $site_width }] $site_width
      foreach x [list $x0 [expr { $x1 - [$tap getWidth] }]] {
        set inst [odb::dbInst_create $block $tap TAP_CHANNEL_ROW_${count}_[expr { $x == $x0 ? "west" : "east" }]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
      }
      incr count
    }
  }
  utl::report "Rows: $count repeater rows in [llength $windows] channel windows"
}

# Give each north port a second buffer at the foot of its channel
# With the port's buffer over the channel and its cells in the band, repair put repeaters on
# the straight line between them, above and below an engine, and the router's detour down the
# channel made wires of 350 um with up to 857 ps of slew (T22a). A buffer at the band's top
# row under the channel makes the net between the two a straight wire down the channel.
proc top_buffer_channel_feet { } {
  set strip [top_north_strip]
  if { $strip == {} } {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south [dict get [top_band_boxes] south]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set foot_y [expr { ([lindex $south 3] - 2 * $row_height) / double($dbu) }]
  estimate_parasitics -placement
  set count 0
  foreach entry [top_north_port_iterms] {
    lassign $entry iterm x
    set buffer [$iterm getInst]
    # The buffer's other side: its output for an input port, its input for an output port
    set side [expr { [$iterm isInputSignal] ? "Y" : "A" }]
    set inner [get_nets -of_objects [get_pins [$buffer getName]/$side]]
    # An input's foot buffer drives the band's loads; an output's drives the port's buffer
    # alone. Driving the band's loads of an output's signal too, it put T36's first placement
    # at -210.9 ps: the register-file counter behind a monitor port read its own bits after a
    # foot buffer 230 um away.
    if { $side == "Y" } {
      set loads [get_pins -of_objects $inner -filter "direction == input"]
    } else {
      set loads [get_pins [$buffer getName]/A]
    }
    insert_buffer -buffer_cell $::env(TOP_CHANNEL_FOOT_BUFFER) -net $inner -load_pins $loads \
      -location [list $x $foot_y] -buffer_name channel_foot_$count -net_name channel_foot_net_$count
    incr count
  }
  utl::report "Bands: $count north port nets buffered at the foot of their channels"
}

# Pull the registers that drive engine pins to those pins, before the placement that counts
# The distributor's per-engine registers (g_fanout) and its coefficient pairs' registers
# (g_coef) drive engine pins alone, but global placement left them beside the logic that
# loads them: on T35's global placement engine 5's control registers sat 380 to 404 um from
# its pins, and 291 such registers were over 50 um away. Routed, bist_start read -63.0 ps of
# setup at SS behind four BUFx16f repeaters with up to 214 ps of slew, and that wire stood in
# a path that carries the engine's 58 ps of setup uncertainty and its derate. Each register
# that drives engine input pins (directly, or through up to two cells of one input whose nets
# carry at most TOP_PULL_FANOUT loads) and sits more than TOP_PULL_UM from them is stood, with
# its chain, under the centroid of its pins, packed into the TOP_PULL_ROWS rows of the band
# nearest the engines, and fixed there. Global placement then runs again around them, so that
# the logic that loads them follows, and the long wire ends at the register's input, in a path
# between the top's own registers. The registers are released for legalization afterwards.
# Stood under the pins (T36), engine 5's control registers read -91.3 ps at SS at their inputs,
# routed, behind the reset tree and 400 um of repeaters from the distributor, where on T35 their
# outputs had read -63.0 ps over the same distance. So each register stands TOP_PULL_FRACTION of
# the way from its pins back to where global placement put it, and the wire is split across it.
# Returns the moved cells.
proc top_pull_engine_registers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $::env(TOP_PULL_UM) * $dbu }]
  set max_fanout $::env(TOP_PULL_FANOUT)
  # Pins of each register, and the chain cells between
  set pins_of [dict create]
  set chain_of [dict create]
  foreach engine [$block getInsts] {
    if { ![[$engine getMaster] isBlock] } {
      continue
    }
    foreach iterm [$engine getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"
           || [llength [$net getITerms]] > $max_fanout } {
        continue
      }
      set chain {}
      set driver [$net getFirstOutput]
      while { $driver != "NULL" } {
        set inst [$driver getInst]
        if { [[$inst getMaster] isSequential] || [llength $chain] == 2 } {
          break
        }
        set inputs [lmap i [$inst getITerms] { expr { [$i isInputSignal] ? $i : [continue] } }]
        if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] == "NULL"
             || [llength [[[lindex $inputs 0] getNet] getITerms]] > $max_fanout } {
          set driver NULL
          break
        }
        lappend chain $inst
        set driver [[[lindex $inputs 0] getNet] getFirstOutput]
      }
      if { $driver == "NULL" || ![[[$driver getInst] getMaster] isSequential] } {
        continue
      }
      set register [$driver getInst]
      lassign [$iterm getAvgXY] found x y
      dict lappend pins_of $register [list $x $y]
      dict set chain_of $register [lsort -unique [concat [expr { [dict exists $chain_of $register] ? [dict get $chain_of $register] : {} }] $chain]]
    }
  }
  # The far ones, by the x of their pins' centroid
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr { round($::env(TOP_ROW_HALO_UM) * $dbu) }]
  set core [$block getCoreArea]
  set moves {}
  dict for { register pins } $pins_of {
    set xs [lmap p $pins { lindex $p 0 }]
    set ys [lmap p $pins { lindex $p 1 }]
    set cx [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set cy [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    lassign [$register getLocation] rx ry
    if { abs($rx - $cx) + abs($ry - $cy) > $limit } {
      lappend moves [list [expr { round($cx + $::env(TOP_PULL_FRACTION) * ($rx - $cx)) }] $cy $register]
    }
  }
  # Pack them into the rows under the engines' south edge, nearest first, without overlap
  set moved {}
  set next_free [dict create]
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move cx cy register
    set cells [concat [list $register] [dict get $chain_of $register]]
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    # The row band under the engine's edge: the first row below the halo
    set top [expr { [$core yMin] + (($cy - $halo - [$core yMin]) / $row_height) * $row_height - $row_height }]
    set best ""
    for { set k 0 } { $k < $::env(TOP_PULL_ROWS) } { incr k } {
      set y [expr { $top - $k * $row_height }]
      set free [expr { [dict exists $next_free $y] ? [dict get $next_free $y] : [$core xMin] }]
      set x [expr { max($free, $cx - $width / 2) }]
      set x [expr { [$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width }]
      if { $best == "" || abs($x - $cx) < abs([lindex $best 0] - $cx) } {
        set best [list $x $y]
      }
      if { $x <= $cx - $width / 2 + $site_width } {
        break
      }
    }
    lassign $best x y
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend moved $cell
      incr x [[$cell getMaster] getWidth]
    }
    dict set next_free $y $x
  }
  utl::report "Pull: [llength $moves] registers over $::env(TOP_PULL_UM) um from the engine pins that they drive moved $::env(TOP_PULL_FRACTION) of the way back from them, [llength $moved] cells in all"
  return $moved
}
