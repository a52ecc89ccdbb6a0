# Hold ECO on the routed top: ends and candidate cells at FF

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A cell can move to the slower of the flavours that the flow uses, with the
# same footprint and pins
set slower {SL L L R}
set margin $::env(ECO_HOLD_MARGIN)
set stream [open $::env(ECO_CANDIDATES) w]
set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
puts "hold_eco: [llength $paths] ends under $margin ps of hold at FF"
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [format %.2f [get_property $path slack]]

  # Cells of the path from the end back to the start
  set candidates {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
      continue
    }
    if {[get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
      continue
    }
    set twin $stem[dict get $slower $flavor]
    if {[llength [get_lib_cells -quiet */$twin]] > 0} {
      lappend candidates [list [get_full_name $cell] [get_full_name $pin] $twin]
    }
  }
  puts "hold_eco: $endpoint $slack ps, [llength $candidates] candidate cells"
  puts $stream [list $endpoint $slack $candidates]
}
close $stream
