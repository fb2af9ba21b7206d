# Repair of the nets over the slew or capacitance limit

# The nets whose pins break the slew or capacitance limit, as the rule checks name them
proc top_rule_nets { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -format end
  set text [sta::redirect_string_end]
  set nets {}
  set unknown {}
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      utl::error FLW 151 "unread line in the rule checks: $line"
    }
    # A port's net carries the port's name
    set pin [get_pins -quiet $name]
    if { $pin != "" } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [get_ports -quiet $name] != "" } {
      set net [get_nets -quiet $name]
    } else {
      set net ""
    }
    if { $net == "" } {
      lappend unknown $name
      continue
    }
    lappend nets [lindex $net 0]
  }
  if { $unknown != {} } {
    utl::error FLW 150 "[llength $unknown] pins from the rule checks not found: [lrange $unknown 0 4]"
  }
  return [lsort -unique $nets]
}

# Repair the nets whose pins break the slew or capacitance limit, one net at a time
# On T19's first global routes repair_design took 50 minutes for the first 40,000 of 62,432
# nets and had repaired 171, so only the nets that the rule checks name are repaired.
proc top_repair_rule_nets { } {
  set nets [top_rule_nets]
  set max_length [rsz::find_max_wire_length]
  foreach net $nets {
    rsz::repair_net_cmd $net $max_length $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  }
  utl::report "Repaired [llength $nets] nets that broke the slew or capacitance limit"
}
