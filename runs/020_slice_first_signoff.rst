Slice, first sign-off run
=========================

The slice built with the flow constraints of commit a8663c9 (scan_en with a
hold budget against both divided clocks) was given to the sign-off command
with the groups logic, timing, layout and decks, on 4 cores. The function
group was left out, because the bench then still failed.

===========  =========  ======================================================
check        verdict    figure or line
===========  =========  ======================================================
slack        pass       setup +142 ps, hold +5 ps over func and shift, SS and FF
clocks       pass       22 of 22
electrical   pass       13 of 13
sdc          pass       22 of 22
constrained  pass       19 of 19
exceptions   pass       3 of 3
crossings    pass       8 of 8, both modes
equiv, rtl   pass       scan held off
routing      pass       no router marker, no open or short
drc          pass       14,102 markers in 11 rules that stock blocks break too
lvs          pass       7 of 7
power, ir    error      the workload stopped at 0 ns on an RTL assertion
===========  =========  ======================================================

The shift-mode hold miss of the earlier re-timing (-52 ps on 147 scan-enable
pins) was gone, so its row was removed from ``signoff/pending``. The power and
IR checks could not run, because the design's assertions fired before the
first reset had acted in the workload's random start; the bench now holds
them off until the ports are enabled, and power and IR drop have not been run
again since. Figures: 11,146 synthesized cells, core 3,275 um2, cell area
2,264 um2, wire length 59,476 um.
