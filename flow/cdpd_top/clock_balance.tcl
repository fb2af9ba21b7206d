# Related clock balance

# core_clk and axi_clk are one synchronous pair, but the tree builder balances each clock on its
# own, and it deepens core_clk's tree so that each engine's pin leads by the engine's insertion
# delay. Delay the root of axi_clk by buffers at its port until its registers' mean arrival
# matches core_clk's, so that the crossings between the two see no skew.
proc register_mean_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival != "INF" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 161 "no register of $clock has a clock arrival"
  }
  return [expr { $total / $count }]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set port [$block findBTerm axi_aclk]
set box [[lindex [$port getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) - 4.0 }]]
set core_mean [register_mean_arrival core_clk]
set axi_mean [register_mean_arrival axi_clk]
utl::report [format "Clock balance: core_clk registers at %.1f ps, axi_clk registers at %.1f ps" \
  $core_mean $axi_mean]

# Add root buffers one at a time, stopping within 10 ps (arrivals are in the SDC's ps)
set added 0
while { $core_mean - $axi_mean > 10.0 && $added < 40 } {
  set net [$port getNet]
  insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net [$net getName] -location $location \
    -buffer_name axi_clk_balance_$added -net_name axi_clk_balance_net_$added
  incr added
  estimate_parasitics -placement
  set axi_mean [register_mean_arrival axi_clk]
}
utl::report [format "Clock balance: %d root buffers, axi_clk registers at %.1f ps" $added $axi_mean]
