# Static IR drop of a routed level at the specification's SRAM power
#
# The specification counts 4 mW per SRAM in its IR-drop target (3% per rail,
# shared out as 2% at the top and 1% in the slice). This report solves each
# supply net of the routed DEF with OpenROAD's power-grid solver, with:
#   - each standard cell's power from the workload power of the level
#     (IR_POWER: a table of instance, cell, ..., total power in W),
#   - each cell named in IR_MACRO_MW at that power in mW, in place of its
#     own (the SRAM at the specification's 4 mW),
#   - each cell named in IR_BLOCK_POWER at the summed power of a table of its
#     own (a hardened block at its own level's workload power),
#   - the sheet and via resistances of the platform's RC script (IR_RC),
#     where a layer missing from it takes the one below it of its kind,
#   - the feed points of the bump file (IR_SOURCES), or with IR_SOURCES empty
#     the level's own supply pins on their highest layer.
# Every PASS or FAIL line names its figure; the session exits 1 on a FAIL and
# on anything it can't read.
#
# With IR_BELOW (the report of a level below) and IR_TOTAL_LIMIT_PCT, each
# net's drop is added to that level's, since the drops of the levels add, and
# the sum is judged against the specification's whole limit.
#
# Environment: IR_LEVEL, IR_DEF, IR_LEFS, IR_RC, IR_POWER, IR_MACRO_MW
# ("CELL=MW ..."), IR_BLOCK_POWER ("CELL=TABLE ..."), IR_SOURCES, IR_VOLTS,
# IR_LIMIT_PCT, IR_OUT (folder of the voltage files), IR_BELOW,
# IR_TOTAL_LIMIT_PCT.

proc fail_run {text} {
  puts "ERROR report_ir: $text"
  exit 1
}

foreach key {IR_LEVEL IR_DEF IR_LEFS IR_RC IR_POWER IR_VOLTS IR_LIMIT_PCT IR_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail_run "$key is not set"
  }
}
foreach key {IR_MACRO_MW IR_BLOCK_POWER IR_SOURCES IR_BELOW IR_TOTAL_LIMIT_PCT} {
  if {![info exists ::env($key)]} {
    set ::env($key) ""
  }
}
foreach file [concat $::env(IR_DEF) $::env(IR_LEFS) $::env(IR_RC) $::env(IR_POWER)] {
  if {![file readable $file]} {
    fail_run "$file can't be read"
  }
}
set level $::env(IR_LEVEL)
set volts [expr {double($::env(IR_VOLTS))}]
set limit_pct [expr {double($::env(IR_LIMIT_PCT))}]
file mkdir $::env(IR_OUT)

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Resistances: set_layer_rc gives kOhm per um of a wire of the layer's
# default width, or kOhm per cut of a via layer. The solver takes Ohm per
# square and Ohm per cut.
set rc_ohms {}
set stream [open $::env(IR_RC)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      fail_run "the RC script names layer $name, which the technology lacks"
    }
    set width [expr {[$layer getWidth] / $units}]
    dict set rc_ohms $name [expr {$value * 1000.0 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set rc_ohms $name [expr {$value * 1000.0}]
  }
}
close $stream
if {[dict size $rc_ohms] == 0} {
  fail_run "no set_layer_rc line in $::env(IR_RC)"
}
set last_routing ""
set last_cut ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type ne "ROUTING" && $type ne "CUT"} {
    continue
  }
  if {[dict exists $rc_ohms $name]} {
    set ohms [dict get $rc_ohms $name]
    set from "RC script"
  } else {
    set below [expr {$type eq "ROUTING" ? $last_routing : $last_cut}]
    if {$below eq ""} {
      # A layer below every layer of the script, such as the contact layer,
      # joins the cell's own pins and is left at no resistance
      set ohms 0.0
      set from "none below it in the RC script"
    } else {
      set ohms [dict get $rc_ohms $below]
      set from "taken from $below"
    }
    dict set rc_ohms $name $ohms
  }
  $layer setResistance $ohms
  if {$type eq "ROUTING"} {
    set last_routing $name
  } else {
    set last_cut $name
  }
  puts [format "INFO resistance %s: %.3f Ohm (%s)" $name $ohms $from]
}

# Power of each instance, in W
proc read_power_table {path} {
  set powers {}
  set stream [open $path]
  set header [split [gets $stream] "\t"]
  set column [lsearch -exact $header total_w]
  if {[lindex $header 0] ne "instance" || $column < 0} {
    fail_run "$path has no instance and total_w columns"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    set value [lindex $fields $column]
    if {![string is double -strict $value] || $value < 0} {
      fail_run "$path line $number has no power: $line"
    }
    dict set powers [lindex $fields 0] [list [lindex $fields 1] $value]
  }
  close $stream
  if {[dict size $powers] == 0} {
    fail_run "$path has no instance"
  }
  return $powers
}
set powers [read_power_table $::env(IR_POWER)]

set cell_mw {}
foreach item $::env(IR_MACRO_MW) {
  if {![regexp {^([^=]+)=([0-9.eE+-]+)$} $item -> cell mw] || ![string is double -strict $mw]} {
    fail_run "IR_MACRO_MW item $item is not CELL=MW"
  }
  dict set cell_mw $cell $mw
}
foreach item $::env(IR_BLOCK_POWER) {
  if {![regexp {^([^=]+)=(.+)$} $item -> cell table]} {
    fail_run "IR_BLOCK_POWER item $item is not CELL=TABLE"
  }
  if {![file readable $table]} {
    fail_run "$table can't be read"
  }
  set sum 0.0
  dict for {name entry} [read_power_table $table] {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  dict set cell_mw $cell [expr {$sum * 1000.0}]
  puts [format "INFO block %s: %.3f mW, the sum of %s" $cell [expr {$sum * 1000.0}] $table]
}

# Instances of the DEF against the table: every instance with a supply pin
# gets a power; a cell with a table entry or a set power and no entry is an
# error, except fill and tap cells, which draw none.
set total_w 0.0
set set_count 0
set missing {}
set class_w {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $cell_mw $master]} {
    set watts [expr {[dict get $cell_mw $master] / 1000.0}]
    set class $master
  } elseif {[dict exists $powers $name]} {
    set entry [dict get $powers $name]
    if {[lindex $entry 0] ne $master} {
      fail_run "instance $name is $master in the DEF and [lindex $entry 0] in the power table"
    }
    set watts [lindex $entry 1]
    set class "standard cells"
  } elseif {[regexp {^(FILLER|TAP|DECAP)} $master]} {
    set watts 0.0
    set class "standard cells"
  } else {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr set_count
  set total_w [expr {$total_w + $watts}]
  dict incr class_count $class
  if {![dict exists $class_w $class]} {
    dict set class_w $class 0.0
  }
  dict set class_w $class [expr {[dict get $class_w $class] + $watts}]
}
if {[llength $missing] > 0} {
  fail_run "[llength $missing] instances have no power, among them [lrange $missing 0 4]"
}
dict for {class watts} $class_w {
  puts [format "INFO power %s: %d instances, %.3f mW" $class [dict get $class_count $class] [expr {$watts * 1000.0}]]
}
puts [format "INFO power total: %.3f mW over %d instances" [expr {$total_w * 1000.0}] $set_count]

# Feed points of the bump file: the M9 strap under each point, one strap
# width square, becomes a pin of the net, and the net's own pins become plain
# wires, so that only the bumps feed it
proc read_sources {path} {
  set sources {}
  set net ""
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\w+)\s*=\s*\[\s*$} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
      if {$net eq ""} {
        fail_run "$path: a feed point outside a net's list: $line"
      }
      dict lappend sources $net [list $layer $x $y]
    } elseif {[regexp {^\s*\]\s*$} $line]} {
      set net ""
    }
  }
  close $stream
  return $sources
}

proc strap_under {net layer x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return ""
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  fail_run "the DEF has no supply net"
}

if {$::env(IR_SOURCES) ne ""} {
  set sources [read_sources $::env(IR_SOURCES)]
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $sources $name]} {
      fail_run "$::env(IR_SOURCES) has no feed point of $name"
    }
    set points [dict get $sources $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ${name}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    foreach point $points {
      lassign $point layer_name x y
      set layer [$tech findLayer $layer_name]
      set px [expr {round($x * $units)}]
      set py [expr {round($y * $units)}]
      set strap [strap_under $net $layer_name $px $py]
      if {$strap eq ""} {
        fail_run "feed point ($x, $y) of $name is on no $layer_name strap of the net"
      }
      lassign $strap x0 y0 x1 y1
      set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
      odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "INFO sources $name: [llength $points] feed points of $::env(IR_SOURCES)"
  }
} else {
  foreach net $nets {
    set count 0
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        incr count [llength [$pin getBoxes]]
      }
    }
    if {$count == 0} {
      fail_run "[$net getName] has no pin and no feed point"
    }
    puts "INFO sources [$net getName]: its $count pin shapes"
  }
}

foreach net $nets {
  set name [$net getName]
  set_pdnsim_net_voltage -net $name -voltage [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
}

# Solve each net and read the worst node of its voltage file
set failed 0
set drops {}
foreach net $nets {
  set name [$net getName]
  set file [file join $::env(IR_OUT) $level.$name.voltage.csv]
  file delete $file
  analyze_power_grid -net $name -voltage_file $file
  if {![file readable $file]} {
    fail_run "the solver wrote no voltage file for $name"
  }
  set supply [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
  set worst -1.0
  set where ""
  set nodes 0
  set stream [open $file]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ","]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      fail_run "$file has a line without a voltage: $line"
    }
    incr nodes
    set drop [expr {abs($supply - $value)}]
    if {$drop > $worst} {
      set worst $drop
      set where [join [lrange $fields 0 end-1] ","]
    }
  }
  close $stream
  if {$nodes == 0} {
    fail_run "$file has no node"
  }
  set pct [expr {100.0 * $worst / $volts}]
  dict set drops $name $pct
  set text [format "%s %.3f mV (%.2f%% of %.2f V) at %s, limit %.1f%%, %d nodes" \
    $name [expr {$worst * 1000.0}] $pct $volts $where $limit_pct $nodes]
  if {$pct <= $limit_pct} {
    puts "PASS ir_drop $text"
  } else {
    puts "FAIL ir_drop $text"
    set failed 1
  }
}

set worst_pct 0.0
dict for {name pct} $drops {
  set worst_pct [expr {max($worst_pct, $pct)}]
}
puts [format "report_ir: %s worst %.2f%% against %.1f%%" $level $worst_pct $limit_pct]

# The drops of the level below, added net by net
if {$::env(IR_BELOW) ne ""} {
  if {$::env(IR_TOTAL_LIMIT_PCT) eq "" || ![string is double -strict $::env(IR_TOTAL_LIMIT_PCT)]} {
    fail_run "IR_BELOW is set without a number in IR_TOTAL_LIMIT_PCT"
  }
  if {![file readable $::env(IR_BELOW)]} {
    fail_run "$::env(IR_BELOW) can't be read"
  }
  set below {}
  set stream [open $::env(IR_BELOW)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(PASS|FAIL) ir_drop (\S+) \S+ mV \(([0-9.]+)% of} $line -> verdict name pct]} {
      dict set below $name $pct
    }
  }
  close $stream
  if {![regexp {report_ir: (\S+) worst} [read [open $::env(IR_BELOW)]] -> below_level]} {
    fail_run "$::env(IR_BELOW) has no closing line of a finished report"
  }
  dict for {name pct} $drops {
    if {![dict exists $below $name]} {
      fail_run "$::env(IR_BELOW) has no drop of $name"
    }
    set sum [expr {$pct + [dict get $below $name]}]
    set text [format "%s %.2f%% (%s) + %.2f%% (%s) = %.2f%%, limit %.1f%%" \
      $name $pct $level [dict get $below $name] $below_level $sum $::env(IR_TOTAL_LIMIT_PCT)]
    if {$sum <= $::env(IR_TOTAL_LIMIT_PCT)} {
      puts "PASS ir_drop_levels $text"
    } else {
      puts "FAIL ir_drop_levels $text"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
