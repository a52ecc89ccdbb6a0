Release run of commit dfe7a47
=============================

``make signoff`` ran from a clean clone of commit dfe7a47 with an empty
``build/`` on 8 cores, from 09:19 to 10:20, as the run of release 1.2. The
rebuilt DEFs of the slice and the top equal byte for byte those of the
layout that run 053 recorded. Both levels passed with the release bars, and
so did every project step::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 12 steps passed; failed: none

The record check compared the figures with those of run 053 and passed at
both levels (18 of 18 and 20 of 20 items). The lock check is not applicable
in a clone outside the project's folder; ``make ci`` runs it. CI
(``.ci/run`` with an empty HOME) passed 4 of 4 steps on the same commit in
17 minutes (run 055).

=================================  ==============================================
step                               result
=================================  ==============================================
``signoff-build``                  both levels to GDS, the top's hold ECO
``signoff-slice``                  SIGNOFF PASS, 27 checks, 3.21 mW
``signoff-top``                    SIGNOFF PASS, 29 checks, gatesim 24 of 24,
                                   56.7 mW
``ci-checks``                      floorplan (slice utilization 71.6%), 13 scan
                                   chains, directed tests, SLVT 0.1% / 4.2%
``xcheck``                         every control output known after reset
``report-clocks``                  clock report with the slice models
``flat-timing``                    47, 47, 43 and 43 checks passed
``report-latency``                 21.00 ns at SS, 12 checks passed
``report-clocks-flat``             24 checks in each functional run and 21 in
                                   each shift run passed, divider listed
``report-ir``                      1.06% of VDD and 1.02% of VSS for both levels
``views``, ``compare-views``       19 views, 412 figures within 5 ps or 2%
=================================  ==============================================

The flat clock report in shift::

  clocks_flat_shift slow skew_tx 109.5 top 474.9 551.1 slices 456.5 566.0 divider 64.5 64.6 skew_ring 31.0 phy_hold 125.7 phy_setup 8300.4
  clocks_flat_shift fast skew_tx 79.0 top 240.3 307.7 slices 257.4 319.3 divider 32.6 32.6 skew_ring 29.1 phy_hold 49.0 phy_setup 8519.5

The figures of the release against release 1.1 are in
``runs/053_area_release_1_2.rst`` and on the release page, since this run rebuilt
the same layout. The SLVT share of the top rose from 1.7% to 4.2%, within the
35% limit, and was not traced to a cause.
