# C4 bump feed points of the top

set platform $::env(FLOW_HOME)/platforms/asap7
set config flow/usb4_tx/config.mk
set grid_script flow/scripts/pdn_top.tcl
set output signoff/usb4_tx.bumps.toml

# Bump plan: each rail on a 50 um pitch in both directions
set bump_pitch 50.0
set pad_size 16.0
set edge_clearance 2.0

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Read the straps from a DEF of the top if one is given in BUMP_DEF, with
# the LEF files of its cells and macros in BUMP_LEFS. Without it, replay the
# flow's outline and power grid script on an empty floorplan.
if {[info exists ::env(BUMP_DEF)]} {
  set source_text "the power grid of the routed top"
  puts "bumps: reading $::env(BUMP_DEF)"
  foreach lef $::env(BUMP_LEFS) {
    read_lef $lef
  }
  read_def $::env(BUMP_DEF)
} else {
  set source_text "the outline in $config and the grid of $grid_script"
  puts "bumps: replaying $source_text"
  set text [read [open $config]]
  regexp -line {^export DIE_AREA = (.*)$} $text -> die_area
  regexp -line {^export CORE_AREA = (.*)$} $text -> core_area

  # Make an empty floorplan of that size
  set netlist [file join [pwd] build/sdc/bump_floorplan.v]
  file mkdir [file dirname $netlist]
  set stream [open $netlist w]
  puts $stream "module usb4_tx ();\nendmodule"
  close $stream
  read_verilog $netlist
  link_design usb4_tx
  initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # Replay the grid without the macro grids, which need the macros
  set lines {}
  foreach line [split [string map [list "\\\n" " "] [read [open $grid_script]]] "\n"] {
    if {![regexp -- {-grid (slice|sram)|-name (slice|sram)} $line]} {
      lappend lines $line
    }
  }
  eval [join $lines "\n"]
  pdngen
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $units}]
set height [expr {[$die yMax] / $units}]
puts [format "bumps: die %.3f x %.3f um" $width $height]

# Collect the M9 strap centres of each rail
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
  set straps($net) [lsort -real -unique $centres]
  puts "bumps: $net has [llength $straps($net)] M9 straps"
}

# Bump plan: three rows of pads, the same rows for both rails, centred on the
# die's height at the bump pitch. Along each row the rails alternate: VDD pads
# on every fourth VDD strap, in the phase that centres the array, and each
# VSS pad on the VSS strap nearest to half a pitch east of a VDD pad, so that
# each rail has a bump every 50 um in both directions.
set margin [expr {$pad_size / 2.0 + $edge_clearance}]
set middle [expr {$height / 2.0}]
set rows {}
set start $middle
while {$start - $bump_pitch >= $margin} {
  set start [expr {$start - $bump_pitch}]
}
for {set y $start} {$y <= $height - $margin} {set y [expr {$y + $bump_pitch}]} {
  lappend rows $y
}
set strap_pitch [expr {[lindex $straps(VDD) 1] - [lindex $straps(VDD) 0]}]
set step [expr {round($bump_pitch / $strap_pitch)}]
# Of the phases of the VDD columns, take the one that centres the array
set best_balance {}
for {set phase 0} {$phase < $step} {incr phase} {
  set vdd {}
  set index 0
  foreach x $straps(VDD) {
    if {$x >= $margin && $x <= $width - $margin} {
      if {$index % $step == $phase} {
        lappend vdd $x
      }
      incr index
    }
  }
  set vss {}
  foreach x $vdd {
    set target [expr {$x + $bump_pitch / 2.0}]
    set near {}
    foreach s $straps(VSS) {
      if {$near eq "" || abs($s - $target) < abs($near - $target)} {
        set near $s
      }
    }
    if {$near ne "" && $near >= $margin && $near <= $width - $margin} {
      lappend vss $near
    }
  }
  set all [lsort -real [concat $vdd $vss]]
  set balance [expr {abs([lindex $all 0] - ($width - [lindex $all end]))}]
  if {$best_balance eq "" || $balance < $best_balance} {
    set best_balance $balance
    set pads(VDD) $vdd
    set pads(VSS) $vss
  }
}

# Feed each pad at points 1.6 um apart along every strap of its rail that
# lies wholly under the pad
set half [expr {$pad_size / 2.0}]
set strap_half 0.9
set points {}
foreach net {VDD VSS} {
  set feed {}
  foreach x $pads($net) {
    foreach y $rows {
      foreach s $straps($net) {
        if {abs($s - $x) + $strap_half > $half} {
          continue
        }
        for {set along -7.2} {$along <= 7.21} {set along [expr {$along + 1.6}]} {
          lappend feed [format {["M9", %.3f, %.3f]} $s [expr {$y + $along}]]
        }
      }
    }
  }
  dict set points $net $feed
  puts "bumps: $net has [llength $pads($net)] x [llength $rows] pads, [llength $feed] points"
}

# Write the table
set stream [open $output w]
puts $stream "# Generated by scripts/bump_sources.tcl from $source_text. Do not edit."
puts $stream "# Feed points of the C4 bumps: points 1.6 um apart on the M9 straps of its rail under each 16 um pad."
puts $stream "\[power.sources\]"
dict for {net feed} $points {
  puts $stream "$net = \["
  foreach point $feed {
    puts $stream "  $point,"
  }
  puts $stream "\]"
}
close $stream
puts "bumps: wrote $output"
