# Timing of a saved stage at the slow corner

read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

# Worst setup and hold slack by capturing clock
puts [format "%-12s %10s %10s %10s %8s" clock wns_ns tns_ns hold_ns endpoints]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set wns ""
  set tns 0.0
  set hold ""
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
    incr count
  }
  foreach path [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] {
    set hold [get_property $path slack]
  }
  set show [list $wns [expr {$count ? $tns : ""}] $hold]
  set fields {}
  foreach value $show {
    if {$value eq ""} {
      lappend fields -
    } else {
      lappend fields [format %.3f [expr {$value / 1000.0}]]
    }
  }
  puts [format "%-12s %10s %10s %10s %8d" $clock {*}$fields $count]
}

# Worst paths
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
check_setup
report_design_area
