Top after the first sign-off run
================================

The fixes of run 022 were built into the top in several rounds of
``make gds-top`` on 8 threads (about 4 minutes each), and each round was
judged by sign-off's layout checks (``--only slack,clocks,crossings,equiv,
rtl,placement,electrical,structure``) before the next.

Rounds
------

=====  ===============================================  =====================================
round  change                                           result
=====  ===============================================  =====================================
1      buffer between the pin and the divider           divided clocks 40 ps behind the
       registers, test clock in the flow SDC            bypass; 11 hold buffers on the
                                                        ``in_marker`` return, setup -7 ps
2      one buffer for every load of the pin             setup +15 ps, hold +7 ps; slack,
                                                        equivalence pass; one crossing left
3      synchronizer flops swapped back from a lockup    the next synchronizer took its
       latch                                            place; the check failed again
4      every synchronizer flop of the ring chain        crossings pass; setup -7 ps at SS
       placed ahead of a flop that may end it           on a transport input, and scan_en
                                                        hold -48 ps in shift
5      scan_en hold budget against clk_ring in the      all eight layout checks pass,
       flow SDC; setup repaired with 20 ps to spare     clocks 16 of 16
=====  ===============================================  =====================================

The shift mode's ``scan_en`` is timed against ``clk_ring`` as well as
``clk_tx``. The ring's registers stand about 150 ps ahead of the ``clk_tx``
band, so that budget sets the enable's hold, and the flow had not seen it::

  Startpoint: scan_en (input port clocked by clk_ring)
  Endpoint: u_port0.u_striper.beat_data[56]$_DFFE_PP_
  ... -0.048 slack (VIOLATED), shift, SS

Figures of round 5
------------------

=====================================  ================  ================
figure (flow report, extracted)        slow corner       fast corner
=====================================  ================  ================
setup ``clk_tx`` / ``div2``            +21.3 / +27.5 ps  +158.5 / +307.9
hold ``clk_tx`` / ``clk_test``         +26.4 / +29.9 ps  +8.0 / +11.2 ps
clock report checks                    10 of 10          10 of 10
=====================================  ================  ================

Flat timing (``make flat-timing``) passes every named crossing in both modes
at both corners, and fails three port budgets that only the flat view moves
(``doc/timing_reports.rst``). The latency report passed 12 of 12 checks
(port 0 20.85 ns at SS with three lanes), read with a bench then being
extended. Scan shift passed on all 11 chains, the floorplan check 44 of 44,
and the final netlist is equal to the RTL with scan held off.

Not checked
-----------

The function group of the sign-off command was not run on these rounds.
