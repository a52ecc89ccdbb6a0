# Latency and lane alignment of the routed block

set bench_log $::env(LATENCY_LOG)
set clock_files $::env(LATENCY_CLOCKS)
set limit_ns [expr {[info exists ::env(LATENCY_LIMIT_NS)] ? $::env(LATENCY_LIMIT_NS) : 23.0}]
set align_limit [expr {[info exists ::env(ALIGN_LIMIT_WORDS)] ? $::env(ALIGN_LIMIT_WORDS) : 1}]
puts "report_latency: simulation figures from the bench log $bench_log, at ideal clocks"
puts "report_latency: clock arrivals and clock-to-output from the routed database, $clock_files"
puts "report_latency: limits $limit_ns ns of latency, $align_limit PHY word of alignment"

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "report_latency: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Slots of each map for two and three lanes, as the lane map defines them
set map_slots {0 {0 1 2} 1 {1 0 3}}

# Read the bench's latency run
if {![file exists $bench_log]} {
  check bench 0 "no log of the latency run at $bench_log"
  finish
}
set stream [open $bench_log]
set text [read $stream]
close $stream
set verdict [lindex [regexp -all -inline -line {^BENCH (PASS|FAIL)} $text] end]
set test ""
regexp -line {^usb4_tx_tb: test (\S+), seed \d+, clk_tx ([0-9.]+) ns} $text -> test period_ns
check bench [expr {$test eq "latency" && $verdict eq "PASS"}] "run '$test' of the bench ends in BENCH [expr {$verdict eq "" ? "without a verdict" : $verdict}]"
if {$test ne "latency"} {
  finish
}
set bench {}
foreach {line port lanes map} [regexp -all -inline -line {^port (\d+): (\d+) lanes, map (\d+) from frame slot} $text] {
  dict set bench $port lanes $lanes
  dict set bench $port map $map
}
foreach {line port words latency words_apart} [regexp -all -inline -line \
  {^port (\d+): (\d+) words timed, longest lone latency ([0-9.]+) ns, .*alignment (\d+) words} $text] {
  dict set bench $port words $words
  dict set bench $port latency $latency
  dict set bench $port aligned $words_apart
}
set ports [lsort -integer [dict keys $bench]]
set complete [expr {[llength $ports] > 0}]
foreach port $ports {
  foreach key {lanes map latency aligned} {
    if {![dict exists $bench $port $key]} {
      set complete 0
    }
  }
}
check bench_figures $complete "latency, alignment and lane map of ports [join $ports {, }] read from the log"
if {!$complete} {
  finish
}

# Read the routed arrivals of each corner
set corners {}
foreach file $clock_files {
  if {![file exists $file]} {
    check arrivals 0 "no routed clock arrivals at $file"
    continue
  }
  set stream [open $file]
  set corner ""
  foreach line [split [read $stream] "\n"] {
    set words [split $line]
    switch -- [lindex $words 0] {
      corner {
        set corner [lindex $words 1]
        lappend corners $corner
      }
      div4_period -
      clk_tx_period {
        dict set routed $corner [lindex $words 0] [lindex $words 1]
      }
      transport -
      lane {
        dict set routed $corner [lindex $words 0] [lindex $words 1] [lrange $words 2 end]
      }
    }
  }
  close $stream
}
if {[llength $corners] == 0} {
  finish
}

# Simulated figures by port
puts [format "%-6s %6s %5s %10s %11s %12s" port lanes map latency_ns clk_tx_cycles align_words]
foreach port $ports {
  set latency [dict get $bench $port latency]
  puts [format "%-6s %6d %5d %10.2f %11.1f %12d" $port [dict get $bench $port lanes] [dict get $bench $port map] \
    $latency [expr {$latency / $period_ns}] [dict get $bench $port aligned]]
}

# Latency of each active lane: the simulated figure, plus the PHY word's
# late presentation at the pins, less the early clk_tx edge at the register
# that samples the transport word
puts [format "%-6s %-6s %5s %5s %11s %11s %10s %11s %11s" corner port slot lane clk_tx_ps div4_ps output_ps present_ps latency_ns]
foreach corner $corners {
  set word_ps [dict get $routed $corner div4_period]
  set lane_count [dict size [dict get $routed $corner lane]]
  set slots_per_port [expr {$lane_count / [dict size [dict get $routed $corner transport]]}]
  foreach port $ports {
    set transport [dict get $routed $corner transport $port]
    set sample_ps [dict get $transport clock_early]
    set slots [lrange [dict get $map_slots [dict get $bench $port map]] 0 [dict get $bench $port lanes]-1]
    set worst 0
    set early {}
    set late {}
    foreach slot $slots {
      set lane [expr {$slots_per_port * $port + $slot}]
      set figures [dict get $routed $corner lane $lane]
      set present [dict get $figures present_late]
      set latency [expr {[dict get $bench $port latency] + ($present - $sample_ps) / 1000.0}]
      set worst [expr {max($worst, $latency)}]
      lappend early [dict get $figures present_early]
      lappend late $present
      puts [format "%-6s %-6s %5d %5d %11.1f %11.1f %10.1f %11.1f %11.2f" $corner $port $slot $lane $sample_ps \
        [dict get $figures clock_late] [dict get $figures output_late] $present $latency]
    }
    check "latency port$port $corner" [expr {$worst <= $limit_ns}] \
      [format "%.2f ns, %.2f ns simulated and %+.0f ps of routed clocks and outputs, limit %.1f ns" $worst \
        [dict get $bench $port latency] [expr {($worst - [dict get $bench $port latency]) * 1000}] $limit_ns]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    check "presentation port$port $corner" [expr {$spread < $word_ps}] \
      [format "slots %s present one PHY word within %.1f ps, early against late (late alone %.1f ps), one PHY word is %.1f ps" \
        [join $slots ,] $spread $late_spread $word_ps]
  }
}

# Alignment in PHY words, from the simulation
foreach port $ports {
  set apart [dict get $bench $port aligned]
  check "alignment port$port" [expr {$apart <= $align_limit}] \
    "the first bytes of a transport word lie at most $apart PHY word index apart on the active lanes, limit $align_limit"
}

finish
