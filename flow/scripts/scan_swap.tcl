# Scan flop swap

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set enable [scan_port_net $block scan_en]

# Collect plain flops first, since the loop below destroys them
set plain {}
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|DLL)} $master]} {
    puts "Scan: [$inst getName] ($master) has no scan twin"
    incr others
  }
}

# Replace each by the SDFH of its size and flavour, under the same name
foreach inst $plain {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
}

puts "Scan: [llength $plain] flops swapped to SDFH, $others left without a scan twin"

# Read the constraints again, since exceptions on the replaced flops went
# with them; the new flops carry the same names
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
