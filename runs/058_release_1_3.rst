Release run of commit 768e01b
=============================

``make signoff`` ran from a clean clone of commit 768e01b with an empty
``build/`` on 8 cores, from 14:09 to 15:17, as the run of release 1.3.
The rebuilt DEFs of the slice and the top equal byte for byte those of the
layouts that run 057 recorded. Both levels passed with the release bars,
and so did every project step::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 12 steps passed; failed: none

The record check compared the figures with those of run 057 and passed at
both levels (18 of 18 and 20 of 20 items). The lock check is not applicable
in a clone outside the project's folder; ``make ci`` runs it. CI
(``.ci/run`` with an empty HOME, ``CI_CORES=6`` beside another run) passed 4
of 4 steps on the same commit in 18 minutes (run 059).

=================================  ==============================================
step                               result
=================================  ==============================================
``signoff-build``                  both levels to GDS, the top's hold ECO
``signoff-slice``                  SIGNOFF PASS, 27 checks, 3.14 mW
``signoff-top``                    SIGNOFF PASS, 29 checks, gatesim 24 of 24,
                                   56.4 mW
``ci-checks``                      floorplan (slice utilization 68.8%), 13 scan
                                   chains, directed tests, SLVT 0.1% / 3.7%
``xcheck``                         every control output known after reset
``report-clocks``                  clock report with the slice models, 10 checks
                                   at each corner
``flat-timing``                    47, 47, 43 and 43 checks passed
``report-latency``                 20.83 ns at SS, 12 checks passed
``report-clocks-flat``             25 checks in each functional run and 24 in
                                   each shift run passed, divider listed
``report-ir``                      0.99% of VDD and 1.04% of VSS for both levels
``views``, ``compare-views``       19 views, 412 figures within 5 ps or 2%
=================================  ==============================================

The flat clock report in shift::

  clocks_flat_shift slow skew_tx 103.9 top 468.2 549.0 slices 458.9 562.8 divider 61.1 61.3 skew_ring 28.8 phy_hold 123.5 phy_setup 8465.3 capture_beats 43.8 capture_rst_div 180.8
  clocks_flat_shift fast skew_tx 80.8 top 237.1 306.2 slices 258.9 317.9 divider 30.8 30.9 skew_ring 23.7 phy_hold 47.5 phy_setup 8598.5 capture_beats 17.7 capture_rst_div 71.2

The figures of the release against release 1.2 are in
``runs/057_scan_order_release_1_3.rst`` and on the release page, since this
run rebuilt the same layouts.
