# Spare cell clusters

# Cells of one cluster: kind, master, count and the tie of every input. The
# ties hold each gate's output still, and the flop's clock, scan enable, scan
# input and data low, so that it is no clock sink, joins no chain and is not
# timed.
set ::spare_cluster_cells {
  inv    INVx1_ASAP7_75t_R    2 {A lo}
  nand2  NAND2x1_ASAP7_75t_R  2 {A hi B hi}
  nor2   NOR2x1_ASAP7_75t_R   2 {A lo B lo}
  aoi21  AOI21x1_ASAP7_75t_R  1 {A1 hi A2 hi B hi}
  oai21  OAI21x1_ASAP7_75t_R  1 {A1 lo A2 lo B lo}
  aoi22  AOI22x1_ASAP7_75t_R  1 {A1 hi A2 hi B1 hi B2 hi}
  xnor2  XNOR2x1_ASAP7_75t_R  1 {A lo B lo}
  buf    BUFx2_ASAP7_75t_R    1 {A lo}
  sdfh   SDFHx1_ASAP7_75t_R   1 {CLK lo D lo SE lo SI lo}
}

# Tie cells of a cluster and their output pins
set ::spare_ties {
  hi {TIEHIx1_ASAP7_75t_R H}
  lo {TIELOx1_ASAP7_75t_R L}
}

# Reach of each level in um, Manhattan distance from a cell's centre to the
# centre of a cluster, and the spread that a cluster's cells may take around
# their point once legalized
set ::spare_reach {usb4_tx_slice 20.0 usb4_tx 30.0}

# Keep-out around each macro, the placement halo of the floorplan. The flow
# clears the floorplan's settings before the clock-tree stage, so the value
# stands here.
set ::spare_macro_halo 2.16
set ::spare_spread 5.0

# Units at the top whose registers need a cluster within 15 um: the LANE_CFG
# receiver, the lane-map select (the present and the wanted lane order),
# the credit counters and the reset sequencer. Their clk_tx paths leave
# little setup slack for a fix through a long wire.
set ::spare_units {
  usb4_tx {
    lane_cfg_receiver {15.0 {u_port*.u_cfg.*}}
    lane_map_select {15.0 {u_port*.u_ctrl.reversed* u_port*.u_ctrl.goal_reversed*}}
    credit_counters {15.0 {u_port*.u_ctrl.credits* u_port*.u_ctrl.credit_ready*}}
    reset_sequencer {15.0 {u_reset_seq.*}}
  }
  usb4_tx_slice {}
}

# Name of a spare cell, its cluster's tie nets and the pattern of all spares
proc spare_name {cluster kind index} {
  return [format "spare_c%02d_%s_%d" $cluster $kind $index]
}
proc spare_tie_net {cluster value} {
  return [format "spare_c%02d_tie%s" $cluster $value]
}
set ::spare_pattern spare_*

# Cells that the reach rule leaves out: taps, fill, spares, the buffers and
# inverters of the clock tree, and at the top the port buffers in the strip
# under the slices
proc spare_exempt {inst strip_top} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] \
    || [string match spare_* [$inst getName]] || [string match FILLER* $name] || [string match DECAP* $name]} {
    return 1
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  if {$strip_top > 0} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $strip_top} {
      return 1
    }
  }
  return 0
}
