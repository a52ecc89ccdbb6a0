# Hold ECO on the routed top: delay buffers on a branch of a short path

# The threshold swaps of the first rounds run out on a path whose cells are
# all at the slowest flavour. Such an end gets a chain of buffers in front of
# one input pin of its path, where the net branches, so that the longer
# paths through the other loads of that net keep their setup. The ends and
# their pins are found at FF, and each chain's setup is checked at SS, each
# in a session of its own (ECO_INSERT_STEP); hold_eco_route.tcl then builds
# the chains and routes them.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_HOLD_MARGIN)

# Find: ends under the margin, with the input pins of their path whose net
# drives other loads too, from the end back
if {$::env(ECO_INSERT_STEP) eq "find"} {
  set stream [open $::env(ECO_CANDIDATES) w]
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  puts "hold_eco_insert: [llength $paths] ends under $margin ps of hold at FF"
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set pins {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
        lappend pins [get_full_name $pin]
      }
    }
    puts [format "hold_eco_insert: %s %.2f ps, %d branch pins" $endpoint $slack [llength $pins]]
    puts $stream [list $endpoint $slack $pins]
  }
  close $stream
  exit
}

# Choose: the chain goes before the first branch pin whose worst setup path
# keeps ECO_SETUP_MARGIN ps at SS once the chain's own delay is added
set setup_margin $::env(ECO_SETUP_MARGIN)
set stream [open $::env(ECO_CANDIDATES)]
set chosen [open $::env(ECO_INSERTIONS) w]
set misses 0
while {[gets $stream line] >= 0} {
  lassign $line endpoint slack pins
  set count [expr {max(1, int(ceil(($margin - $slack) / $::env(ECO_BUFFER_FAST_PS))))}]
  set done 0
  foreach pin_name $pins {
    set setup ""
    foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay max -group_path_count 1] {
      set setup [get_property $path slack]
    }
    if {$setup eq ""} {
      continue
    }
    set after [expr {$setup - $count * $::env(ECO_BUFFER_SLOW_PS)}]
    if {$after >= $setup_margin} {
      puts [format "hold_eco_insert: %s hold %.2f ps at FF: %d buffers before %s, setup through it about %.1f ps at SS after" \
        $endpoint $slack $count $pin_name $after]
      puts $chosen [list $pin_name $count]
      set done 1
      break
    }
  }
  if {!$done} {
    puts [format "hold_eco_insert: %s hold %.2f ps at FF: no branch keeps %s ps of setup" $endpoint $slack $setup_margin]
    incr misses
  }
}
close $stream
close $chosen
puts "hold_eco_insert: $misses ends without a chain"
