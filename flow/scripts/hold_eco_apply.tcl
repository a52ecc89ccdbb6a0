# Hold ECO on the routed top: swaps checked for setup at SS

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Swap the first candidate of each end, from the end back, after which the
# worst setup path through it keeps ECO_SETUP_MARGIN ps at SS; a swap that
# leaves less is taken back. A swap keeps the cell's footprint and pins, so
# no wire moves.
set margin $::env(ECO_SETUP_MARGIN)
set stream [open $::env(ECO_CANDIDATES)]
set swaps 0
set misses 0
while {[gets $stream line] >= 0} {
  lassign $line endpoint slack candidates
  set done 0
  foreach candidate $candidates {
    lassign $candidate cell_name pin_name twin
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    if {$master eq $twin} {
      set done 1
      break
    }
    replace_cell $cell $twin
    set setup ""
    foreach path [find_timing_paths -through [get_pins $pin_name] -path_delay max -group_path_count 1] {
      set setup [get_property $path slack]
    }
    if {$setup eq "" || $setup < $margin} {
      replace_cell $cell $master
      continue
    }
    puts "hold_eco: $endpoint hold $slack ps at FF: $cell_name $master -> $twin, setup through it [format %.1f $setup] ps at SS after"
    incr swaps
    set done 1
    break
  }
  if {!$done} {
    puts "hold_eco: $endpoint hold $slack ps at FF: no swap keeps $margin ps of setup"
    incr misses
  }
}
close $stream

# Worst setup at SS after the swaps
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts "hold_eco: worst setup at SS after the swaps [format %.1f $worst] ps"
puts "hold_eco: $swaps cells swapped, $misses ends without a swap"
write_db $::env(ECO_ODB)
