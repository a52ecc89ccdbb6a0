Top IR drop, hold ECO and the first top SIGNOFF PASS
===================================================

Run 025 left the top failing IR drop alone: 2.19% on VDD and 3.86% on VSS
against 2%, worst at the north edge over port 1's SRAMs. This run changed
the top's grid and bump plan, added a hold ECO stage for the one end that
the new layout left short, and ran the sign-off command in full on the top
(8 cores, ``--record``) from commit e744234. The slice was not rebuilt; its
layout and its SIGNOFF PASS are those of run 025.

Cause of the IR miss
--------------------

The drop was split by experiments with OpenROAD's ``analyze_power_grid`` on
a copy of run 025's sign-off layout, with the sign-off run's instance powers
and layer resistances and different feed points or strap widths. These
scripts were not committed. The reference case gave the sign-off figure
exactly (3.86% on VSS).

=========================================================  =========
experiment on VSS                                          drop
=========================================================  =========
run 025 bump table (three points under each pad)           3.86%
feed along the whole length of every M9 strap              1.53%
same, M7 straps twice as wide                              1.30%
same, M5, M6 and M7 straps twice as wide                   1.17%
three shared bump rows, three points a pad                 3.05%
three shared bump rows, points along the pad's 16 um       2.16%
same, M7 doubled and M8 and M9 at 2.5 times the metal      1.50%
=========================================================  =========

About 10 mV of drop lay below M9, most of it around the SRAM pairs, where
each SRAM draws 8.09 mW: Liberty's 4.09 mW plus the 4 mW that the limits
file adds (``signoff/pending``, row ``sram_power_limit``). The rest was the
spread along M8 and M9 to the bumps, worst where a rail had no bump row near
an edge, and the modelling of a 16 um pad by three points.

Fix
---

* M7 straps at a 5.4 um pitch in place of 10.8 um. M7 cannot be wider,
  because its width table ends at 0.544 um.
* M8 and M9 straps of 1.8 um at a 12.5 um pitch for each rail, in place of
  1.6 um at 25 um. The deck's maximum width is 2 um, and 1.805 um asks for
  two cuts.
* Three bump rows that both rails share, centred on the die, each rail on a
  50 um pitch in both directions, and the array centred on the die's width.
  Each pad is fed at points 1.6 um apart along the strap of its rail under
  the 16 um pad (``scripts/bump_sources.tcl``).

With ``--only power,ir`` on the new layout the drop was 1.26% on VDD
(8.83 mV) and 1.33% on VSS (9.34 mV). M7 signal wiring fell from 45,785 um
to 44,241 um, and setup at SS stayed at +21 ps in the flow's report.

Hold ECO
--------

The new layout read -0.3 ps of hold at FF in the flow's report, on
``tp0_valid`` into ``u_port0.u_ingress.sender_credits[3]``; the sign-off
command read +1.8 ps on the same layout (``--only slack,electrical``). Hold
repair had left it because a buffer costs more setup than the path's +21 ps
at SS. A trial that swapped cells inside the flow's detailed-routing step,
with both corners loaded, found 146 ends under 3 ps at FF, among them SRAM
data inputs at -9.8 ps that sessions of one corner pass, so that approach
was dropped. ``make eco-top`` (doc/eco.rst) reads each corner in a session of
its own and moved one AND2x2 from LVT to RVT:

================================  ==============  ==============
flow report                       hold at FF      setup at SS
================================  ==============  ==============
before the ECO                    -0.3 ps         +21.0 ps
after the ECO                     +1.9 ps         +11.4 ps
================================  ==============  ==============

Sign-off
--------

Excerpt of the full run (mutants: 28 of 30 caught, control 17 of 20)::

  PASS  slack        36 of 36 items passed, 166 s
  PASS  routing      6 of 6 items passed, 802 s
  PASS  ir           2 of 2 items passed, 947 s
          drop/VDD pass 1.2619 % (at most 2), 8.83 mV at output981 (469.422, 1.35)
          drop/VSS pass 1.3344 % (at most 2), 9.34 mV at sram_clock_buffer_6 (475.524, 148.5)
  PASS  mutants      2 of 2 items passed, 1976 s
  PASS  drc          3 of 3 items passed, 2049 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================  ==================
figure                             run 025             run 026
=================================  ==================  ==================
setup, worst (func, SS)            +20.4 ps            +17.0 ps
hold, worst (FF)                   +5.9 ps             +4.0 ps
IR drop VDD / VSS (limit 2%)       2.19% / 3.86%       1.26% / 1.33%
power at TT                        136.7 mW            137.4 mW
cell area, utilization             5,109 um2, 49.1%    5,133 um2, 49.1%
DRC                                0                   0
verdict                            FAIL (ir)           SIGNOFF PASS
=================================  ==================  ==================

The project's own reports on this layout: ``make report-clocks`` passes all
ten checks at both corners (insertion 544 ps full-rate and 591 ps divided at
SS, clk_tx skew 64 ps at SS and 61 ps at FF, the divider's two registers
aside). ``make report-latency`` passes: 21.12 ns at SS and 20.79 ns at FF on
port 0. ``make flat-timing`` fails the same three flat-only port budgets as
before (``signoff/pending``), with new figures. The SLVT share is 4.2%.

Not checked
-----------

The slice was not rebuilt or signed off again. The bench's latency figure
(30 cycles) was later found to sample too few arrival phases; see
``make latency-sweep`` in doc/timing_reports.rst.
