Release run of commit 5150847
=============================

``make signoff`` ran from a clean clone of commit 5150847 with an empty
``build/`` on 8 cores, in 76 minutes, as the run of release 1.5. The
rebuilt DEFs of the slice and the top equal byte for byte those of the
layouts that run 064 recorded. Both levels passed with the release bars,
and so did every project step::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 12 steps passed; failed: none

The record check compared the figures with those that run 064 wrote and
passed at both levels (18 of 18 and 20 of 20 items). The lock check is not
applicable in a clone outside the project's folder; ``make ci`` runs it,
and it passed in run 064. CI (``.ci/run`` with an empty HOME,
``CI_CORES=6`` beside this run) passed 4 of 4 steps on the same commit in
22.5 minutes (run 066), and in 20.6 minutes on commit 2970fb7, whose design,
tests and flow equal those of 5150847 (run 066a).

=================================  ==============================================
step                               result
=================================  ==============================================
``signoff-build``                  both levels to GDS with their spares, the
                                   top's hold ECO
``signoff-slice``                  SIGNOFF PASS, 27 checks, 3.14 mW
``signoff-top``                    SIGNOFF PASS, 29 checks, gatesim 24 of 24,
                                   56.0 mW
``ci-checks``                      floorplan with the spare checks, both spare
                                   cases seen failing, 13 scan chains, directed
                                   tests 4 of 4 and their 12 faulty copies,
                                   SLVT 0.1% / 4.1%
``xcheck``                         every control output known after reset
``report-clocks``                  10 checks at each corner
``flat-timing``                    48, 48, 44 and 44 checks passed
``report-latency``                 20.83 ns at SS, 12 checks passed
``report-clocks-flat``             every check passed, divider listed
``report-ir``                      0.92% of VDD and 0.96% of VSS for both levels
``views``, ``compare-views``       hand-off views with the two spare maps, 412
                                   figures within 5 ps or 2%
=================================  ==============================================

The flat clock report in shift::

  clocks_flat_shift slow skew_tx 95.0 top 472.7 554.5 slices 462.5 557.5 divider 64.3 64.4 skew_ring 23.6 phy_hold 123.8 phy_setup 8470.6 capture_beats 51.7 capture_rst_div 149.0
  clocks_flat_shift fast skew_tx 73.3 top 239.3 308.5 slices 262.0 312.7 divider 32.4 32.4 skew_ring 18.8 phy_hold 47.7 phy_setup 8599.6 capture_beats 23.3 capture_rst_div 62.4

The figures of the release against release 1.4 are in
``runs/064_stripe_buffer_ingress_release_1_5.rst`` and on the release page,
since this run rebuilt the same layouts.
