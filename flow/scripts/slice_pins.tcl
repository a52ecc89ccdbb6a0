# Slice pin sides

set sides {
  top    {clk_div2 clk_div4 rst_div in_data* in_kind* in_valid lane_state* in_credit in_marker}
  bottom {phy_word* phy_clk phy_active scan_in scan_out}
  left   {clk_ring ring_rst ring_in_* scan_ring_in scan_en test_mode}
  right  {ring_out_* scan_ring_out}
}

# Constrain each interface to its edge, buses kept together in bit order
set placed {}
dict for {edge patterns} $sides {
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
    if {[llength $names] == 0} {
      continue
    }
    set names [lsort -dictionary $names]
    if {[llength $names] > 1} {
      set_io_pin_constraint -pin_names $names -region $edge:* -group -order
    } else {
      set_io_pin_constraint -pin_names $names -region $edge:*
    }
    lappend placed {*}$names
  }
}

# Every signal port needs a side
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}
