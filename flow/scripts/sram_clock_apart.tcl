# SRAM clock gates off the tree

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the flops around them. Each SRAM takes its clock
# from a clock gate of its own: take the gate's clock pin off before the
# tree is built and note the net, so that the gate joins the register tree
# afterwards.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set gated [[$inst findITerm clk] getNet]
  if {$gated eq "NULL"} {
    error "SRAM clock: [$inst getName] has no clock net"
  }
  set gate [[$gated getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM clock: [$inst getName] is clocked by [[$gate getMaster] getName], not by a clock gate"
  }
  set pin [$gate findITerm CLK]
  odb::dbStringProperty_create $gate sram_clock_net [[$pin getNet] getName]
  odb::dbStringProperty_create $gate sram_name [$inst getName]
  $pin disconnect
  incr count
}
puts "SRAM clock: $count clock gates taken off before the tree"
