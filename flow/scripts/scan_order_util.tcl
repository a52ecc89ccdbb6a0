# Scan order procedures

# A chain is read back from the netlist that the first stitch made, from its
# input port to its output port, so that it keeps its ports and population.
# Its elements are then ordered by clock leaf (the net that drives their
# clock pin): the leaves along a serpentine of their centres, and the flops
# of one leaf by placement, each time the nearest to the last one taken.

source [file join [file dirname [info script]] scan_util.tcl]

# Output pin of a chain element for its chain input pin, or "" if the pin is
# no chain input
proc scan_chain_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set outputs {scan_in scan_out scan_ring_in scan_ring_out}
    return [expr {[dict exists $outputs $pin] ? [dict get $outputs $pin] : ""}]
  }
  set name [$master getName]
  if {[string match SDFH* $name] && $pin eq "SI"} {
    return QN
  }
  if {[string match DLLx1_* $name] && $pin eq "D" && [string match scan_lockup* [$inst getName]]} {
    return Q
  }
  return ""
}

# A buffer or an inverter that the flow's repairs may have put on a chain
# net; repair puts inverters there in pairs
proc scan_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUFx|HB[1-4]x|INVx)} [$master getName]]}]
}

proc scan_is_inverter {inst} {
  return [string match INVx* [[$inst getMaster] getName]]
}

# The chain input pins and the output port reached from a net, looking
# through buffers and inverters: a list of iterms, and the port name if it
# is reached. Either one reached through an odd number of inverters is an
# error, since the chain's first stitch joined them directly.
proc scan_reached {net out_port {depth 0} {parity 0}} {
  set found {}
  set port ""
  if {$depth > 16} {
    return [list $found $port]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port && [$bterm getIoType] eq "OUTPUT"} {
      if {$parity} {
        error "scan trace: $out_port is reached through an odd number of inverters"
      }
      set port $out_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_chain_output $iterm] ne ""} {
      if {$parity} {
        error "scan trace: [$inst getName] is reached through an odd number of inverters"
      }
      lappend found $iterm
    } elseif {[scan_is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [scan_reached [$output getNet] $out_port [expr {$depth + 1}] \
          [expr {$parity ^ [scan_is_inverter $inst]}]] more more_port
        lappend found {*}$more
        if {$more_port ne ""} {
          set port $more_port
        }
      }
    }
  }
  return [list $found $port]
}

# Elements of the chain from an input port to an output port, in order:
# each {inst in_pin out_pin}. Fails unless the trace is a single path.
proc scan_trace {block in_port out_port} {
  set net [scan_port_net $block $in_port]
  set elements {}
  set seen {}
  while {1} {
    lassign [scan_reached $net $out_port] found port
    if {[llength $found] == 0 && $port eq $out_port} {
      return $elements
    }
    if {[llength $found] != 1 || $port ne ""} {
      error "scan trace: $in_port to $out_port branches or stops after [llength $elements] elements at net [$net getName]"
    }
    set iterm [lindex $found 0]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "scan trace: $in_port to $out_port loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    set out_pin [scan_chain_output $iterm]
    lappend elements [list $inst [[$iterm getMTerm] getName] $out_pin]
    set net [[$inst findITerm $out_pin] getNet]
    if {$net eq "NULL"} {
      error "scan trace: [$inst getName]/$out_pin is open"
    }
  }
}

# The pin that the chain's last element drives toward the output port: the
# port itself, or the input of the earliest buffer on the path that serves
# only that path and carries the port's value (an even number of inverters)
proc scan_end_sink {block out_port} {
  set bterm [$block findBTerm $out_port]
  set sink $bterm
  set candidate $bterm
  set parity 0
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set sink [$inst findITerm A]
    set parity [expr {$parity ^ [scan_is_inverter $inst]}]
    if {!$parity} {
      set candidate $sink
    }
    set net [$sink getNet]
  }
  return $candidate
}

# Remove buffers left without loads once chain pins left their nets
proc scan_sweep_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Clock leaf of an element: the net on its clock pin
proc scan_leaf {element} {
  set inst [lindex $element 0]
  foreach pin {CLK clk_div2 clk_ring} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  error "scan order: [$inst getName] has no clock net"
}

# Order elements by clock leaf from an entry point: the leaves along a
# serpentine of their centres over a number of columns, starting in the
# column and at the edge nearest the entry, and inside each leaf the nearest
# element each time. Returns the ordered elements.
proc scan_leaf_order {elements columns entry_x entry_y} {
  if {[llength $elements] == 0} {
    return {}
  }
  set leaves [dict create]
  foreach element $elements {
    dict lappend leaves [scan_leaf $element] $element
  }
  # Leaf centres
  set centres {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    foreach element $members {
      lassign [scan_centre [lindex $element 0]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    lappend centres [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set xs [lmap item $centres {lindex $item 1}]
  set ys [lmap item $centres {lindex $item 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, min($columns, [llength $centres]))}]
  set width [expr {max(1e-3, $right - $left) / $columns}]
  # Walk the columns from the side of the entry, starting at its edge
  set east_first [expr {abs($entry_x - $right) < abs($entry_x - $left)}]
  set north_first [expr {abs($entry_y - $top) < abs($entry_y - $bottom)}]
  set keyed {}
  foreach item $centres {
    lassign $item leaf x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set rank [expr {$east_first ? $columns - 1 - $column : $column}]
    set upward [expr {($rank % 2 == 0) != $north_first}]
    lappend keyed [list $rank [expr {$upward ? $y : -$y}] $leaf]
  }
  set order {}
  set cx $entry_x
  set cy $entry_y
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set rest [dict get $leaves [lindex $item 2]]
    while {[llength $rest] > 0} {
      set best 0
      set best_distance ""
      for {set k 0} {$k < [llength $rest]} {incr k} {
        lassign [scan_centre [lindex $rest $k 0]] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set element [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $element
      lassign [scan_centre [lindex $element 0]] cx cy
    }
  }
  return $order
}

# Move the last element that may end a segment or chain to its end; a
# synchronizer's flop then hands over only to a flop of its own clock
proc scan_fix_segment_end {elements} {
  for {set i [expr {[llength $elements] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $elements $i 0]
    if {[[$inst getMaster] isBlock] || [scan_may_end $inst]} {
      set last [lindex $elements $i]
      return [concat [lreplace $elements $i $i] [list $last]]
    }
  }
  error "scan order: no element may end the segment"
}

# Move a pin to a net. The flow keeps the divider's registers and some
# clock nets whole (dont_touch); their scan pins move all the same, and the
# mark is put back.
proc scan_reconnect {pin net} {
  set inst ""
  if {![catch {$pin getInst} found]} {
    set inst $found
  }
  set kept_inst [expr {$inst ne "" && [$inst isDoNotTouch]}]
  set old [$pin getNet]
  set kept_nets {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend kept_nets $other
    }
  }
  if {$kept_inst} {
    $inst setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  if {$kept_inst} {
    $inst setDoNotTouch 1
  }
  foreach other $kept_nets {
    $other setDoNotTouch 1
  }
}

# Connect a chain in a new order. The first element takes the net that fed
# the old first element, each next one the output net of the one before, and
# the pin toward the output port the last element's output. Buffers that
# served only the old chain pins are removed. Returns the number removed.
proc scan_restitch {block old new out_port} {
  set kept {}
  foreach element $new {
    set name [[lindex $element 0] getName]
    if {![string match scan_lockup_leaf* $name]} {
      lappend kept $name
    }
  }
  if {[lsort [lmap e $old {[lindex $e 0] getName}]] ne [lsort $kept]} {
    error "scan restitch: the new order of $out_port's chain changes its population"
  }
  set end_sink [scan_end_sink $block $out_port]
  set first [[lindex $old 0 0] findITerm [lindex $old 0 1]]
  set net [$first getNet]
  set dropped {}
  foreach element $new {
    lassign $element inst in_pin out_pin
    set pin [$inst findITerm $in_pin]
    set old_net [$pin getNet]
    scan_reconnect $pin $net
    if {$old_net ne "NULL" && $old_net ne $net} {
      lappend dropped $old_net
    }
    set net [scan_output_net $block [$inst findITerm $out_pin] "[$inst getName]_scan_out"]
  }
  # Last element to the port, through the port's own buffers
  set old_net [$end_sink getNet]
  if {$old_net ne "NULL" && $old_net ne $net} {
    lappend dropped $old_net
  }
  scan_reconnect $end_sink $net
  set removed 0
  foreach old_net [lsort -unique $dropped] {
    if {![catch {$old_net getName}]} {
      incr removed [scan_sweep_buffers $old_net]
    }
  }
  return $removed
}

# Clock arrival at an element's clock pin, late, in ps, as the session's
# constraints and parasitics give it
proc scan_clock_arrival {element} {
  set inst [lindex $element 0]
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "" || $pin eq "NULL"} {
    error "scan order: no clock pin on [$inst getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# Centre of a port's pin in microns
proc scan_port_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan order: no port $name"
  }
  set box [$bterm getBBox]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Number of hops of a chain between elements on different clock leaves
proc scan_leaf_changes {elements} {
  set changes 0
  set previous ""
  foreach element $elements {
    set leaf [scan_leaf $element]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}
