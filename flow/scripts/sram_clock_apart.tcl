# SRAM clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the flops around them. Take their clock pins off
# before the tree is built and note the net, so that the pins join the
# register tree afterwards.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  odb::dbStringProperty_create $inst sram_clock_net [$net getName]
  $pin disconnect
  incr count
}
puts "SRAM clock: $count clock pins taken off before the tree"
