Release run of commit e9f9b21
=============================

``make signoff`` ran from a clean clone of commit e9f9b21 with an empty
``build/`` on 8 cores, from 19:33 to 20:35, as the run of release 1.4.
The rebuilt DEFs of the slice and the top equal byte for byte those of the
layouts that run 061 recorded. Both levels passed with the release bars,
and so did every project step::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 12 steps passed; failed: none

The record check compared the figures with those that run 061 wrote and
passed at both levels (18 of 18 and 20 of 20 items). The lock check is not
applicable in a clone outside the project's folder; ``make ci`` runs it,
and it passed in run 061. CI (``.ci/run`` with an empty HOME,
``CI_CORES=6`` beside this run) passed 4 of 4 steps on the same commit in
19 minutes (run 063).

=================================  ==============================================
step                               result
=================================  ==============================================
``signoff-build``                  both levels to GDS with their spares, the
                                   top's hold ECO
``signoff-slice``                  SIGNOFF PASS, 27 checks, 3.14 mW
``signoff-top``                    SIGNOFF PASS, 29 checks, gatesim 24 of 24,
                                   56.2 mW
``ci-checks``                      floorplan with the spare checks (slice
                                   utilization 69.3%, reach 18.26 and
                                   28.52 um), both spare cases seen failing,
                                   13 scan chains with 64 spare flops tied,
                                   directed tests, SLVT 0.1% / 3.1%
``xcheck``                         every control output known after reset
``report-clocks``                  clock report with the slice models, 10 checks
                                   at each corner
``flat-timing``                    48, 48, 44 and 44 checks passed
``report-latency``                 20.82 ns at SS, 12 checks passed
``report-clocks-flat``             26 checks in each functional run and 25 in
                                   each shift run passed, divider listed
``report-ir``                      1.14% of VDD and 0.96% of VSS for both levels
``views``, ``compare-views``       21 views with the two spare maps, 412
                                   figures within 5 ps or 2%
=================================  ==============================================

The flat clock report in shift::

  clocks_flat_shift slow skew_tx 106.7 top 473.0 558.4 slices 456.6 563.3 divider 62.2 62.3 skew_ring 43.9 phy_hold 123.6 phy_setup 8470.5 capture_beats 47.5 capture_rst_div 160.3
  clocks_flat_shift fast skew_tx 77.8 top 239.6 310.6 slices 258.5 317.4 divider 31.5 31.5 skew_ring 25.2 phy_hold 47.6 phy_setup 8599.6 capture_beats 19.5 capture_rst_div 61.5

The figures of the release against release 1.3 are in
``runs/061_spare_cells_release_1_4.rst`` and on the release page, since
this run rebuilt the same layouts.
