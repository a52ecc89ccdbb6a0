# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sdc $::env(SYNTH_SDC)
file mkdir $out/ref

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off register check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) {
  lappend read_options -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy $module
}

# Constraints
read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
file copy -force $sdc $out/$top.sdc
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/stat.txt
report_estimate > $out/estimate.txt
write_reference -findings $out/ref/$top.findings $out/ref/$top.ref.v

# Count threshold flavours
set total 0
set slvt 0
set stat [open $out/stat.txt]
foreach line [split [read $stat] "\n"] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell flavour]} {
    incr total $count
    if {$flavour eq "SL"} {
      incr slvt $count
    }
  }
}
close $stat
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "cells %d, SLVT %d (%.1f%%)" $total $slvt $share]
set summary [open $out/vt.txt w]
puts $summary [format "cells %d\nslvt %d\nslvt_pct %.2f" $total $slvt $share]
close $summary
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
  puts "ERROR: SLVT share $share% is above $::env(SYNTH_SLVT_MAX_PCT)%"
  exit 1
}
