# Procedures that the top's routed ECO (eco_route.tcl) and threshold ECO (eco_vt.tcl) share

# The worst slew on a net's pins, in ps at the slow corner
proc eco_net_slew { net } {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
