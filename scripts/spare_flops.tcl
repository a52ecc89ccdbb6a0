# Spare flops in timing reports

# A spare flop has its clock, data, scan enable and scan input on its
# cluster's TIELO, so it is no clock sink and starts and ends no path. The
# flat reports leave such flops out by name, and this tells whether a pin's
# flop is one and whether the pin stands on that tie.
proc spare_flop_of {pin_name} {
  if {[regexp {^(.*/)?(spare_c(\d+)_sdfh_\d+)/[A-Z]+$} $pin_name -> prefix instance cluster]} {
    return [list $prefix $cluster]
  }
  return ""
}

proc spare_pin_tied {pin_name} {
  lassign [spare_flop_of $pin_name] prefix cluster
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {$cell eq "${prefix}spare_c${cluster}_tielo_0" && [get_property [get_cells -of_objects $driver] ref_name] eq "TIELOx1_ASAP7_75t_R"} {
      return 1
    }
  }
  return 0
}
