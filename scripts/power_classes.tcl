# Power classes of a routed level

# Read the layout that the sign-off command wrote
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Clock sources: the cells where the top's generated clocks are defined,
# walked first since the test multiplexers also pass clk_tx, and the level's
# clock ports
set starts {}
array set network {}
foreach item [split $::env(POWER_CLOCK_CELLS)] {
  lassign [split $item =] name clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "power_classes: no clock cell $name"
    exit 1
  }
  set network($name) $clock
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend starts [$output getNet] $clock
    }
  }
}
foreach name [split $::env(POWER_CLOCK_PORTS)] {
  lassign [split $name =] port clock
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "power_classes: no clock port $port"
    exit 1
  }
  lappend starts [$bterm getNet] $clock
}

# Walk each clock's nets through every cell that is neither a register nor
# a macro; those cells make up the clock network
proc is_leaf {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}
array set seen {}
foreach {net clock} $starts {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists seen($clock,[$net getName])]} {
      continue
    }
    set seen($clock,[$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_leaf [$inst getMaster]]} {
        continue
      }
      if {![info exists network([$inst getName])]} {
        set network([$inst getName]) $clock
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Write one class for every instance
set table [open $::env(POWER_CLASSES) w]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[info exists network($name)]} {
    set class "clock_$network($name)"
  } elseif {[$master isBlock]} {
    set class [$master getName]
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set class registers
  } else {
    set class data
  }
  puts $table "[string map {\\ {}} $name]\t$class"
  dict incr counts $class
}
close $table
dict for {class count} $counts {
  puts "power_classes: $count instances in $class"
}
