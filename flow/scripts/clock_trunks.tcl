# Clock trunks of the top

source [file join [file dirname [info script]] sram_clock_apart.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Place one trunk cell centred on (x, y) in microns, driven by net input,
# and return the net that it drives. The net takes the name, and the cell
# the name with _buffer, since a netlist cannot give both one name.
proc trunk_cell {name master x y input} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {round($x * $unit - [$master getWidth] / 2.0)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_cells $inst
  return $output
}

# Move one sink pin to another net
proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Divider outputs: the start of each trunk
set sources {}
foreach {clock cell} {clk_tx u_clkdiv.u_tx_out.u_cell div2 u_clkdiv.u_div2_out.u_cell div4 u_clkdiv.u_div4_out.u_cell} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "clock trunks: no $cell in the netlist"
  }
  dict set sources $clock [[$inst findITerm Y] getNet]
}

# Give each divider register the same strong flop and a clock inverter of its
# own next to it. Synthesis drives the clock buffer through whatever inverter
# or buffer the register's logic fanout left, which put div2 40 ps behind
# div4 and the pair about 200 ps behind the clk_tx copy. With this, the
# register's clock-to-output and the inverter are the only part of the
# divided clocks that the clk_tx copy does not match.
set flop_master [$db findMaster SDFHx4_ASAP7_75t_R]
set inverter_master [$db findMaster INVx3_ASAP7_75t_R]
set logic_master [$db findMaster BUFx2_ASAP7_75t_R]
set divider_cells {}
foreach clock {div2 div4} {
  set flop [$block findInst "u_clkdiv.${clock}_q\$_DFFE_PP_"]
  set buffer [$block findInst u_clkdiv.u_${clock}_buf.u_cell]
  if {$flop eq "NULL" || $buffer eq "NULL"} {
    error "clock trunks: no register or clock buffer of $clock in u_clkdiv"
  }
  $flop swapMaster $flop_master

  # Move the register's logic loads behind one buffer, so that both
  # registers see the same load
  set output [[$flop findITerm QN] getNet]
  set logic_buffer [odb::dbInst_create $block $logic_master ${clock}_logic_buffer]
  $logic_buffer setLocation {*}[$flop getLocation]
  $logic_buffer setPlacementStatus PLACED
  set logic_net [odb::dbNet_create $block ${clock}_logic]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      move_sink $iterm $logic_net
    }
  }
  [$logic_buffer findITerm A] connect $output
  [$logic_buffer findITerm Y] connect $logic_net

  set input [$buffer findITerm A]
  set old_net [$input getNet]
  set location [$flop getLocation]
  set inverter [odb::dbInst_create $block $inverter_master ${clock}_clock_inverter]
  $inverter setLocation [lindex $location 0] [lindex $location 1]
  $inverter setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${clock}_clock_phase]
  [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
  [$inverter findITerm Y] connect $clock_net
  $buffer setDoNotTouch 0
  move_sink $input $clock_net
  $buffer setDoNotTouch 1
  lappend divider_cells $flop $inverter

  # Drop the old inverter or buffer if the clock was its only load
  set driver [$old_net getFirstOutput]
  if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set old_cell [$driver getInst]
    set old_input [[$old_cell findITerm A] getNet]
    odb::dbInst_destroy $old_cell
    odb::dbNet_destroy $old_net
    if {[llength [$old_input getITerms]] == 1 && [llength [$old_input getBTerms]] == 0} {
      puts "Clock trunks: [$old_input getName] is left without loads"
    }
  }
}

# One buffer behind the clk_tx pin for every load of the pin's net: the
# divider registers, the clk_tx copy of the output stage and the bypass
# inputs. No register then hangs on the pin's net, and the divided clocks,
# the clk_tx trunk and the test bypass all keep the same start.
set pin_net [[[$block findInst u_clkdiv.u_tx_buf.u_cell] findITerm A] getNet]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] clk_tx_root_buffer]
$root_buffer setLocation {*}[[$block findInst u_clkdiv.u_tx_buf.u_cell] getLocation]
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_tx_root]
$root_net setSigType CLOCK
set pin_loads {}
foreach iterm [$pin_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pin_loads $iterm
  }
}
foreach iterm $pin_loads {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  move_sink $iterm $root_net
  $inst setDoNotTouch $held
}
[$root_buffer findITerm A] connect $pin_net
[$root_buffer findITerm Y] connect $root_net
puts "Clock trunks: [llength $pin_loads] loads of the clk_tx pin behind clk_tx_root_buffer"
lappend divider_cells $root_buffer

foreach inst $divider_cells {
  $inst setDoNotTouch 1
}

# Slices in lane order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "usb4_tx_slice"} {
    regexp {(\d+)$} [$inst getName] -> lane
    lappend slices [list $lane $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "clock trunks: expected 8 slices, found [llength $slices]"
}

# Slice taps halfway between each slice's clk_div2 and clk_div4 pins, so
# that both pins hang on equal wires. Every slice has the same pin offsets,
# so the taps keep the slices' even pitch.
set taps {}
foreach item $slices {
  set slice [lindex $item 1]
  lassign [pin_centre [$slice findITerm clk_div2]] div2_x div2_y
  lassign [pin_centre [$slice findITerm clk_div4]] div4_x div4_y
  lappend taps [expr {($div2_x + $div4_x) / 2.0}]
}
set slice_top [expr {[[[lindex $slices 0 1] getBBox] yMax] / $unit}]

# Branch points of the binary tree: slice pairs, ports and the centre
set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pairs [expr {([lindex $taps [expr {2 * $pair}]] + [lindex $taps [expr {2 * $pair + 1}]]) / 2.0}]
}
set ports [list [expr {([lindex $pairs 0] + [lindex $pairs 1]) / 2.0}] [expr {([lindex $pairs 2] + [lindex $pairs 3]) / 2.0}]]
set centre [expr {([lindex $ports 0] + [lindex $ports 1]) / 2.0}]
puts [format "Clock trunks: centre %.2f, ports %.2f %.2f, pairs %s" $centre {*}$ports \
  [join [lmap x $pairs {format %.2f $x}]]]

# One spine row for each trunk just north of the slices' halo
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $unit}]
set halo 2.16
set spine_y [dict create]
set row 0
foreach clock {div2 div4 clk_tx} {
  dict set spine_y $clock [expr {ceil(($slice_top + $halo) / $row_height) * $row_height + $row * $row_height}]
  incr row
}

# Build the three trunks alike: a root at the centre, a repeater halfway to
# each port, then one buffer for each branch to the pairs, the slices and the
# slice taps
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::clock_trunk_cells {}
set tap_nets [dict create]
dict for {clock source} $sources {
  set y [dict get $spine_y $clock]
  set root [trunk_cell ${clock}_trunk_root $trunk_master $centre $y $source]
  foreach port {0 1} {
    set port_x [lindex $ports $port]
    set middle [expr {($centre + $port_x) / 2.0}]
    set port_net [trunk_cell ${clock}_trunk_port$port $trunk_master $middle $y $root]
    dict set tap_nets $clock port$port $port_net
    foreach pair [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
      set pair_net [trunk_cell ${clock}_trunk_pair$pair $trunk_master $port_x $y $port_net]
      foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set slice_net [trunk_cell ${clock}_trunk_slice$lane $trunk_master [lindex $pairs $pair] $y $pair_net]
        set tap [trunk_cell ${clock}_tap_slice$lane $trunk_master [lindex $taps $lane] $y $slice_net]
        dict set tap_nets $clock slice$lane $tap
      }
    }
  }
  dict set tap_nets $clock centre $root
}

# Divided clocks: each slice pin on its own tap
dict for {clock pin} {div2 clk_div2 div4 clk_div4} {
  foreach item $slices {
    lassign $item lane slice
    move_sink [$slice findITerm $pin] [dict get $tap_nets $clock slice$lane]
  }
}

# Registers that start or stop the divider. The divider registers take
# clk_tx straight from the pin, about 480 ps before the rest of clk_tx, so
# these get a tree of their own from the root, which the padding sets just
# ahead of the band.
set divider_inputs [get_pins {u_clkdiv.div2_q$_DFFE_PP_/D u_clkdiv.div4_q$_DFFE_PP_/D}]
set control {}
foreach pin [get_fanin -to $divider_inputs -startpoints_only] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_clkdiv.div* $name]} {
    dict set control $name 1
  }
}
puts "Clock trunks: divider control registers [dict keys $control]"

# A strong flop for each, since its path into the divider has the band's
# clock insertion against none
foreach name [dict keys $control] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst swapMaster $flop_master
  }
}

# clk_tx sinks by group: each lane's slot registers on the slice tap, the
# rest of each port on a tree from the port tap, and the divider's phase
# count and the reset sequencer on a tree from the root. The credit and
# marker samplers stand by their reader at the port centre, so they take the
# port tree, which is padded to the slot registers' band. On the slice tap
# they stretched its tree by 110 um, and the padding, set on placement
# estimates, came out 30 ps off after routing.
set slot_widths {slot_data 64 slot_kind 2 slot_valid 1 lane_state 2}
set clk_tx_net [dict get $sources clk_tx]
set tree_roots [dict create]
foreach group {centre control port0 port1} {
  set tap [expr {$group eq "control" ? "centre" : $group}]
  set x [expr {$tap eq "centre" ? $centre : [lindex $ports [string index $group end]]}]
  set net [trunk_cell clk_tx_tree_$group $trunk_master $x [dict get $spine_y clk_tx] [dict get $tap_nets clk_tx $tap]]
  dict set tree_roots $group $net
}
set counts [dict create]
foreach iterm [$clk_tx_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst getName] eq "clk_tx_trunk_root_buffer"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_port([01])\.u_lane_map\.(\w+)\\?\[(\d+)\\?\]} $name -> port register bit] \
    && [dict exists $slot_widths $register]} {
    set group slice[expr {4 * $port + $bit / [dict get $slot_widths $register]}]
    move_sink $iterm [dict get $tap_nets clk_tx $group]
  } elseif {[dict exists $control [string map {\\ {}} $name]]} {
    set group control
    move_sink $iterm [dict get $tree_roots $group]
  } elseif {[regexp {^u_port([01])\.} $name -> port]} {
    set group port$port
    move_sink $iterm [dict get $tree_roots $group]
  } else {
    set group centre
    move_sink $iterm [dict get $tree_roots $group]
  }
  dict incr counts $group
}
dict for {group count} $counts {
  puts "Clock trunks: $count clk_tx sinks on the $group tap"
}

# Keep the trunk cells as placed here and their supplies joined
foreach inst $::clock_trunk_cells {
  $inst setDoNotTouch 1
}
global_connect
detailed_placement
puts "Clock trunks: [llength $::clock_trunk_cells] trunk cells placed"
