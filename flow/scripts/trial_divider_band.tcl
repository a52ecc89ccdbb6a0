# Trial tree: divider registers in the clk_tx band, fastest divided trunks

source [file join [file dirname [info script]] clock_trunks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set strong [$db findMaster $::env(TRIAL_TRUNK_MASTER)]
if {$strong eq "NULL"} {
  error "trial: no master $::env(TRIAL_TRUNK_MASTER)"
}

# Rebuild each divided trunk as root, one buffer at each port centre, and
# the four slice pins of the port straight on that buffer's net
foreach clock {div2 div4} {
  set root [$block findInst ${clock}_trunk_root_buffer]
  $root setDoNotTouch 0
  $root swapMaster $strong
  $root setDoNotTouch 1
  set root_net [[$root findITerm Y] getNet]
  foreach port {0 1} {
    set port_cell [$block findInst ${clock}_trunk_port${port}_buffer]
    set pair_cell [$block findInst ${clock}_trunk_pair[expr {2 * $port}]_buffer]
    $port_cell setDoNotTouch 0
    $port_cell swapMaster $strong
    lassign [$pair_cell getLocation] x y
    $port_cell setLocation [expr {$x + ([[$pair_cell getMaster] getWidth] - [$strong getWidth]) / 2}] $y
    $port_cell setDoNotTouch 1
    set port_net [[$port_cell findITerm Y] getNet]

    # Slice pins, or with TRIAL_TAPS the slice taps, onto the port net, then
    # drop the pair and slice cells and the taps that are left out
    foreach lane [list [expr {4 * $port}] [expr {4 * $port + 1}] [expr {4 * $port + 2}] [expr {4 * $port + 3}]] {
      if {$::env(TRIAL_TAPS)} {
        set tap [$block findInst ${clock}_tap_slice${lane}_buffer]
        $tap setDoNotTouch 0
        $tap swapMaster $strong
        set pin [$tap findITerm A]
      } else {
        set pin [[$block findInst u_slice$lane] findITerm clk_$clock]
      }
      $pin disconnect
      $pin connect $port_net
      if {$::env(TRIAL_TAPS)} {
        $tap setDoNotTouch 1
      }
    }
    foreach pair [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
      set names [list ${clock}_trunk_pair$pair]
      foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lappend names ${clock}_trunk_slice$lane
        if {!$::env(TRIAL_TAPS)} {
          lappend names ${clock}_tap_slice$lane
        }
      }
      foreach name $names {
        [$block findInst ${name}_buffer] setDoNotTouch 0
      }
      foreach name $names {
        odb::dbInst_destroy [$block findInst ${name}_buffer]
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          $net setDoNotTouch 0
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "trial: $clock trunk is [$strong getName] at the centre and at each port centre"
}

# Divider registers onto the centre tree of clk_tx, which sits in the band
set centre_net [$block findNet clk_tx_tree_centre]
foreach clock {div2 div4} {
  set flop [$block findInst "u_clkdiv.${clock}_q\$_DFFE_PP_"]
  set pin [$flop findITerm CLK]
  $flop setDoNotTouch 0
  $pin disconnect
  $pin connect $centre_net
  $flop setDoNotTouch 1
}
puts "trial: divider registers on clk_tx_tree_centre"

# Stronger cells in the divider's output stage, each given as cell=master
foreach item $::env(TRIAL_DIVIDER_MASTERS) {
  lassign [split $item =] name master_name
  set cell [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$cell eq "NULL" || $master eq "NULL"} {
    error "trial: no cell $name or master $master_name"
  }
  set held [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster $master
  $cell setDoNotTouch $held
  puts "trial: $name is $master_name"
}
detailed_placement
