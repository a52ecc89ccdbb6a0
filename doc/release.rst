Release 1.0
===========

Release 1.0 is not made yet. Its run, ``make signoff`` from a clean clone of
commit dfe8544 with an empty ``build/`` (run 044, ``runs/044_release_attempt.rst``),
signed off the slice but not the top, because the sign-off command's
gate-level runs meet a power-up fault of the slice's SKEW transfer. No
commit carries the tag ``v1.0``. This page gives the candidate's state, and
the release follows once the fault is mended and the run is repeated.

The candidate
-------------

Commit dfe8544 holds the design of RTL freeze (commit b2207b8) with the final
limits: the outline of RTL freeze as a goal at both levels, and each SRAM
counted at its own model's power. Its bench holds the reset checks of run
042. Run 044 rebuilt both levels to the layout of runs 028 to 043 and ran
every step:

==========================  ==============================================
step                        result
==========================  ==============================================
``signoff-build``           both levels to GDS, the top's hold ECO
``signoff-slice``           SIGNOFF PASS with the release bars, 27 checks
``signoff-top``             SIGNOFF FAIL: gatesim 23 of 24 runs, 28 other
                            checks pass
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

Run 043, the same ``make signoff`` from commit 6261cec with the bench of run
036, gave SIGNOFF PASS at both levels on the same layout, so every check
but the new reset case passes on it.

============================================  ===================================
figure, run 044                               value
============================================  ===================================
top setup / hold, worst                       +16.1 ps (func SS) / +4.7 ps (FF)
slice setup / hold, worst                     +133.1 ps / +5.6 ps
flat timing, worst setup / hold               +11.8 ps / +1.3 ps
insertion, full-rate / divided, SS            546.3 / 594.0 ps
skew in clk_tx / at crossings, SS             67.5 / 96.1 ps
IR drop at 4 mW per SRAM, both levels         1.87% VDD, 1.42% VSS
top power at TT                               105.6 mW
die                                           609.12 x 152.28 um (92,756.8 um2)
============================================  ===================================

Open items
----------

Three rows stand in ``signoff/pending``.

``usb4_tx:gatesim`` and ``reset_both_power_up``
  The bench run ``reset_both`` fails when both resets fall together from
  power-up at their minimum lengths, in Verilator and in the command's
  gate-level run of the top from its third random start. A slice can take a
  SKEW request left from power-up and run its skew line at an unknown delay
  while SKEW reads zero, until software writes SKEW. The fix, the SKEW
  acknowledge leaving reset high, passes every run. The slice rebuilt from
  it moved its layout, and the top did not close in two attempts, so it is
  to be made as an ECO on the routed slice
  (``runs/042_reset_checks_and_skew_acknowledge.rst``, :doc:`verification`).

``clocks_divider_skew``
  The divider's two registers take ``clk_tx`` at the pin and stand 411 to
  479 ps ahead of the rest of ``clk_tx`` at SS and 209 to 272 ps at FF.
  Their paths are timed and met. Bringing them into the 120 ps band needs
  at most 240 ps, less the band's spread, from their clock pin to every
  divided-clock register, and the fastest trial tree gave 338 to 446 ps.
  The tree of run 028 and two trial trees were tried
  (``runs/038_divider_skew_trials.rst``, :doc:`clocking`).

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
  and no run showed a fault there.
* Power, IR drop and the SRAM paths rest on the SRAM's typical-only model
  and are estimates.
