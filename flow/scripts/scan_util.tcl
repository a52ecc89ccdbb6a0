# Scan chain procedures

# Net of a port, made if the netlist left the port open
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Input port or clock pin that a clock pin traces back to
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set pin_name [[$pin getMTerm] getName]
      if {$pin_name eq "CLK" || $pin_name eq "A" || $next eq "NULL"} {
        set next [$pin getNet]
      }
      if {$pin_name eq "CLK"} {
        break
      }
    }
    set net $next
  }
  return ""
}

# Scan flops of the block, with their clock roots
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst [scan_clock_root [$inst findITerm CLK]]
    }
  }
  return $flops
}

# Centre of an instance in microns
proc scan_centre {inst} {
  set box [$inst getBBox]
  set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Serpentine order over columns from west to east, starting at the south
proc scan_order {insts columns} {
  if {[llength $insts] == 0} {
    return {}
  }
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [scan_centre $inst] 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1e-3, [tcl::mathfunc::max {*}$xs] - $left) / $columns}]
  set keyed {}
  foreach inst $insts {
    lassign [scan_centre $inst] x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A flop of a synchronizer must not end a chain, or the crossing check fails
proc scan_may_end {inst} {
  set name [$inst getName]
  return [expr {![string match -nocase *sync* $name] && ![string match *stage1_q* $name]}]
}

# Move the last flop that may end the chain to its end
proc scan_fix_end {insts} {
  for {set i [expr {[llength $insts] - 1}]} {$i >= 0} {incr i -1} {
    if {[scan_may_end [lindex $insts $i]]} {
      set last [lindex $insts $i]
      return [concat [lreplace $insts $i $i] [list $last]]
    }
  }
  return $insts
}

# Move the flop nearest to a point to the front, and the nearest one that
# may end a chain to the end, so that a chain starts and ends at its pins
proc scan_ends_near {insts x y} {
  set nearest ""
  set last ""
  foreach inst $insts {
    lassign [scan_centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
    if {[scan_may_end $inst] && ($last eq "" || $distance < $last_distance)} {
      set last $inst
      set last_distance $distance
    }
  }
  if {$last eq ""} {
    return $insts
  }
  set middle {}
  foreach inst $insts {
    if {$inst ne $nearest && $inst ne $last} {
      lappend middle $inst
    }
  }
  if {$nearest eq $last} {
    return [concat $middle [list $last]]
  }
  return [concat [list $nearest] $middle [list $last]]
}

# Output net of a chain element, made if the pin is open
proc scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a chain's last net, removing a tie cell that held it
proc scan_drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Free an input pin, removing a tie cell that only it used
proc scan_detach {iterm} {
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $iterm disconnect
  set others {}
  foreach pin [$old getITerms] {
    lappend others $pin
  }
  if {[llength $others] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex $others 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Connect elements from a start net; each element is {inst in_pin out_pin}
proc scan_link {block start elements label} {
  set net $start
  set index 0
  foreach element $elements {
    lassign $element inst in_pin out_pin
    set pin [$inst findITerm $in_pin]
    scan_detach $pin
    $pin connect $net
    set net [scan_output_net $block [$inst findITerm $out_pin] ${label}_$index]
    incr index
  }
  return $net
}

# Chain elements of plain scan flops
proc scan_elements {insts} {
  set elements {}
  foreach inst $insts {
    lappend elements [list $inst SI QN]
  }
  return $elements
}
