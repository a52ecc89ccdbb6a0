# Flow checks of a level
#
# Usage: tclsh scripts/check_flow.tcl LEVEL REPORT... (PENDING_FILE overrides
# tb/pending). Each REPORT is a stage report of one corner, written by
# flow/scripts/stage_report.tcl as lines of "KIND ITEM VALUES".
#
# A miss that tb/pending lists does not fail the check. The project's
# own rows have keys of the form flow:LEVEL:CHECK or flow:LEVEL:CHECK:ITEM,
# where LEVEL and ITEM may hold * and ?:
#
#   flow:usb4_tx:setup:clk_tx                 setup slack of a clock, any corner
#   flow:usb4_tx_slice:hold:div4              hold slack of a clock
#   flow:usb4_tx:unconstrained:*/SE           endpoints that nothing constrains
#   flow:usb4_tx:unmatched:scan_en            constraints that match nothing
#   flow:usb4_tx:macro:u_slice3               illegal macros
#   flow:usb4_tx:supply:VDD                   supply pins or grids not joined
#   flow:usb4_tx:unrouted:*                   nets without wires after routing
#   flow:usb4_tx:drc                          router violations
#
# A row of this level that covers no miss fails too, so that it is removed.

set level [lindex $argv 0]
set reports [lrange $argv 1 end]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "tb/pending"}]
set passed 0
set failed 0

proc result {verdict name detail} {
  global passed failed
  if {$verdict eq "FAIL"} {
    incr failed
  } else {
    incr passed
  }
  puts "$verdict $name: $detail"
}

# Rows of this level in the pending list
set rows {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^flow:([^:\s]+):([^:\s]+)(?::(\S+))?\s*(.*)$} $line -> row_level check item reason] \
      && [string match $row_level $level]} {
      lappend rows [list $check [expr {$item eq "" ? "*" : $item}] $reason]
    }
  }
  close $file
}
set used {}
puts "check_flow: $level, [llength $reports] reports, [llength $rows] pending rows in $pending_file"

# Pending row that covers a miss, or empty
proc covering {check item} {
  global rows used
  set index 0
  foreach row $rows {
    lassign $row row_check row_item reason
    if {$row_check eq $check && [string match $row_item $item]} {
      dict set used $index 1
      return $reason
    }
    incr index
  }
  return ""
}

# Gather the misses of every report, each item once over the corners
set misses {}
proc miss {kind item detail} {
  global misses
  if {![dict exists $misses [list $kind $item]]} {
    dict set misses [list $kind $item] $detail
  }
}
if {[llength $reports] == 0} {
  result FAIL report "no stage report given"
}
foreach path $reports {
  if {![file exists $path]} {
    result FAIL report "$path is missing"
    continue
  }
  puts "check_flow: reading $path"
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set stage ""
  set corner ""
  set checked {}
  set drc ""
  foreach line $lines {
    set fields [regexp -inline -all {\S+} $line]
    set values [lassign $fields kind item]
    switch -- $kind {
      stage {
        set stage $item
      }
      corner {
        set corner $item
      }
      checked {
        lappend checked $item
      }
      setup -
      hold {
        set slack [lindex $values 0]
        if {$slack < 0} {
          miss $kind $item "$slack ps at the $corner corner, $stage"
        }
      }
      unconstrained -
      unrouted {
        miss $kind $item "$stage, $corner corner"
      }
      unmatched {
        set name [expr {[regexp {'([^']+)'} $line -> quoted] ? $quoted : $item}]
        miss unmatched $name [join [lrange $fields 1 end]]
      }
      macro -
      supply {
        miss $kind $item [join $values]
      }
      drc {
        set drc $item
        if {$item > 0} {
          miss drc $item "$item violations, $stage"
        }
      }
    }
  }

  # A check that did not run fails
  set needed {timing macros supply}
  if {[scan $stage %d number] == 1 && $number >= 5} {
    lappend needed routing
    if {$drc eq ""} {
      result FAIL report "$path has no router violation count"
    }
  }
  foreach name $needed {
    if {$name ni $checked} {
      result FAIL report "$path: the $name checks did not run"
    }
  }
}

# Judge each kind of check, listing at most a few items of each
foreach check {setup hold unconstrained unmatched macro supply unrouted drc} {
  set open 0
  set covered 0
  set examples {}
  set reasons {}
  dict for {key detail} $misses {
    lassign $key kind item
    if {$kind ne $check} {
      continue
    }
    set reason [covering $check $item]
    if {$reason eq ""} {
      incr open
      if {[llength $examples] < 5} {
        lappend examples "$item ($detail)"
      }
    } else {
      incr covered
      if {$reason ni $reasons} {
        lappend reasons $reason
      }
    }
  }
  if {$open > 0} {
    result FAIL $check "$open open: [join $examples {; }]"
  }
  if {$covered > 0} {
    result PENDING $check "$covered listed: [join $reasons {; }]"
  }
  if {$open == 0 && $covered == 0} {
    result PASS $check "no miss"
  }
}

# Rows that cover nothing must go
set index 0
foreach row $rows {
  if {![dict exists $used $index]} {
    result FAIL pending "flow:$level:[lindex $row 0]:[lindex $row 1] covers no miss; remove the row"
  }
  incr index
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
