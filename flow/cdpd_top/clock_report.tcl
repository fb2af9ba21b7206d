# Clock arrival by band

# Find the cells on the functional ports' paths, by database name
proc port_path_cells { } {
  set cells [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if { [string match scan_* $name] || $name == "rst_n" || $name == "axi_aresetn" } {
      continue
    }
    if { [get_property $port direction] == "input" } {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $pins {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { ![[$inst getMaster] isBlock] } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# Report each clock's arrival at its register and engine clock pins, grouped by where they
# stand: the south band in thirds from west to east, the north band, and the engines' pins.
# The group port_registers repeats the registers on the functional ports' paths, whose
# spread from their mean the sign-off bounds. Late arrivals are the slow corner's, early ones
# the fast corner's. CLOCK_REPORT names the file.
proc clock_arrival_report { file_name } {
  set block [ord::get_db_block]

  set port_cells [port_path_cells]

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set third [expr { [$die dx] / 3.0 }]
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set out [open $file_name w]
  puts $out [format "%-10s %-22s %6s %9s %9s %9s %9s %9s %9s" clock group pins \
    late_mean late_min late_max early_mean early_min early_max]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups [dict create]
    set pins [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock==1"]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && $clock_name == "core_clk" } {
        lappend pins {*}[get_pins -quiet [$inst getName]/clk]
      }
    }
    set seen [dict create]
    foreach pin $pins {
      set name [get_full_name $pin]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if { $late == "" || $late == "INF" || $early == "" || $early == "-INF" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if { [[$inst getMaster] isBlock] } {
        set group engine_pins
      } elseif { $y > $middle } {
        set group north
      } else {
        set group south_[lindex {west centre east} [expr { min(2, int(($x - [$die xMin]) / $third)) }]]
      }
      dict lappend groups $group [list $late $early]
      if { [dict exists $port_cells [$inst getName]] } {
        dict lappend groups port_registers [list $late $early]
      }
    }
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      set lates [lsort -real [lmap value $values { lindex $value 0 }]]
      set earlies [lsort -real [lmap value $values { lindex $value 1 }]]
      set count [llength $values]
      puts $out [format "%-10s %-22s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock_name $group $count \
        [expr { [tcl::mathop::+ {*}$lates] / $count }] [lindex $lates 0] [lindex $lates end] \
        [expr { [tcl::mathop::+ {*}$earlies] / $count }] [lindex $earlies 0] [lindex $earlies end]]
    }
  }
  close $out
  puts "Clock arrivals by band written to $file_name"
}
