Release run of commit dfe8544
=============================

``make signoff`` ran from a clean clone of commit dfe8544 with an empty
``build/`` on 8 cores, from 17:50 to 18:45, as the run of release 1.0. The
commit adds the reset checks of run 042 to the bench and keeps the RTL of
RTL freeze. Both levels were rebuilt to the layout of runs 028 to 043, and
every project step passed, but the top failed the sign-off command::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  FAIL  gatesim      23 of 24 items passed, 603 s
        fail synth/test=reset_both,seed=7: fails from seed3: BENCH FAIL
  SIGNOFF FAIL usb4_tx (not signed off): 28 passed; failed: gatesim
  signoff: 11 steps passed; failed: signoff-top

The failing run is the power-up fault of run 042, from one of the command's
random starts of the top's synthesized netlist::

  ERROR 5988.31 ns: slice 4 frame starts at bit 14 of a PHY word, so its skew line does not run at SKEW 0
  ERROR 5988.31 ns: slice 6 frame starts at bit 34 of a PHY word, so its skew line does not run at SKEW 0

Run 042 had found the slice's own gate-level runs passing with this bench;
at the top the command's third random start reaches the fault. Release 1.0
is therefore not made and not tagged. The miss is listed as
``usb4_tx:gatesim`` beside the project's row ``reset_both_power_up``.

=================================  ==============================
step                               result
=================================  ==============================
``signoff-slice``                  SIGNOFF PASS, 27 checks
``signoff-top``                    SIGNOFF FAIL, gatesim
``ci-checks``                      floorplan, 13 scan chains, SLVT 0.0% / 4.0%
``xcheck``                         3000 samples, every control output known
``flat-timing``                    47, 47, 27 and 27 checks passed
``report-latency``                 12 checks passed
``report-clocks-flat``             24 and 24 checks passed
``report-ir``                      1.87% VDD, 1.42% VSS for both levels
``views``, ``compare-views``       19 views, 412 figures within 5 ps or 2%
=================================  ==============================

The figures equal run 037's: top setup +16.1 ps and hold +4.7 ps, slice
setup +133.1 ps and hold +5.6 ps, top power 105.6 mW, top IR drop 1.67%,
die 92,756.8 um2.
