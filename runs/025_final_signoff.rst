Final sign-off runs at RTL freeze
=================================

Both levels were built from commit 638297c: the slice to GDS and its views
on 8 threads, the top to GDS on 6 threads, and the sign-off command was run
in full on each with ``--record``, the slice first (6 cores), then the top
(8 cores).

Slice
-----

The slice is signed off. Excerpt of the run's verdict lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 8 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  structure    6 of 6 items passed, 25 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  equiv        5 of 5 items passed, 50 s
  PASS  lvs          7 of 7 items passed, 57 s
  PASS  crossings    8 of 8 items passed, 68 s
  PASS  parasitics   3 of 3 items passed, 89 s
  PASS  electrical   13 of 13 items passed, 90 s
  PASS  slack        30 of 30 items passed, 90 s
  PASS  corners      11 of 11 items passed, 90 s
  PASS  grid         7 of 7 items passed, 184 s
  PASS  constrained  19 of 19 items passed, 224 s
  PASS  clocks       22 of 22 items passed, 224 s
  PASS  exceptions   3 of 3 items passed, 224 s
  PASS  sdc          22 of 22 items passed, 224 s
  PASS  rtl          5 of 5 items passed, 248 s
  PASS  routing      6 of 6 items passed, 422 s
  PASS  power        5 of 5 items passed, 448 s
  PASS  bench        17 of 17 items passed, 474 s
  PASS  coverage     3 of 3 items passed, 492 s
  PASS  ir           2 of 2 items passed, 506 s
  PASS  gatesim      24 of 24 items passed, 540 s
  PASS  drc          3 of 3 items passed, 587 s
  PASS  mutants      2 of 2 items passed, 630 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS usb4_tx_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================================  ==========================
figure                             value
=================================  ==========================
setup, worst (func, SS)            +133 ps
hold, worst (shift, FF)            +5.6 ps
IR drop (limit 1%)                 0.20%, 1.37 mV
power at TT                        5.90 mW
utilization                        70.1%
cells, synthesized                 11,144
mutants, all / control             29 of 30 / 20 of 20
DRC                                0; 14,538 stock-block markers
=================================  ==========================

The gate-level runs, which failed in run 022, pass from every start after
the PHY word fix of commit b2207b8 and the bench's power-up rule.

Top
---

The top is not signed off. Every check passed except IR drop. In the full
run, IR drop could not run, because the bump table had been generated for
an earlier, wider outline and put feed points off the die. The table was
regenerated from the routed grid by ``scripts/bump_sources.tcl`` and the power and IR checks were run again on the same layout with
``--only power,ir``; IR drop then fails against the 2% limit. Excerpt of the
full run::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 129 s
  PASS  grid         7 of 7 items passed, 134 s
  PASS  parasitics   3 of 3 items passed, 136 s
  PASS  electrical   13 of 13 items passed, 142 s
  PASS  slack        36 of 36 items passed, 146 s
  PASS  corners      11 of 11 items passed, 149 s
  PASS  crossings    10 of 10 items passed, 151 s
  PASS  rtl          6 of 6 items passed, 237 s
  PASS  macros       11 of 11 items passed, 324 s
  PASS  lvs          7 of 7 items passed, 375 s
  PASS  bench        16 of 16 items passed, 414 s
  PASS  clocks       16 of 16 items passed, 456 s
  PASS  constrained  19 of 19 items passed, 456 s
  PASS  exceptions   3 of 3 items passed, 456 s
  PASS  sdc          21 of 21 items passed, 457 s
  PASS  power        4 of 4 items passed, 543 s
  ERROR ir           0 of 2 items passed, 544 s
  PASS  routing      6 of 6 items passed, 582 s
  PASS  coverage     5 of 5 items passed, 607 s
  PASS  gatesim      24 of 24 items passed, 759 s
  PASS  mutants      2 of 2 items passed, 1728 s
  PASS  drc          3 of 3 items passed, 1744 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL usb4_tx (not signed off): 28 passed; failed: ir; not applicable: fr

IR drop with the regenerated bump table (``--only power,ir``)::

  FAIL  ir           0 of 2 items passed, 502 s
          fail drop/VDD: 2.1877 % (at most 2), 15.3 mV at sram_clock_buffer_6 (475.578, 148.77)
          fail drop/VSS: 3.8554 % (at most 2), 27 mV at sram_clock_buffer_6 (475.578, 149.04)

=================================  ==========================
figure                             value
=================================  ==========================
setup, worst (func, SS)            +20.4 ps
hold, worst (func and shift, FF)   +5.9 ps
IR drop (limit 2%)                 2.19% VDD, 3.86% VSS
power at TT                        136.7 mW (SRAMs at 4 mW)
cell area, utilization             5,109 um2, 49.1%
DRC                                0; 100,383 stock-block markers
mutants, all / control             28 of 30 / 17 of 20
=================================  ==========================

Cause of the IR miss
--------------------

The bump table staggers the two rails by half a pitch so that their 16 um
pads do not meet. On a die 152 um tall that leaves VSS two rows of bumps and
VDD three, so the north and south edges lie 50 um from a VSS bump. The worst
point is at the north edge over port 1's SRAMs. A bump plan that gives VSS
bumps near both edges, or wider M8 and M9 straps there, is the next step;
neither was tried.

Not checked
-----------

The layout picture was not redrawn, because the picture script failed to
write its image in this session. Flat timing and the latency report were
run on the layout of run 023, not on this one.
