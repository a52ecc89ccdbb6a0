Release run of commit 1a96671
=============================

``make signoff`` ran from a clean clone of commit 1a96671 with an empty
``build/`` on 8 cores, from 21:34 to 22:35, as the run of release 1.0. The
commit holds the frozen RTL and flow, the SKEW acknowledge ECO of run 046
and the records of its two ECO configurations. The build rebuilt the frozen
layout of both levels, made the ECO on the routed slice and merged the top's
GDS again. The DEFs of the frozen slice, the frozen top and the changed
slice equal those of run 046 byte for byte. Both levels passed with the
release bars, and so did every project step::

  SIGNOFF PASS usb4_tx_slice_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 12 steps passed; failed: none

The record check compared the figures with those of run 046 and passed. The
lock check is not applicable in a clone outside the project's folder; the
project's own lock check (``make ci``) runs it. The top has no ``[frozen]``
table (run 046).

=================================  ==============================================
step                               result
=================================  ==============================================
``signoff-build``                  frozen levels to GDS, the top's hold ECO, the
                                   SKEW acknowledge ECO and its flow check
``signoff-slice``                  SIGNOFF PASS, 28 checks, gatesim among them
``signoff-top``                    SIGNOFF PASS, 29 checks, gatesim 24 of 24
``ci-checks``                      floorplan, 13 scan chains, SLVT 0.0% / 4.0%
``xcheck``                         3000 samples, every control output known
``report-clocks``                  insertion 547.1 / 592.9 ps at SS
``flat-timing``                    47, 47, 27 and 27 checks passed
``report-latency``                 21.12 ns at SS, 12 checks passed
``report-clocks-flat``             skew in clk_tx 67.5 ps at SS, divider listed
``report-ir``                      1.87% VDD, 1.42% VSS for both levels
``views``, ``compare-views``       19 views, 412 figures within 5 ps or 2%,
                                   largest +1.37 ps
=================================  ==============================================

The project steps ran on the released layout (``RELEASE_SETTINGS`` in
``ci.mk``): the changed slice's netlist, DEF, views and sign-off parasitics,
and the merged top GDS. The figures equal run 046's: top setup +16.1 ps and
hold +4.7 ps, slice setup +133.9 ps and hold +5.6 ps, top power 105.6 mW,
top IR drop 1.67%, die 92,756.8 um2. Mutants: 29 of 30 caught at each
level, control 18 of 20 at the top and 20 of 20 in the slice. Coverage: 100%
of lines and branches at both levels.
