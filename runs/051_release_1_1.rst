Release run of commit e68ed8d
=============================

``make signoff`` ran from a clean clone of commit e68ed8d with an empty
``build/`` on 8 cores, from 05:09 to 06:19, as the run of release 1.1. The
rebuilt DEFs of the slice and the top equal byte for byte those of the
layout that runs 050 recorded. Both levels passed with the release bars, and
so did every project step::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: 12 steps passed; failed: none

The record check compared the figures with those of run 050 and passed.
The lock check is not applicable in a clone outside the project's folder;
``make ci`` runs it. CI (``.ci/run`` with an empty HOME) passed 4 of 4 steps
on the same commit in 19 minutes (run 052).

=================================  ==============================================
step                               result
=================================  ==============================================
``signoff-build``                  both levels to GDS, the top's hold ECO
``signoff-slice``                  SIGNOFF PASS, 27 checks, 3.30 mW
``signoff-top``                    SIGNOFF PASS, 29 checks, gatesim 24 of 24,
                                   57.7 mW
``ci-checks``                      floorplan (slice utilization 73.0%, listed),
                                   13 scan chains, directed tests, SLVT 0.1% /
                                   1.7%
``xcheck``                         every control output known after reset
``report-clocks``                  clock report with the slice models
``flat-timing``                    47, 47, 27 and 27 checks passed
``report-latency``                 21.06 ns at SS, 12 checks passed
``report-clocks-flat``             24 checks passed, divider listed
``report-ir``                      1.04% of VDD and VSS for both levels
``views``, ``compare-views``       19 views, 412 figures within 5 ps or 2%
=================================  ==============================================

=============================================  ==========================  ==========================
figure                                         release 1.0 (run 047)       release 1.1 (run 051)
=============================================  ==========================  ==========================
top setup / hold, worst                        +16.1 / +4.7 ps             +13.1 / +10.6 ps
slice setup / hold, worst                      +133.9 / +5.6 ps            +149.6 / +4.1 ps
flat timing, worst setup / hold                +11.8 / +1.3 ps             +8.6 / +0.9 ps
insertion, full-rate / divided, SS             546.3 / 594.0 ps            562.6 / 601.5 ps
skew in clk_tx / at crossings, SS              67.5 / 96.1 ps              86.5 / 98.3 ps
divider registers ahead of clk_tx, SS          411 to 479 ps               411.0 to 497.5 ps
IR drop at 4 mW per SRAM, both levels          1.87% VDD, 1.42% VSS        1.04% VDD, 1.04% VSS
top power at TT                                105.6 mW                    57.7 mW
slice power at TT                              5.90 mW                     3.30 mW
top hold buffers                               4,820                       2,070
=============================================  ==========================  ==========================

The flat worst setup is the transport input path from ``tp0_valid`` that the
hold ECO padded, and the flat worst hold is ``scan_out[7]`` in shift at FF.
Both are thinner than release 1.0's, and are listed as weaknesses.

The power by class, from ``make report-power`` on this run's sign-off
outputs, is in the specification's power section. The clock network of the
top takes 6.73 mW on ``clk_tx``, 0.20 mW on ``div2``, 0.09 mW on ``div4``
and 0.05 mW on ``clk_ring``; the slice's ``div2`` network takes 0.43 mW
(release 1.0: 0.93 mW).

Power by unit at TT, in mW, from ``make report-power``: the largest units of
each level, release 1.0 (run 047) against release 1.1 (this run). The
data of a level's own logic has no unit, because synthesis flattens it.

=====================================  ==========  ==========
unit                                   1.0         1.1
=====================================  ==========  ==========
slice ``u_skew_line``                  2.19        0.11
slice ``div2`` clock network           0.93        0.43
slice ``u_gearbox`` registers          0.42        0.42
slice ``u_rs_encoder`` registers       0.35        0.36
slice data and the rest                2.00        1.99
top ``u_port0.u_buffer``, SRAMs in     17.71       4.73
top ``u_port1.u_buffer``, SRAMs in     17.71       4.73
top ``u_port{0,1}.u_ingress``          4.13        4.12
top ``u_port{0,1}.u_striper``          2.20        2.17
top ``clk_tx`` clock network           6.70        6.73
top data and the rest                  9.97        8.79
eight slices                           47.17       26.43
=====================================  ==========  ==========

