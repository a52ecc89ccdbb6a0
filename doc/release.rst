Release 1.0
===========

Release 1.0 is commit 1a96671, tagged ``v1.0``. Its run, ``make signoff``
from a clean clone of that commit with an empty ``build/`` (run 047,
``runs/047_release.rst``), gave SIGNOFF PASS with the release bars at both
levels, and every project check and report passed.

What is released
----------------

The block is the layout of RTL freeze (commit b2207b8) after one ECO. The
frozen RTL in ``rtl/`` and the flow's scripts rebuild the frozen layout of
runs 028 to 044. The SKEW acknowledge ECO then changes one gate of the routed
slice (``eco/``, ``flow/eco.mk``, ``runs/046_skew_acknowledge_eco.rst``), so
that the slice's SKEW acknowledge leaves reset high, and the top's GDS is
merged again with the changed slice. The top's own netlist and layout are
unchanged. Both levels are signed off in their ECO configurations,
``signoff/usb4_tx_slice_eco.toml`` and ``signoff/usb4_tx_eco.toml``, with
the locked limits.

==========================  ==============================================
step                        result, run 047
==========================  ==============================================
``signoff-build``           both levels to GDS, the top's hold ECO, the
                            SKEW acknowledge ECO
``signoff-slice``           SIGNOFF PASS with the release bars, 28 checks
``signoff-top``             SIGNOFF PASS with the release bars, 29 checks,
                            gatesim 24 of 24
``ci-checks``               floorplan, scan shift through 13 chains, SLVT
``xcheck``                  no control output unknown after reset
``report-clocks``           clock report with the slice models
``flat-timing``             both modes at SS and FF
``report-latency``          21.12 ns at SS, alignment 1 word
``report-clocks-flat``      insertion, skew and crossings, flat
``report-ir``               1.87% of VDD for both levels together
``views``                   19 hand-off views with their list
``compare-views``           412 model figures within 5 ps or 2%
==========================  ==============================================

============================================  ===================================
figure, run 047                               value
============================================  ===================================
top setup / hold, worst                       +16.1 ps (func SS) / +4.7 ps (FF)
slice setup / hold, worst                     +133.9 ps / +5.6 ps
flat timing, worst setup / hold               +11.8 ps / +1.3 ps
insertion, full-rate / divided, SS            546.3 / 594.0 ps
skew in clk_tx / at crossings, SS             67.5 / 96.1 ps
IR drop at 4 mW per SRAM, both levels         1.87% VDD, 1.42% VSS
top power at TT                               105.6 mW
die                                           609.12 x 152.28 um (92,756.8 um2)
============================================  ===================================

The hand-off views are those of ``make views`` (:doc:`integration`). The
frozen layout before the ECO must not be integrated, since it keeps the
power-up SKEW fault.

Rows that stay in the pending list
----------------------------------

Three rows stand in ``signoff/pending``. None of them is a check of the
released configurations.

``clocks_divider_skew``
  The project's flat clock report lists the divider's two registers, which
  take ``clk_tx`` at the pin and stand 411 to 479 ps ahead of the rest of
  ``clk_tx`` at SS and 209 to 272 ps at FF. Their paths are timed and met,
  and the sign-off command's clock checks pass. Bringing them into the
  120 ps band needs at most 240 ps, less the band's spread, from their clock
  pin to every divided-clock register, and the fastest trial tree gave 338
  to 446 ps. The tree of run 028 and two trial trees were tried
  (``runs/038_divider_skew_trials.rst``, :doc:`clocking`).

``reset_both_power_up`` and ``usb4_tx:gatesim``
  The frozen RTL and the frozen top keep the power-up SKEW fault: the bench
  run ``reset_both`` fails on the RTL in ``rtl/`` (``make sim``) and in the
  frozen top's gate-level run from its third random start (run 044). The
  ECO mends it in the released block, whose patched RTL passes all 12 bench
  runs and whose top passes all 24 gate-level runs (:doc:`verification`).

Weaknesses
----------

* The sign-off timer counts an output's hold from its reference register's
  early arrival (``runs/039_output_hold_reference.rst``), so the flat
  timing stands in at such ports. Its worst hold ends are +1.3 ps and
  +1.8 ps.
* Four mutants survive, judged equivalent (``runs/030_mutant_survivors.rst``).
* The reference model leaves three cases at a reset unchecked
  (:doc:`verification`).
* The port's LANE_CFG receiver has the form of the faulty SKEW receiver,
  and no run showed a fault there, 120 random starts of the reset runs
  included (``runs/049_ci_and_reset_sweep.rst``).
* The top's ECO configuration has no ``[frozen]`` table, because its layout
  is the frozen file itself and the command refuses a start equal to the
  final layout. The slice's table holds the change.
* Power, IR drop and the SRAM paths rest on the SRAM's typical-only model
  and are estimates.
