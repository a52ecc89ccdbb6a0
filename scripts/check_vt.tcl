#!/usr/bin/env tclsh
# SLVT share of a netlist
#
# Usage: tclsh scripts/check_vt.tcl NETLIST.v [LIMIT_PCT]
# Counts the kit cells of a gate-level Verilog netlist by threshold flavour
# and fails when SLVT cells exceed the limit (35% of cells).

set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]
if {$netlist eq "" || ![file readable $netlist]} {
    puts "FAIL: cannot read netlist '$netlist'"
    exit 1
}

# count cells by flavour suffix
array set count {R 0 L 0 SL 0 SRAM 0}
set other 0
set fh [open $netlist r]
while {[gets $fh line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(} $line -> cell flavour]} {
        incr count($flavour)
    } elseif {[regexp {^\s*(fakeram_\S+|usb4_tx_slice)\s+\S+\s*\(} $line]} {
        incr other
    }
}
close $fh

set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts "FAIL: no kit cell found in $netlist"
    exit 1
}

# report and judge
set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, SRAM-Vt %d; macros and blocks %d" \
    $total $count(R) $count(L) $count(SL) $count(SRAM) $other]
puts [format "SLVT share %.1f%% (limit %.1f%%)" $share $limit]
if {$share > $limit} {
    puts "FAIL: SLVT share above the limit"
    exit 1
}
puts "PASS"
